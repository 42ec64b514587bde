# Setup slack of the ECO revision's placed database before its detailed routing, at the slow corner on placement
# parasitics with the fitted wire RC: the worst of the whole design and the paths through the price rule's flops and gates.
# A probe to judge the ECO's placement; the sign-off run gives the figure.
# Run by 'make eco-timing' in an ORFS session of the ECO revision's flow variant, which sets the flow's library and
# LEF variables. Times are in the libraries' unit, ps.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(PROBE_ODB)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/price_rule.sdc
source $::env(FXD_FLOW)/free_scan_enable.tcl
set_propagated_clock [all_clocks]
source $::env(FXD_FLOW)/wire_rc.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
# The rule's flops keep their RTL names; the ECO script names its gates eco_price_*
set flops [get_cells -hierarchical u_decision.u_price_rule*]
set gates [get_cells eco_price_*]
if {[llength $flops] == 0 || [llength $gates] == 0} {
  error "eco_timing: no flop of u_decision.u_price_rule or no eco_price_* gate in $::env(PROBE_ODB)"
}
set rule [concat $flops $gates]
puts "eco_timing: [llength $flops] flops and [llength $gates] gates of the price rule"
report_checks -path_delay max -through [get_pins -of_objects $rule] -group_path_count 5 -format end
report_checks -path_delay max -through [get_pins -of_objects $rule] -fields {fanout cap slew} -digits 1
