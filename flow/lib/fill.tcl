# fill before detailed routing, so that the router sees it
filler_placement $::env(FILL_CELLS)
global_connect
