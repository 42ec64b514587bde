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

# Split clock gates by their registers' placement. One gate of the netlist clocks a whole register bank, whose
# registers the placer spreads over up to 150 um (runs/r09-eco-changed-nets.rst: leaf buffers up to 110 um from
# their registers, and long branch nets above the leaf copies). Here each gate's registers are split into groups
# of at most 16 within 20 um (half-perimeter), as the leaf split does. The first group keeps the gate and every
# other group gets a copy of it, with the same clock, enable and test enable; each gate is placed at its group's
# centre and sized by the group's load. The gates then stand where their registers are, the tree builder takes
# their clock pins as sinks of the register tree, and each gated net is a few um long. The copies compute the
# same gated clock as the gate, so the function is unchanged (the sign-off equivalence proofs read the final
# netlist). A side run may leave the gates as they are with FXD_GATE_CLONES = 0.
set ::fxd_gate_clones [expr {![info exists ::env(FXD_GATE_CLONES)] || $::env(FXD_GATE_CLONES) != 0}]
if {$::fxd_gate_clones} {
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set copies 0
  set moved 0
  set largest 0
  foreach gate $gates {
    set gate_name [$gate getName]
    set master_name [[$gate getMaster] getName]
    if {![regexp {^ICGx[0-9]+_ASAP7_75t_([A-Z]+)$} $master_name -> flavor]} {
      error "clock gate $gate_name is a $master_name, not a plain ICG"
    }
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      error "clock gate $gate_name drives no net"
    }
    set sinks {}
    foreach iterm [$gclk getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        error "gated clock [$gclk getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a register"
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} {
      error "clock gate $gate_name clocks no register"
    }
    if {[$gclk getBTerms] ne {}} {
      error "gated clock [$gclk getName] reaches a port"
    }
    set inputs {}
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "clock gate $gate_name has no net on $pin"
      }
      dict set inputs $pin $net
    }
    set groups [fxd_split_sinks $sinks [expr {20 * $dbu}] 16]
    set largest [tcl::mathfunc::max $largest [llength $groups]]
    set index 0
    foreach group $groups {
      set x [expr {round([tcl::mathfunc::double [expr [join [lmap sink $group {lindex $sink 1}] +]]] / [llength $group])}]
      set y [expr {round([tcl::mathfunc::double [expr [join [lmap sink $group {lindex $sink 2}] +]]] / [llength $group])}]
      # Two drive strengths: up to eight registers, and more
      set size [expr {[llength $group] <= 8 ? 2 : 3}]
      set master [[ord::get_db] findMaster ICGx${size}_ASAP7_75t_$flavor]
      if {$master eq "NULL"} {
        error "no clock gate ICGx${size}_ASAP7_75t_$flavor"
      }
      if {$index == 0} {
        set inst $gate
        $inst swapMaster $master
      } else {
        set inst [odb::dbInst_create $block $master ${gate_name}_split$index]
        if {$inst eq "NULL"} {
          error "cannot create a copy of clock gate $gate_name"
        }
        foreach pin {CLK ENA SE} {
          [$inst findITerm $pin] connect [dict get $inputs $pin]
        }
        set net [odb::dbNet_create $block [$gclk getName]_split$index]
        $net setSigType CLOCK
        [$inst findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      # The gate's origin such that its centre lies on the group's centre
      set box [$inst getBBox]
      $inst setLocation [expr {$x - ([$box xMax] - [$box xMin]) / 2}] [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
      $inst setPlacementStatus PLACED
      incr moved
      incr index
    }
  }
  global_connect
  puts "Clock tree: [llength $gates] clock gates split into [expr {[llength $gates] + $copies}] by their registers\
    ($copies copies, up to $largest for one gate), each placed at its group's centre"
}
