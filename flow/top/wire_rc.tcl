# Long top nets run in the margins and channels on M4 and M6 and cross the slices on M7 only,
# so placement estimates take M4 across and M7 up instead of the platform's mean of all layers,
# which priced a wire over a slice row at 2.6 times its M7 resistance.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -signal -layers {M4 M7}
