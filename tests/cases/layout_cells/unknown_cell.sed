# Rename the clk_core root buffer, wherever it is named, to a name that no step of the flow uses
s/\bclkbuf_0_clk_core\b/stray_0_clk_core/g
