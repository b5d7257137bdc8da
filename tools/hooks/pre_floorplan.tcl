# the stock floorplan step resizes before any stage has set the barred cells
set_dont_use $::env(DONT_USE_CELLS)
