# Signals allowed onto the supply layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
