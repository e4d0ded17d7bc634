# Flow settings that break the floorplan targets.
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACE_HALO = 10 10
