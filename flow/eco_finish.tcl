# An ECO's last step on the routed database but one: fillers back, supplies joined, the fill-stage database written for
# the flow's final report and GDS steps, then the slack and slew on parasitics extracted from the new wires, and the
# drivers of nets over the slew aim, which flow/eco_swap.tcl swaps
#
# FXD_ECO_ROUTED: the database that flow/eco_route.py wrote; FXD_ECO_SDC: the constraints to write beside it;
# FXD_ECO_REPORT: the ECO's report, to which the slack is appended

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FXD_FLOW)/eco_procs.tcl

set out $::env(RESULTS_DIR)
read_db $::env(FXD_ECO_ROUTED)
fxd_eco_constraints $::env(FXD_ECO_SDC)

if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database before the extraction, which rewrites the wires in memory (fxd_eco_extract)
write_db $out/6_1_fill.odb
file copy -force $::env(FXD_ECO_SDC) $out/6_1_fill.sdc
file copy -force $::env(FXD_ECO_SDC) $out/6_final.sdc
puts "ECO: wrote $out/6_1_fill.odb"

fxd_eco_extract $out/eco_final.spef
set report [open $::env(FXD_ECO_REPORT) a]
puts $report [fxd_eco_slack "routed"]
puts $report [fxd_eco_drv "routed"]

# The drivers of nets over FXD_ECO_FINAL_SLEW (ps, default 300: 20 ps under the specification's 320, as a margin for
# the difference between this extraction and sign-off's), which flow/eco_swap.tcl swaps to their SLVT flavour on the
# database written above, in a session of its own
set aim [expr {[info exists ::env(FXD_ECO_FINAL_SLEW)] ? $::env(FXD_ECO_FINAL_SLEW) : 300.0}]
lassign [fxd_eco_vt_swaps $::env(REPORTS_DIR)/eco_final_slew.rpt $aim] swaps left
set stream [open $out/eco_vt_swaps.txt w]
dict for {name master} $swaps {
  puts $stream [list $name $master]
}
close $stream
set line "ECO threshold swaps: [dict size $swaps] drivers of nets over $aim ps to swap to SLVT"
append line " ([join [dict keys $swaps] {, }]); [llength $left] such nets left ([join $left {, }])"
puts $line
puts $report $line
close $report
