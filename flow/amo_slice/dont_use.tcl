# The stock floorplan resizes cells for setup before any stage has set the
# barred cells, and picked the barred INVxp33 that way, so the bar is set
# ahead of that repair.
set_dont_use $::env(DONT_USE_CELLS)
