# Placement and useful skew in the top's second ECO (useful_skew.tcl): an end under the setup margin at the
# slow corner gets up to TOP_SKEW_MAX_PADS buffers at its register's or clock gate's clock input,
# while the delayed registers' own paths keep the setup margin, their data inputs the hold margin,
# and registers on port paths stay within TOP_SKEW_PORT_WINDOW ps of the mean register arrival
# (the sign-off allows 5% of the period, 41.65 ps). One buffer adds about 16 ps at the slow corner.
TOP_SKEW_CELL ?= BUFx4f_ASAP7_75t_L
TOP_SKEW_SETUP_MARGIN ?= 5
TOP_SKEW_HOLD_MARGIN ?= 10
TOP_SKEW_MAX_PADS ?= 4
TOP_SKEW_PORT_WINDOW ?= 30
# Nets over a slice (edge_cells.tcl): where a load's slew at the slow corner is over
# TOP_EDGE_SLEW ps, the load and a buffer driving it move to the rows TOP_EDGE_GAP um from the
# slice's edge (the rows stop 2 um from a slice), which shortens the wire over the slice.
TOP_EDGE_SLEW ?= 280
TOP_EDGE_GAP ?= 2.3
TOP_SKEW_SETTINGS = TOP_EDGE_SLEW=$(TOP_EDGE_SLEW) TOP_EDGE_GAP=$(TOP_EDGE_GAP) \
  TOP_EDGE_CELLS_TCL=$(CURDIR)/flow/top/edge_cells.tcl \
  TOP_SKEW_CELL=$(TOP_SKEW_CELL) TOP_SKEW_SETUP_MARGIN=$(TOP_SKEW_SETUP_MARGIN) \
  TOP_SKEW_HOLD_MARGIN=$(TOP_SKEW_HOLD_MARGIN) TOP_SKEW_MAX_PADS=$(TOP_SKEW_MAX_PADS) \
  TOP_SKEW_PORT_WINDOW=$(TOP_SKEW_PORT_WINDOW) TOP_USEFUL_SKEW_TCL=$(CURDIR)/flow/top/useful_skew.tcl
