# Flow settings that break the floorplan targets

export MAX_ROUTING_LAYER = M9
export MOB_UTILIZATION = 0.60
export MOB_HALO = 1.0
export MACRO_ROWS_HALO_X = 1
