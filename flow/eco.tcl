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
source $::env(FXD_FLOW)/eco_procs.tcl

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

# The routed base's parasitics: sign-off's own extraction of each corner where the stage was given it
# (FXD_ECO_SPEF_DIR, the parasitics folder of a sign-off run on the base), else the flow's. On r11 the flow's
# extraction, read for both corners, showed one pin over the slew limit where sign-off read 31 at the fast corner
# (runs/r11-timing-eco.rst), so the repair reads what sign-off reads.
if {[info exists ::env(FXD_ECO_SPEF_DIR)] && $::env(FXD_ECO_SPEF_DIR) ne ""} {
  foreach {corner file} {slow SS.spef fast FF.spef} {
    set spef $::env(FXD_ECO_SPEF_DIR)/$file
    if {![file exists $spef]} {
      error "ECO: no sign-off extraction $spef"
    }
    read_spef -corner $corner $spef
    puts $report "ECO parasitics: $corner from $spef"
  }
} else {
  read_spef $from/6_final.spef
  puts $report "ECO parasitics: both corners from $from/6_final.spef"
}
puts $report [fxd_eco_slack "routed, before repair"]
fxd_eco_step "parasitics"

# Fillers out, so that new and resized cells find room
remove_fillers
set before [fxd_eco_snapshot $block]
set cells_before [llength [$block getInsts]]

# Repair inside the incremental global route. Each net that repair_timing touches is routed again globally at
# once, and that update destroys its detailed wire, so the changed nets have lost their wires by the end of the
# repair.
global_route -start_incremental

# Slew and capacitance first. The routed wires of some placement-stage buffers' nets (the scan enable's and scan
# links among them) load them past the Liberty limit of 320 ps at the slow corner, which the flow's repair read on
# estimated wires did not see (run r10: 153 pins at SS, 18 at FF). repair_design sizes each such driver up, and
# buffers the net where that is not enough.
puts $report [fxd_eco_drv "routed, before repair"]
# The repair aims at a slew limit below the specification's 320 ps (ECO_SLEW_TARGET, in ps), since routing every
# net again changes the wires that it read; the limit goes back to 320 ps once the repair is done.
set slew_limit 320
set slew_target [expr {[info exists ::env(ECO_SLEW_TARGET)] ? $::env(ECO_SLEW_TARGET) : $slew_limit}]
set_max_transition $slew_target [current_design]
puts $report [fxd_eco_drv "at a slew limit of $slew_target ps, before repair"]
log_cmd repair_design -verbose
puts $report [fxd_eco_drv "after slew and capacitance repair"]
# repair_design reads the nets that it did not change from the routed base's parasitics, but some it leaves over
# the limit (run r10: 27 pins), sizing their drivers no further and buffering none
set line "ECO slew: [fxd_eco_slew_fix $block $reports BUFx4f_ASAP7_75t_R 12]"
puts $line
puts $report $line
puts $report [fxd_eco_drv "after the drivers left over were sized up or buffered"]
set_max_transition $slew_limit [current_design]
puts $report [fxd_eco_drv "at the slew limit of $slew_limit ps"]
fxd_eco_step "electrical repair"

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
# detailed router finds room there, and flow/eco_route.py checks its count of violations. Note that pin_access must not
# run between -start_incremental and here, since it marks every net dirty and this step then strips every wire.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file $reports/congestion_eco.rpt

# Strip any wire left on the changed nets
dict for {name net} $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set destroyed 0
set dropped 0
set to_route 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[$net getWire] ne "NULL"} {
    incr kept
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

# No net may have two drivers or none: the timing ECO of r12's first start left three such nets, which its timing
# reports did not show (runs/r12-signoff-extraction-eco.rst)
set faults [fxd_eco_driver_faults $block]
puts $report "ECO driver check: [llength $faults] nets with two drivers or none"
if {[llength $faults] > 0} {
  close $report
  error "ECO: nets with two drivers or none: [lrange $faults 0 19]"
}

set summary [format "ECO changes: %d cells before, %d after; %d new, %d resized, %d moved; %d changed nets, %d wires destroyed (%d on nets that repair_timing tried and restored), %d nets to route, %d routed nets kept" \
  $cells_before [llength [$block getInsts]] $new $resized $moved [dict size $reroute] $destroyed $dropped $to_route $kept]
puts $summary
puts $report $summary
fxd_eco_step "global route"

# Stop if the wires were stripped wholesale, as a pin_access inside the incremental global route does
if {$to_route > [llength [$block getNets]] / 10} {
  close $report
  error "ECO: $to_route nets to route, more than a tenth of the design"
}

# A dry run stops here, with the repair and the list of changes reported but nothing written
if {[info exists ::env(FXD_ECO_DRY_RUN)] && $::env(FXD_ECO_DRY_RUN)} {
  close $report
  puts "ECO: dry run, stopped before detailed routing; nothing written but $reports/eco.rpt"
  exit
}

# The changed nets are routed by flow/eco_route.py, which holds every other net's wire as it is, and the ECO ends
# in flow/eco_finish.tcl
close $report
write_db $out/6_0_eco_groute.odb
write_sdc -no_timestamp $out/6_0_eco.sdc
puts "ECO: wrote $out/6_0_eco_groute.odb"
