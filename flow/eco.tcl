# Timing ECO on the routed database

set step_start [clock seconds]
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

# Time since the last step, and the session's memory now and at its peak
proc fxd_eco_step {label} {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  regexp {VmRSS:\s+(\d+)} $text - rss
  regexp {VmHWM:\s+(\d+)} $text - peak
  set now [clock seconds]
  set line [format "ECO step %s: %d s, memory %.1f GB, peak %.1f GB" $label [expr {$now - $::step_start}] \
    [expr {$rss / 1048576.0}] [expr {$peak / 1048576.0}]]
  set ::step_start $now
  puts $line
  puts $::report $line
}

# Each instance's master, place and orientation, and each signal net's pins and whether it has a wire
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
    dict set nets [$net getName] [list [lsort $pins] [expr {[$net getWire] ne "NULL"}]]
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
fxd_eco_step "read"

fxd_eco_extract $out/eco_routed.spef
puts $report [fxd_eco_slack "routed, before repair"]
fxd_eco_step "extraction"

# Fillers out, so that new and resized cells find room
remove_fillers
set before [fxd_eco_snapshot $block]
set cells_before [llength [$block getInsts]]

# Repair inside the incremental global route. Each net that repair_timing touches is routed again globally at
# once, and that update destroys its detailed wire, so the changed nets have lost their wires by the end of the
# repair.
global_route -start_incremental

set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0}]
# Setup by sizing, threshold-voltage swap and pin swap only: rebuffering and cloning need the global routes of the
# nets they split, which a routed database read from disk does not have (RSZ-0074 on the first such move)
log_cmd repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -verbose
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose

puts $report [fxd_eco_slack "after repair, before legalization"]
fxd_eco_step "repair"

# Legalize only new and resized cells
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

# Count the changes
set changed [fxd_eco_changed_insts $block $before]
lassign $before insts_before nets_before
set new 0
set resized 0
set moved 0
foreach name [dict keys $changed] {
  if {![dict exists $insts_before $name]} {
    incr new
  } elseif {[lindex [dict get $insts_before $name] 0] ne [[[$block findInst $name] getMaster] getName]} {
    incr resized
  } else {
    incr moved
  }
}

# List the changed nets: new nets, nets whose pins changed, and nets on a new, resized or moved cell
set reroute [dict create]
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
  if {$touched || ![dict exists $nets_before $name] || [lindex [dict get $nets_before $name] 0] ne [lsort $pins]} {
    dict set reroute $name $net
  }
}
# The nets of the cells beside each new, resized or moved one, which may have lost a pin's access point
source $::env(FXD_FLOW)/eco_procs.tcl
set neighbours [fxd_eco_neighbour_nets $block [lmap name [dict keys $changed] {$block findInst $name}] \
  [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]]
set added 0
dict for {name net} $neighbours {
  if {![dict exists $reroute $name]} {
    dict set reroute $name $net
    incr added
  }
}
puts "ECO: $added nets of the cells beside the changed ones routed again too"
fxd_eco_step "legalization"

# Route the changed nets globally. The wires in place count as used tracks, so a gcell that they fill overflows by
# a track as soon as a changed net enters it, and the step stops with GRT-0116 (2 edges of overflow on r05). The
# detailed router finds room there, and its count of violations is checked below. Note that pin_access must not
# run between -start_incremental and here, since it marks every net dirty and this step then strips every wire.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/congestion_eco.rpt

# With FXD_ECO_REROUTE_ALL = 1, every signal wire is stripped and the whole design is routed again on its guides
# (the changed nets' new ones, the others' from the flow's global route). From the routed database, the detailed
# router's memory grew with its progress whether the kept nets' guides were cleared or not, and at 20% of its
# first pass it held 25 to 34 GB (runs/r08-balanced-tree.rst), where the flow's own route from scratch needed
# 36.7 GB at most; so on this machine the ECO routes all nets again.
set reroute_all [expr {[info exists ::env(FXD_ECO_REROUTE_ALL)] && $::env(FXD_ECO_REROUTE_ALL) == 1}]
if {$reroute_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]] > 0} {
      dict set reroute [$net getName] $net
    }
  }
  puts "ECO: every routed signal net is routed again ([dict size $reroute] nets)"
}

# Strip any wire left on the changed nets
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Clear the guides of every net that keeps its wire, because track assignment lays out the guides of routed nets
# too. On r05 it laid out 822,597 wires with the guides kept, as many as a full route, and 22,376 without them.
set lengths [dict create]
set destroyed 0
set dropped 0
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set lengths $name [$wire getLength]
    if {![info exists ::env(FXD_ECO_KEEP_GUIDES)] || $::env(FXD_ECO_KEEP_GUIDES) != 1} {
      $net clearGuides
    }
    continue
  }
  if {[dict exists $nets_before $name] && [lindex [dict get $nets_before $name] 1]} {
    incr destroyed
    if {![dict exists $reroute $name]} {
      incr dropped
    }
  }
  if {[llength [$net getGuides]] > 0} {
    incr to_route
  }
}

set summary [format "ECO changes: %d cells before, %d after; %d new, %d resized, %d moved; %d changed nets, %d wires destroyed (%d on nets that repair_timing tried and restored), %d nets to route, %d routed nets kept" \
  $cells_before [llength [$block getInsts]] $new $resized $moved [dict size $reroute] $destroyed $dropped $to_route \
  [dict size $lengths]]
puts $summary
puts $report $summary
fxd_eco_step "global route"

# Stop if the wires were stripped wholesale, as a pin_access inside the incremental global route does
if {!$reroute_all && $to_route > [llength [$block getNets]] / 10} {
  close $report
  error "ECO: $to_route nets to route, more than a tenth of the design"
}

# A dry run stops here, with the repair and the list of changes reported but nothing written
if {[info exists ::env(FXD_ECO_DRY_RUN)] && $::env(FXD_ECO_DRY_RUN)} {
  close $report
  puts "ECO: dry run, stopped before detailed routing; nothing written but $reports/eco.rpt"
  exit
}

# Detailed route with the flow's settings. A net without guides is never ripped up, so the router works on the
# nets to route alone.
set route_args [list -output_drc $reports/eco_route_drc.rpt -output_maze $out/eco_maze.log -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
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
set violations [drt::detailed_route_num_drvs]
set altered 0
dict for {name length} $lengths {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [$wire getLength] != $length} {
    incr altered
  }
}
set summary "ECO routing: $violations violations, $antenna_rounds antenna rounds, wires of $altered unchanged nets altered"
puts $summary
puts $report $summary
fxd_eco_step "detailed route"
if {$violations > 0} {
  close $report
  error "ECO: detailed routing left $violations violations"
}
if {![design_is_routed]} {
  close $report
  error "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

fxd_eco_extract $out/eco_final.spef
puts $report [fxd_eco_slack "routed, after repair"]
fxd_eco_step "fill and extraction"
close $report

write_db $out/6_1_fill.odb
write_sdc -no_timestamp $out/6_1_fill.sdc
write_sdc -no_timestamp $out/6_final.sdc
puts "ECO: wrote $out/6_1_fill.odb"
