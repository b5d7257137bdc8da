# The memory test select is a register inside each slice, whose own bist mode holds it at 1 and
# times the march paths into the macros. At this level the slices are timed by their views, so
# the memory test mode times like the functional one.
source flow/constraints/fxagg_func.sdc
