# Clock tree: balance the arrival at every clock sink of clk_core, bottom up
#
# The tree builder balances the gated subtrees against the ungated one only coarsely: after it, the mean arrival
# under one clock gate lies up to 150 ps from that under another, and registers of one gate spread by up to 155 ps.
# Here every net of the tree is taken from the deepest up. At each net, the subtrees and sinks that it drives are
# compared by their latest arrival, and each one that arrives more than the tolerance early gets a chain of delay
# buffers in front of it, so that it arrives with the latest. A chain in front of a subtree delays all of it, so
# the delay goes in at the highest point where it serves. Arrivals are timed again after each depth.

source $::env(FXD_FLOW)/clock_procs.tcl

set ::block [ord::get_db_block]
set block $::block
set ::balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::balance_tolerance 12.0
set ::balance_corner slow

# Placement parasitics at the tree; with FXD_BALANCE_ROUTED = 1, global-route parasitics, the changed clock nets
# being routed again incrementally after each depth
# The global-route hook (flow/route_global.tcl) sets ::balance_routed to 1 before it sources this file.
if {![info exists ::balance_routed]} {
  set ::balance_routed [expr {[info exists ::env(FXD_BALANCE_ROUTED)] && $::env(FXD_BALANCE_ROUTED) == 1}]
}
proc fxd_balance_parasitics {} {
  if {$::balance_routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Is an instance a cell of the tree (buffer, inverter or clock gate), whose output drives the next net?
proc fxd_balance_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

proc fxd_balance_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# The clock input of a tree cell: A of a buffer or inverter, CLK of a clock gate
proc fxd_balance_input {inst} {
  set name [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  return [$inst findITerm $name]
}

# Latest arrival at a clock pin, in ps, at the slow corner
proc fxd_balance_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    return {}
  }
  return $arrival
}

# The tree below a root net: each net with its depth, and for each net the items it drives, each either a sink
# (a clock pin of a register or macro) or a tree cell
proc fxd_balance_walk {root} {
  set nets [list [list $root 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] net depth
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[fxd_balance_tree_cell $inst] && $iterm eq [fxd_balance_input $inst]} {
        set output [fxd_balance_output $inst]
        if {$output ne {} && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $nets
}

# Latest and earliest sink arrival below an item (a sink pin, or a tree cell's input pin)
proc fxd_balance_span {iterm} {
  set inst [$iterm getInst]
  if {![fxd_balance_tree_cell $inst]} {
    set arrival [fxd_balance_arrival $iterm]
    return [list $arrival $arrival]
  }
  set output [fxd_balance_output $inst]
  if {$output eq {} || [$output getNet] eq "NULL"} {
    return {{} {}}
  }
  set late {}
  set early {}
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    lassign [fxd_balance_span $load] load_late load_early
    if {$load_late ne {} && ($late eq {} || $load_late > $late)} {
      set late $load_late
    }
    if {$load_early ne {} && ($early eq {} || $load_early < $early)} {
      set early $load_early
    }
  }
  return [list $late $early]
}

# A chain of delay buffers in front of one input pin, placed at it
proc fxd_balance_chain {iterm count} {
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set net [fxd_clock_buffer $::balance_master clkbal_$::balance_buffers clknet_bal_$::balance_buffers $x $y $net]
    incr ::balance_buffers
  }
  $iterm connect $net
  incr ::balance_chains
}

proc fxd_balance_report {label nets} {
  set arrivals {}
  foreach entry $nets {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm isInputSignal] && ![fxd_balance_tree_cell [$iterm getInst]]} {
        set arrival [fxd_balance_arrival $iterm]
        if {$arrival ne {}} {
          lappend arrivals $arrival
        }
      }
    }
  }
  set line [format "Clock balance: %s: %d sinks, arrival %.1f to %.1f ps at %s" $label [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $::balance_corner]
  puts $line
}

set ::balance_chains 0
set ::balance_buffers 0
set root_net [[$block findBTerm clk_core] getNet]
set_propagated_clock [all_clocks]
fxd_balance_parasitics
fxd_balance_report "before" [fxd_balance_walk $root_net]

# The delay of one buffer of a chain, at the slow corner with one buffer as its load; the second pass takes up
# what the first left
set ::buffer_delay 20.0
foreach pass {1 2} {
set nets [fxd_balance_walk $root_net]
set depths [lsort -integer -decreasing -unique [lmap entry $nets {lindex $entry 1}]]
foreach depth $depths {
  set changed 0
  if {$::balance_routed} {
    global_route -start_incremental
  }
  foreach entry $nets {
    lassign $entry net net_depth
    if {$net_depth != $depth} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [fxd_balance_span $iterm] late early
      if {$late ne {}} {
        lappend items [list $iterm $late]
      }
    }
    if {[llength $items] < 2} {
      continue
    }
    set target [tcl::mathfunc::max {*}[lmap item $items {lindex $item 1}]]
    foreach item $items {
      lassign $item iterm late
      set count [expr {int(floor(($target - $late) / $::buffer_delay + 0.5))}]
      if {$target - $late > $::balance_tolerance && $count > 0} {
        fxd_balance_chain $iterm $count
        incr changed
      }
    }
  }
  if {$::balance_routed} {
    global_route -end_incremental
  }
  if {$changed} {
    fxd_balance_parasitics
  }
}
fxd_balance_report "after pass $pass, $::balance_chains chains of $::balance_buffers buffers" [fxd_balance_walk $root_net]
}
