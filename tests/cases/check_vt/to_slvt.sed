# Swap every RVT cell for its SLVT twin
s/_ASAP7_75t_R\b/_ASAP7_75t_SL/g
