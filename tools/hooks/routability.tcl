# Routability judgement of the router

# Let the router's own check decide, because it counts overflow against the adjusted capacity
# that detailed routing can still fill.
set ::routable [check_routability -report_file $::build/route/routability.rpt]
