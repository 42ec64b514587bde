# Timing ECO on the routed database
#
# Reads the final database of the routed run named by FXD_ECO_FROM, extracts its parasitics, and repairs the setup
# and hold misses that remain with the routing in place. Only new and resized cells are legalized; unchanged cells
# are locked. The wires of every net whose pins or cells changed are destroyed and routed again, antennas are
# repaired, fillers are put back, and the fill-stage database and SDC of this variant are written, from which the
# flow's final report and GDS steps make the final views.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set from $::env(FXD_ECO_FROM)
set out $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $out $reports

read_db $from/6_final.odb
read_sdc $from/6_final.sdc
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FXD_FLOW)/layer_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Parasitics extracted from the routed wires, for every corner
proc fxd_eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Worst setup and hold slack at each corner, in ps, and the count of failing endpoints
proc fxd_eco_slack {label} {
  set line "ECO $label:"
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    append line [format " %s setup %.1f ps hold %.1f ps;" $corner $setup $hold]
  }
  append line " setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
  puts $line
  return $line
}

# Each instance's master, place and orientation, and each signal net's pins
proc fxd_eco_snapshot {block} {
  set insts [dict create]
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

# Instances that are new or whose master, place or orientation changed
proc fxd_eco_changed_insts {block before} {
  lassign $before insts_before
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $now} {
      dict set changed $name 1
    }
  }
  return $changed
}

set report [open $reports/eco.rpt w]
puts $report "Timing ECO on $from/6_final.odb"

fxd_eco_extract $out/eco_routed.spef
puts $report [fxd_eco_slack "routed, before repair"]

# Fillers out, so that new and resized cells find room
remove_fillers
set before [fxd_eco_snapshot $block]
set cells_before [llength [$block getInsts]]

global_route -start_incremental

set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
# Setup by sizing, threshold-voltage swap and pin swap only: rebuffering and cloning need the global routes of the
# nets they split, which a routed database read from disk does not have (RSZ-0074 on the first such move)
log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -verbose
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

puts $report [fxd_eco_slack "after repair, before legalization"]

# Only new and resized cells move in legalization
set changed [fxd_eco_changed_insts $block $before]
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: new nets, nets whose pins changed, and nets on a new, resized or moved cell
set changed [fxd_eco_changed_insts $block $before]
lassign $before insts_before nets_before
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {[dict exists $changed $inst_name]} {
      set touched 1
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  if {!$touched && [dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]} {
    continue
  }
  lappend reroute $net
}
set destroyed 0
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set summary [format "ECO changes: %d cells before, %d after, %d new or changed cells, %d nets rerouted (%d wires destroyed)" \
  $cells_before [llength [$block getInsts]] [dict size $changed] [llength $reroute] $destroyed]
puts $summary
puts $report $summary

# A dry run stops here, with the repair and the list of changes reported but nothing rerouted or written
if {[info exists ::env(FXD_ECO_DRY_RUN)] && $::env(FXD_ECO_DRY_RUN)} {
  close $report
  puts "ECO: dry run, stopped before routing; nothing written but $reports/eco.rpt"
  exit
}

global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# Detailed route of the changed nets, with the flow's settings, then antenna repair
set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $out/eco_maze.log -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
check_antennas -report_file $reports/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

fxd_eco_extract $out/eco_final.spef
puts $report [fxd_eco_slack "routed, after repair"]
puts $report "Antenna repair rounds: $antenna_rounds"
close $report

write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
write_sdc -no_timestamp $out/6_final.sdc
puts "ECO: wrote $out/6_1_fill.odb"
