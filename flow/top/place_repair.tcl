# setup repair on the placed top, so that the clock tree starts from met paths; the barred
# cells are set again because the detailed placement step does not set them
set_dont_use $::env(DONT_USE_CELLS)

# The registers that the floorplan held beside their pins stay held: the repair's own
# legalization packs rows afresh and moved such registers in the middle channel by up to 380 um.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

repair_timing -setup -repair_tns 100
detailed_placement {*}$::env(TOP_LEGALIZER_ARGS)
optimize_mirroring
check_placement
estimate_parasitics -placement
