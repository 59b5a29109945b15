# Lift the first signal wire that starts on M7 to M8, which only the supply straps of the top may use.
0,/+ ROUTED M7 (/s//+ ROUTED M8 (/
