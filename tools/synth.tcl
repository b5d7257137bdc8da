set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $results $reports
set_thread_count $::env(NUM_CORES)

# libraries: slow corner cells first, since the first file sets the units, then the macros
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT) -per_port
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# every register of the source stays, so that checks against the RTL pair them by name
set_register_policy keep
set_keep_registers

# modules that the flow keeps whole, so that the floorplan can fence their cells
if {[info exists ::env(SYNTH_KEEP_MODULES)]} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_MODULES)
}

set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$defines {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# a setup margin beyond the constraints' uncertainty, where the flow asks for one
if {[info exists ::env(SYNTH_SETUP_UNCERTAINTY)]} {
  set_clock_uncertainty -setup $::env(SYNTH_SETUP_UNCERTAINTY) [get_clocks $::env(SYNTH_MARGIN_CLOCK)]
}

# stages and hints for the equivalence checker; they leave the netlist as it is
set stages {}
if {[info exists ::env(SYNTH_STAGES_DIR)]} {
  set stages [list -stages $::env(SYNTH_STAGES_DIR)]
}
synthesize {*}$stages

report_results > $reports/synth_results.txt
stat > $reports/synth_stat.txt
report_cell_usage > $reports/synth_cell_usage.txt
report_estimate -path_count 20 > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_checks.txt
write_netlist $results/1_2_yosys.v
