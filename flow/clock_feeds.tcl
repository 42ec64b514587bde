# Clock tree: buffer the long feeds between tree cells
#
# The leaf split (cts_post.tcl) places copies of a leaf buffer at their groups' centres and feeds them from the
# branch net, and each SRAM's clock buffer is fed from the branch nearest it; such a feed can run 100 um on the
# lower layers with no buffer. Its delay then depends on how the net is routed: about 150 ps at the fast corner on
# global routes, much less on the placement estimate that the tree's balance uses. Here every tree cell whose input
# lies more than the span from its net's driver gets its own chain of repeaters along an L from the driver to it,
# no more than the span apart, so that no clock wire between two cells of the tree is long.

source $::env(FXD_FLOW)/clock_procs.tcl

set ::feed_block [ord::get_db_block]
set ::feed_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::feed_span [expr {30 * [$::feed_block getDbUnitsPerMicron]}]
set ::feed_chains 0
set ::feed_buffers 0

proc fxd_feed_tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]
}

# The chain of repeaters from a driver location to one load pin on the same net
proc fxd_feed_chain {net driver_x driver_y iterm} {
  lassign [$iterm getAvgXY] found x y
  set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
  set count [expr {int(ceil(double($distance) / $::feed_span)) - 1}]
  if {$count < 1} {
    return
  }
  $iterm disconnect
  for {set index 1} {$index <= $count} {incr index} {
    # A point at the index's share of the way along the L, first across, then up or down
    set along [expr {double($distance) * $index / ($count + 1)}]
    set across [expr {abs($x - $driver_x)}]
    if {$along <= $across} {
      set px [expr {round($driver_x + ($x >= $driver_x ? $along : -$along))}]
      set py $driver_y
    } else {
      set px $x
      set py [expr {round($driver_y + ($y >= $driver_y ? 1 : -1) * ($along - $across))}]
    }
    set net [fxd_clock_buffer $::feed_master clkbuf_feed_$::feed_buffers clknet_feed_$::feed_buffers $px $py $net]
    incr ::feed_buffers
  }
  $iterm connect $net
  incr ::feed_chains
}

# Every net of the clk_core tree, from the port through its buffers, inverters and clock gates
set feed_nets [list [[$::feed_block findBTerm clk_core] getNet]]
for {set index 0} {$index < [llength $feed_nets]} {incr index} {
  foreach iterm [[lindex $feed_nets $index] getITerms] {
    if {![$iterm isInputSignal] || ![fxd_feed_tree_cell [$iterm getInst]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend feed_nets [$output getNet]
      }
    }
  }
}
foreach net $feed_nets {
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {}} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![fxd_feed_tree_cell [$iterm getInst]]} {
      continue
    }
    # The tree builder's dummy loads, whose outputs drive nothing, need no feed
    set drives 0
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set drives 1
      }
    }
    if {$drives} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    fxd_feed_chain $net $driver_x $driver_y $iterm
  }
}
puts "Clock tree: $::feed_chains feeds longer than 30 um buffered with $::feed_buffers repeaters"
