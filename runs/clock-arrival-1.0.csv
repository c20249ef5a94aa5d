# Mean clock arrival at the registers of the 1.0 layouts, in ps: the arrival of the register that
# sign-off took as each clock's mean, func mode, in the sign-off runs of release 1.0 (run 029)
rev,clock,corner,arrival_ps
base,clk_core,SS,365.33
base,clk_core,TT,271.23
base,clk_core,FF,218.16
base,clk_reg,SS,77.15
base,clk_reg,TT,54.51
base,clk_reg,FF,42.29
narrow,clk_core,SS,362.16
narrow,clk_core,TT,267.54
narrow,clk_core,FF,214.10
narrow,clk_reg,SS,80.00
narrow,clk_reg,TT,56.64
narrow,clk_reg,FF,43.97
