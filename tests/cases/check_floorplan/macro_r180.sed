# Turn data bank 3 to R180 (DEF orientation S), which puts its pins on the east edge upside down
s/^\(    - u_dstore\.g_bank\\\[3\\\]\.u_bank\.u_ram [a-z0-9_]* + [A-Z]* ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 S ;/
