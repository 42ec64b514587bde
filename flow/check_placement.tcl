# Placement checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  upvar #0 failures failures
  incr failures
  puts "FAIL: $message"
}

# Read each mode's constraints in a session of its own and catch names that match nothing
set sdc $::env(FXD_CHECK_SDC)
puts "Check: constraints [file tail $sdc]"
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} {
    fail "[file tail $sdc]: $line"
  }
}

# Check every endpoint and register for a clock and a constraint
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose
set log [utl::teeStringEnd]
set lines 0
foreach line [split $log "\n"] {
  if {[string match Warning:* $line]} {
    fail "[file tail $sdc]: [string range $line 9 end]"
    set lines 0
  } elseif {[string trim $line] ne "" && [incr lines] <= 10} {
    puts "  [string trim $line]"
  }
}

# Macros: fixed, unrotated, inside the core, on the site grid and M4 tracks, and apart
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set track_pitch [expr {round(0.048 * $dbu)}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
puts "Check: [llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "$name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fail "$name is off the site grid"
  }
  if {[$inst getOrient] in {R0 MY} && [$box yMin] % $track_pitch != 0} {
    fail "$name has its pins off the M4 tracks"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
      fail "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Supplies: every supply pin on its net, and each net a connected grid
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a net of their kind"
}
foreach net_name {VDD VSS} {
  puts "Check: power grid $net_name"
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "$net_name: $message"
  }
}

# Threshold mix: SLVT within its share of the cells
set counts {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]
puts [format "Check: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" $cells [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] $slvt]
if {$slvt > $::env(FXD_SLVT_MAX_PCT)} {
  fail [format "SLVT is %.1f%% of the cells, above %s%%" $slvt $::env(FXD_SLVT_MAX_PCT)]
}

# Timing after global placement, for the record
report_worst_slack -max -digits 1
report_tns -digits 1

if {$failures} {
  puts "Check: $failures failures after global placement"
  exit 1
}
puts "Check: placement passed for [file tail $sdc]"
