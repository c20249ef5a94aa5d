# Trial of a clock tree setting

# Keep the placed design, so that the next setting starts from it too
begin_trial
