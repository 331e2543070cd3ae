run,date,commit,level,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
place_1,2026-12-20,08e2463,compute_tile,place,-285.5,-36093,,0,,6642
place_1,2026-12-20,08e2463,memory_tile,place,-40.0,-2137,,30,,8066
place_1,2026-12-20,08e2463,quad,place,-551.7,-33674,,832,,
