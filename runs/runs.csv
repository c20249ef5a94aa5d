run,date,commit,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cells,area um2,note
