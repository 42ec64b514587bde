# Global routing: before the router

# Take the fitted wire RC for the repair after routing, and this flow's track reserve, which the database
# otherwise keeps from the floorplan stage
source $::env(FXD_FLOW)/wire_rc.tcl
source $::env(FASTROUTE_TCL)

# Balance the clock tree again on global-route parasitics, when FXD_GRT_BALANCE is 1. The balance at the tree
# (flow/clock_balance.tcl) reads placement parasitics, which time the unbuffered feeds of the leaf copies about
# 150 ps short of global routes. On side run E's routed tree, unlegalized, this second balance took the hold miss
# before repair from -122.7 to -48.0 ps. In this hook, from E's clock-tree database and with the new buffers
# legalized, it took hold at the fast corner only from -119.0 to -112.2 ps, made it worse at the slow corner
# (-136.1 to -155.9 ps) and setup too (-547.3 to -567.0 ps), for 1,732 buffers and 22 minutes: the arrivals spread
# 655.5 to 832.9 ps before and 779.9 to 954.3 ps after (runs/r08-balanced-tree.rst). The flow does not use it.
if {[info exists ::env(FXD_GRT_BALANCE)] && $::env(FXD_GRT_BALANCE) == 1} {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  puts [format "Route balance: before, setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
  set ::balance_routed 1
  source $::env(FXD_FLOW)/clock_balance.tcl
  global_connect
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_placement -verbose
  estimate_parasitics -global_routing
  puts [format "Route balance: after, setup %.1f ps at slow, hold %.1f ps at fast, %.1f ps at slow" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
}
