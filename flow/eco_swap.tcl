# An ECO's threshold swaps on the routed database: each driver that flow/eco_finish.tcl listed, of a net over the slew
# aim, takes the SLVT flavour of its cell, which has the same footprint and pins, so that no wire changes. The
# fill-stage database is written again, and the slack and slew on parasitics extracted from it are appended to the
# ECO's report.
#
# FXD_ECO_SDC: the constraints of the ECO's database; FXD_ECO_REPORT: the ECO's report

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FXD_FLOW)/eco_procs.tcl

set out $::env(RESULTS_DIR)
set stream [open $out/eco_vt_swaps.txt]
set swaps [split [string trim [read $stream]] "\n"]
close $stream
set report [open $::env(FXD_ECO_REPORT) a]
if {[llength $swaps] == 0} {
  puts $report "ECO threshold swaps: none"
  close $report
  puts "ECO: no threshold swap"
  exit
}

read_db $out/6_1_fill.odb
fxd_eco_constraints $::env(FXD_ECO_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
foreach swap $swaps {
  lassign $swap name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO: no instance $name or no master $master_name to swap"
  }
  set from [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    error "ECO: $name could not be swapped from $from to $master_name"
  }
  puts "ECO: $name $from to $master_name"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets after the threshold swaps"
}
write_db $out/6_1_fill.odb
puts "ECO: wrote $out/6_1_fill.odb with [llength $swaps] threshold swaps"

fxd_eco_extract $out/eco_final.spef
puts $report [fxd_eco_slack "after [llength $swaps] threshold swaps"]
puts $report [fxd_eco_drv "after [llength $swaps] threshold swaps"]
close $report
