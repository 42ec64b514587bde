# Clock tree: after the tree is built

set block [ord::get_db_block]

# Is an instance a buffer or inverter of the tree?
proc fxd_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# The nets of the tree that grew from one net, through its buffers and inverters
proc fxd_tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![fxd_tree_cell $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# The location of the driver of a net, or of its port
proc fxd_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    return [lrange [$bterm getFirstPinLocation] 1 2]
  }
  error "net [$net getName] has no driver"
}

# fxd_split_sinks and fxd_clock_buffer are in clock_procs.tcl, which cts_pre.tcl sources

# Split the wide leaves of the gated trees. The tree builder clusters the sinks of a net only above 200 sinks, so
# the gated nets, all smaller, end in branch buffers that drive up to 17 registers spread over as much as 150 um,
# with a clock slew of up to 0.7 ns. The sinks of each such leaf are split into groups of at most 16 within
# 20 um. The group nearest the leaf buffer stays on it, and every other group gets a copy of the leaf buffer at
# its centre, driven from the same branch, so that every register keeps the depth that the tree builder gave it.
set dbu [$block getDbUnitsPerMicron]
set leaf_span [expr {20 * $dbu}]
set split_nets 0
set split_buffers 0
foreach net [$block getNets] {
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq {} || ![string match BUF* [[$driver getMaster] getName]] || [llength $sinks] < 2} {
    continue
  }
  set groups [fxd_split_sinks $sinks $leaf_span 16]
  if {[llength $groups] < 2} {
    continue
  }

  # Keep the group nearest the leaf buffer on it
  set branch [[$driver findITerm A] getNet]
  lassign [lrange [[$driver findITerm Y] getAvgXY] 1 2] driver_x driver_y
  set centres {}
  foreach group $groups {
    set x [expr {round([tcl::mathfunc::double [expr [join [lmap sink $group {lindex $sink 1}] +]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [expr [join [lmap sink $group {lindex $sink 2}] +]]] / [llength $group])}]
    lappend centres [list $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set nearest [lsearch -exact [lmap centre $centres {lindex $centre 2}] \
    [tcl::mathfunc::min {*}[lmap centre $centres {lindex $centre 2}]]]

  # Give every other group a copy of the leaf buffer
  foreach group $groups centre $centres index [lsearch -all [lrepeat [llength $groups] x] x] {
    if {$index == $nearest} {
      continue
    }
    set leaf [fxd_clock_buffer [$driver getMaster] clkbuf_split_$split_buffers clknet_split_$split_buffers \
      [lindex $centre 0] [lindex $centre 1] $branch]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr split_buffers
  }
  incr split_nets
}
puts "Clock tree: $split_nets leaf nets wider than 20 um split, with $split_buffers copies of their leaf buffers"

# Give each SRAM a clock buffer of its own beside its clock pins, driven from the branch above the register
# leaves that lies nearest. The macro then sees about the leaf registers' arrival, and its 25 fF pins and their
# wire load no leaf of the register tree.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_pins {}
foreach entry $::fxd_macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins $inst_name [list $pin_name $net_name]
}
set index 0
dict for {inst_name pins} $macro_pins {
  set macro [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "clock net $net_name of $inst_name is gone after the tree was built"
  }

  # Find the branches: tree nets that drive a buffer whose net clocks registers
  set tree [fxd_tree_nets $root]
  set leaves {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        dict set leaves [$net getName] 1
        break
      }
    }
  }
  set branches {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![fxd_tree_cell $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [dict exists $leaves [[$output getNet] getName]]} {
          lappend branches $net
        }
      }
    }
  }
  set branches [lsort -unique $branches]
  if {![llength $branches]} {
    set branches [list $root]
  }

  # Place the buffer just outside the macro, level with its first clock pin
  set first_pin [$macro findITerm [lindex $pins 0 0]]
  lassign [lrange [$first_pin getAvgXY] 1 2] pin_x pin_y
  set box [$macro getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {[$box xMin] - 3 * $dbu}]
  } else {
    set buffer_x [expr {[$box xMax] + 2 * $dbu}]
  }
  set best {}
  set best_distance {}
  foreach net $branches {
    lassign [fxd_driver_xy $net] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set macro_clock [fxd_clock_buffer $buffer_master clkbuf_macro_$index clknet_macro_$index $buffer_x $pin_y $best]
  foreach pin $pins {
    [$macro findITerm [lindex $pin 0]] connect $macro_clock
  }
  puts [format "Clock tree: %s (%s) on clkbuf_macro_%d, fed from %s %.1f um away" $inst_name \
    [join [lmap pin $pins {lindex $pin 0}] " "] $index [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

# Order each scan chain by leaf net, now that the leaves are known
# Buffer the long feeds between tree cells (flow/clock_feeds.tcl), when FXD_CLOCK_FEEDS is 1. Tried in side runs
# of the clock-tree stage (runs/r07-clock-tree-probes.rst); the flow does not use it yet.
if {[info exists ::env(FXD_CLOCK_FEEDS)] && $::env(FXD_CLOCK_FEEDS) == 1} {
  source $::env(FXD_FLOW)/clock_feeds.tcl
}

# Balance the arrivals bottom up with delay chains (flow/clock_balance.tcl), when FXD_CLOCK_BALANCE is 1, as the
# flow sets it (side run E of runs/r07-clock-tree-probes.rst). The global-route hook balances again on routes.
if {[info exists ::env(FXD_CLOCK_BALANCE)] && $::env(FXD_CLOCK_BALANCE) == 1} {
  source $::env(FXD_FLOW)/clock_balance.tcl
}

source $::env(FXD_FLOW)/scan_reorder.tcl

# Keep the non-default rule on the trunk only. The tree builder gives one to the root net of every gated tree
# too (412 of r06's 434), and the 64 gates of the displacement table stand within a few um of each other, so their
# double-spaced nets left 308 of the 363 violations that detailed routing could not clear in r06, all in one
# 10 um square. A gated tree's nets are short and need no extra spacing.
set stripped 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set above $net
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver {}
    foreach iterm [$above getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || [string match ICG* [[$driver getMaster] getName]] || [$driver findITerm A] eq "NULL"} {
      break
    }
    set above [[$driver findITerm A] getNet]
  }
  if {$driver ne {} && [string match ICG* [[$driver getMaster] getName]]} {
    $net setNonDefaultRule NULL
    incr stripped
  }
}
puts "Clock tree: non-default rule taken off $stripped nets of the gated trees"

set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ndr_nets
  }
}
if {$ndr_nets == 0} {
  error "no net carries a non-default rule"
}
puts "Clock tree: $ndr_nets nets with a non-default rule"

# Port budgets follow the tree: read the constraints again now that it is built
set ::clock_tree_built 1
source $::env(FXD_FLOW_SDC)
source $::env(FXD_FLOW)/free_scan_enable.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Clock tree: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# The copies of a clock gate share its enable, whose net now reaches up to 63 gates across the gate's registers
# (1,127 ps of slew at the slow corner on one such net before repair): repair slew, capacitance and fanout first.
if {$::fxd_gate_clones && (![info exists ::env(FXD_CTS_NO_REPAIR)] || $::env(FXD_CTS_NO_REPAIR) != 1)} {
  repair_design_helper
}

# Setup and hold repair at both corners, then legalize
# A side run of the clock-tree stage may stop short of the repair (FXD_CTS_NO_REPAIR = 1), to read the tree alone
if {![info exists ::env(FXD_CTS_NO_REPAIR)] || $::env(FXD_CTS_NO_REPAIR) != 1} {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Clock tree: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
