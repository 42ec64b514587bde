# Clock balance on global-route parasitics, on a side run's global-route database
# Run in an ORFS session of the side run's flow variant with FXD_BALANCE_ROUTED=1 (runs/r07-clock-tree-probes.rst).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FXD_FLOW)/route_global.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "GRT before balance: setup [sta::worst_slack -max -corner slow] hold fast [sta::worst_slack -min -corner fast] hold slow [sta::worst_slack -min -corner slow]"
report_tns
source $::env(FXD_FLOW)/clock_balance.tcl
estimate_parasitics -global_routing
puts "GRT after balance: setup [sta::worst_slack -max -corner slow] hold fast [sta::worst_slack -min -corner fast] hold slow [sta::worst_slack -min -corner slow]"
report_tns
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end
write_db $::env(RESULTS_DIR)/5_1_grt_balanced.odb
