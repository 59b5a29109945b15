run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane-1,2026-12-20,7729d25,place,-74.0,-4382.5,,,,
lane-2,2026-12-20,8c72e85,place,0.1,0.0,-5.4,,,12189
lane-3,2026-12-20,167875d,place,8.0,0.0,-9.1,,,12321
top-1,2026-12-20,75f43e8,place,-604.1,-1491124.2,,,,
top-2,2026-12-20,75f43e8,place,-330.9,-7873.1,,,,
top-3,2026-12-20,8274c5e,place,30.8,0.0,-6.1,,,189942
top-4,2026-12-20,167875d,place,13.8,0.0,-6.1,,,189942
