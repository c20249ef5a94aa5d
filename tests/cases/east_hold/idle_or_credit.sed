# The east buffer reports idle whenever no credit is due, even with a response held
s/^\( *assign obuf_idle = ~out_valid & ~assembling\) & ~xbar_credit;$/\1 | ~xbar_credit;/
