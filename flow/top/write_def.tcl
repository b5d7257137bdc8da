# DEF of a routed database, for the sign-off's parasitics check, which reads a layout as DEF
read_db $::env(TOP_DB)
write_def $::env(TOP_DEF)
