source $::env(TOP_CLOCK_TREE_TCL)
set ::env(CTS_ARGS) [list -clk_nets $::clock_cts_nets -sink_clustering_enable -balance_levels -repair_clock_nets \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}]
