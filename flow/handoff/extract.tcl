read_db $::env(HANDOFF_DB)

# The kit has one rule set, so a single extraction is written under every corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
foreach spef $::env(HANDOFF_SPEFS) {
  write_spef $spef
}
