# Before the floorplan

# Hold the floorplan's timing repair to the same cells as the later steps
set_dont_use $::env(DONT_USE_CELLS)
