# Global routing: before the router

# Take the fitted wire RC for the repair after routing, and this flow's track reserve, which the database
# otherwise keeps from the floorplan stage
source $::env(FXD_FLOW)/wire_rc.tcl
source $::env(FASTROUTE_TCL)

# Balance the clock tree again on global-route parasitics, when FXD_ROUTE_BALANCE is 1. The balance at the tree
# (flow/clock_balance.tcl) reads placement parasitics, which time the unbuffered feeds of the leaf copies about
# 150 ps short of global routes; on side run E's routed tree this second balance took the hold miss before repair
# from -122.7 to -48.0 ps (runs/r07-clock-tree-probes.rst). The tree is routed globally, balanced with the changed
# clock nets routed again after each depth, and the new buffers legalized; the stage then routes the whole design
# from the start and repairs as usual.
if {[info exists ::env(FXD_ROUTE_BALANCE)] && $::env(FXD_ROUTE_BALANCE) == 1} {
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
