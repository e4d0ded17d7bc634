run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-part-grid-rails,prx_part floorplan (grid failed),-,-,-,-,-,-
002-part-first-place,prx_part place,0.709,0.000,-0.192,-,-,403633
003-top-ring-registers,prx_top place,-0.590,-2.494,-0.915,-,-,-
003-top-ring-registers,prx_top place (spine band),0.193,0.000,-0.932,-,-,-
004-part-supply-connect,prx_part place,0.695,0.000,-0.218,-,-,375105
005-part-top-place,prx_part place,0.695,0.000,-0.218,-,-,375105
005-part-top-place,prx_top place,0.863,0.000,-0.776,-,-,325369
006-part-first-tree,prx_part cts,0.401,0.000,0.029,-,-,-
007-part-routed,prx_part cts (padded),0.449,0.000,0.081,-,-,-
007-part-routed,prx_part grt,0.013,0.000,0.081,0,-,432201
007-part-routed,prx_part route (first final),0.467,0.000,-0.029,0,0,432250
007-part-routed,prx_part route (two routed repairs),0.429,0.000,0.079,0,0,433758
008-top-trunk,prx_top cts (own trunk),-0.397,-0.769,0.063,-,-,-
008-top-trunk,prx_top grt (no repair),-0.397,-0.769,0.063,0,-,416263
009-part-eco,prx_part route (ECO from sign-off's extraction),0.430,0.000,0.020,0,0,434652
010-top-grid-constraints,prx_top grt (new grid and flow constraints),-0.388,-0.388,-0.141,0,-,420838
011-top-bist-clock,prx_top grt (BIST clocks on A_CLK nets),-0.514,-0.514,0.057,0,-,421593
012-top-packer-register,prx_top grt (packer register),-0.759,-0.898,-0.146,0,-,424033
013-top-first-route,prx_top signed off after a route stopped at iteration 2,-4.319,-97.150,-0.455,0,1878,424033
014-top-clean-route,prx_part signed off (PASS) after the BIST hold change,0.069,0.000,0.017,0,0,435652
014-top-clean-route,prx_top signed off after its repair round and four ECO rounds (OPEN on one clock pin),0.057,0.000,0.073,0,0,399721
014-top-clean-route,prx_top signed off after a fifth ECO round (PASS),0.057,0.000,0.079,0,0,400202
015-clean-build,prx_part signed off (PASS) from a clean build,0.097,0.000,0.078,0,0,435672
015-clean-build,prx_top signed off (PASS) from a clean build after its repair round and six ECO rounds,0.027,0.000,0.071,0,0,400806
017-clean-build,prx_part signed off (PASS) from a clean build after its ECO ran again with the 0.45 ns SRAM input threshold,0.037,0.000,0.081,0,0,435670
017-clean-build,prx_top signed off (PASS) from a clean build after its repair round and two ECO rounds,0.133,0.000,0.076,0,0,395624
018-clean-build,prx_part signed off (PASS) in one uninterrupted make signoff of f56fac5; figures equal to run 017's,0.037,0.000,0.081,0,0,435670
018-clean-build,prx_top in one uninterrupted make signoff of f56fac5 after its repair round and two ECO rounds: 30 groups pass and the record fails (excepted_endpoints 2492 against run 017's 2504),0.165,0.000,0.068,0,0,399631
019-clean-build,prx_part signed off (PASS) in one uninterrupted make signoff of 0843600; databases and figures equal to run 018's,0.037,0.000,0.081,0,0,435670
019-clean-build,prx_top signed off (PASS; record 20 of 20) in one uninterrupted make signoff of 0843600 after its repair round and two ECO rounds; final database equal to run 018's,0.165,0.000,0.068,0,0,399631
020-clean-build,prx_part signed off (PASS; record 19 of 19) in one uninterrupted make signoff of b10e020 with the grown benches; release run PASS; figures equal to run 019's,0.037,0.000,0.081,0,0,435670
020-clean-build,prx_top signed off (PASS; record 20 of 20) in one uninterrupted make signoff of b10e020 after its repair round and two ECO rounds; release run PASS; picture equal to run 019's,0.165,0.000,0.068,0,0,399631
021-release-1-1-faults,prx_part signed off (PASS; recorded) after two repair rounds and two ECO rounds with the mends for release 1.1's faults; release run PASS,0.005,0.000,0.080,0,0,443906
021-release-1-1-faults,prx_top signed off (PASS; recorded) after its repair round and six ECO rounds; own clock-tree check fails 4 of 26 (coefficient bank 1 leads by 0.176 ns),0.205,0.000,0.080,0,0,419771
022-clock-lead-and-eco-setup,prx_part signed off (PASS; recorded) after two repair rounds and four ECO rounds (the last with setup repair); release run in the record,0.078,0.000,0.080,0,0,443566
022-clock-lead-and-eco-setup,prx_top signed off (PASS; recorded) after its repair round and one ECO round; own checks pass every item (clock tree 26 of 26),0.086,0.000,0.042,0,0,407200
023-eco-antennas,prx_part signed off (PASS; recorded) after two repair rounds and one ECO round (three antenna rounds in it); release run in the record,0.063,0.000,0.078,0,0,443300
023-eco-antennas,prx_top signed off (PASS; recorded) after its repair round and two ECO rounds; own checks pass every item (clock tree 26 of 26); release run in the record,0.125,0.000,0.071,0,0,411230
