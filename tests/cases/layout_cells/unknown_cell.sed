# Give the first clock tree buffer a name that no step of the flow uses
0,/^ *- clkbuf_/s/^\( *- \)clkbuf_/\1stray_/
