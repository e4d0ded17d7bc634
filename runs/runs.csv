run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-part-grid-rails,prx_part floorplan (grid failed),-,-,-,-,-,-
002-part-first-place,prx_part place,0.709,0.000,-0.192,-,-,403633
003-top-ring-registers,prx_top place,-0.590,-2.494,-0.915,-,-,-
003-top-ring-registers,prx_top place (spine band),0.193,0.000,-0.932,-,-,-
004-part-supply-connect,prx_part place,0.695,0.000,-0.218,-,-,375105
005-part-top-place,prx_part place,0.695,0.000,-0.218,-,-,375105
005-part-top-place,prx_top place,0.863,0.000,-0.776,-,-,325369
006-part-first-tree,prx_part cts,0.401,0.000,0.029,-,-,-
