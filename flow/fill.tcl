# ==============================================================================
# fill.tcl  -  filler cells ahead of detailed routing
# ==============================================================================

# Fill goes in before the router, so that the router sees its rails and
# leaves no spacing fault against them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
