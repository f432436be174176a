# ==============================================================================
# settings.mk  -  flow settings with signals allowed on TopMetal2
# ==============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export MACRO_HALO        = 5
export SCAN_CHAINS       = 8
export SCAN_STITCHED     = 0
