# Move each revision's 1.0 clk_core figure at SS by 6 ps, away from the 1.2 tree's side of it,
# as a tree 6 ps off in that direction would read
s/^base,clk_core,SS,365.33$/base,clk_core,SS,359.33/
s/^narrow,clk_core,SS,362.16$/narrow,clk_core,SS,368.16/
