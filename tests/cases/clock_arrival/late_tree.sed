# Put the base revision's 1.0 clk_core figure at SS 6 ps earlier, as a tree 6 ps late would read
s/^base,clk_core,SS,365.33$/base,clk_core,SS,359.33/
