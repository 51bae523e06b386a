run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
lane_place_01,3_3 global placement,-182.7,-773944,2.1,0.0996,,16251
lane_place_01,3_3 global placement (functional SDC),-88.4,-141.0,2.1,0.0996,,16251
lane_place_02,3_5 detailed placement (240.0 x 127.98 um die),-117.0,-159.6,2.0,0.0989,,17435
lane_place_02,3_5 detailed placement (250.0 x 133.38 um die),-123.6,-205.0,2.0,0.0989,,17429
lane_place_03,3_5 detailed placement (250.0 x 133.38 um die),27.7,0.0,2.0,,,17762
