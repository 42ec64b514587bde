# Clock tree: before the tree is built

set block [ord::get_db_block]

# Build and time the tree with the clock wires' RC fitted to extraction. Most of their length lies on M2 to M4
# near the sinks, and their vias count, so they are about twice as resistive as an M5 wire.
source $::env(FXD_FLOW)/wire_rc.tcl
set_wire_rc -clock -capacitance 1.79196e-01 -resistance 4.14416e-02

# Take the SRAM clock pins off their nets, so that the tree builder makes no separate macro tree for them.
# Each pin is hung on a leaf net of the register tree once the tree is built (cts_post.tcl).
set ::fxd_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "macro clock pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    lappend ::fxd_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
set clocked_macros [lsort -unique [lmap entry $::fxd_macro_clock_pins {lindex $entry 0}]]
if {[llength $clocked_macros] != 10} {
  error "expected ten macros with clock pins, found [llength $clocked_macros]"
}
puts "Clock tree: [llength $::fxd_macro_clock_pins] macro clock pins taken off the tree"

# Leaf buffers under the clock gates. The tree builder clusters the sinks of a net only above 200 sinks, and
# every gated net is smaller, so it would end each gated tree in leaves that span up to 150 um. Here each gated
# net's registers are split into groups of at most 16 within 20 um (half-perimeter), and every group gets a leaf
# buffer at its centre, before the tree is built. The tree builder then takes the leaf buffers as the gate's
# sinks and balances the whole gated tree, leaf buffers included, against the ungated one. Used when
# FXD_GATE_LEAVES is 1; tried in side runs of the clock-tree stage (runs/r07-clock-tree-probes.rst), not yet in
# the flow.
source $::env(FXD_FLOW)/clock_procs.tcl

if {[info exists ::env(FXD_GATE_LEAVES)] && $::env(FXD_GATE_LEAVES) == 1} {
  set dbu [$block getDbUnitsPerMicron]
  set leaf_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set gated_nets 0
  set leaf_buffers 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          error "gated clock [$net getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a register"
        }
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [fxd_split_sinks $sinks [expr {20 * $dbu}] 16]
    if {[llength $groups] < 2} {
      continue
    }
    foreach group $groups {
      set x [expr {round([tcl::mathfunc::double [expr [join [lmap sink $group {lindex $sink 1}] +]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [expr [join [lmap sink $group {lindex $sink 2}] +]]] / [llength $group])}]
      set leaf [fxd_clock_buffer $leaf_master clkbuf_gleaf_$leaf_buffers clknet_gleaf_$leaf_buffers $x $y $net]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      incr leaf_buffers
    }
    incr gated_nets
  }
  global_connect
  puts "Clock tree: $gated_nets gated nets wider than 20 um or 16 registers get $leaf_buffers leaf buffers"
}
