# Break one endpoint row of the report
0,/(MET)$/s/(MET)$/(MET) stray/
