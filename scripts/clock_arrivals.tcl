# Clock arrival at every register, grouped by the clock gate above it: count, min, mean, max and spread per gate,
# at the slow corner, on a clock-tree database with placement parasitics and the fitted clock-wire RC.
# Run by 'make clock-arrivals PROBE=NAME' in an ORFS session (it reads PROBE_ODB and PROBE_SDC, relative to the
# variant's results folder).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_ODB) $::env(PROBE_SDC)
set ::clock_tree_built 1
source $::env(FXD_FLOW_SDC)
source $::env(FXD_FLOW)/free_scan_enable.tcl
set block [ord::get_db_block]
source $::env(FXD_FLOW)/wire_rc.tcl
set_wire_rc -clock -capacitance 1.79196e-01 -resistance 4.14416e-02
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The clock gate above a register's clock pin, through buffers and inverters, or 'ungated'
proc fxd_gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq {}} {
      return [list ungated $depth]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [list [$inst getName] $depth]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no clock source within 40 levels above [[$iterm getInst] getName]"
}

set groups [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && ![string match DFF* $master]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  if {[get_full_name [lindex [get_property $pin clocks] 0]] ne "clk_core"} {
    continue
  }
  lassign [fxd_gate_of $iterm] gate depth
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no arrival at [$inst getName]/CLK"
  }
  dict lappend groups $gate [list $arrival $depth]
}
set means {}
set spreads {}
set all {}
dict for {gate entries} $groups {
  set arrivals [lmap entry $entries {lindex $entry 0}]
  set depths [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathfunc::double [expr [join $arrivals +]]] / [llength $arrivals]}]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  lappend means $mean
  lappend spreads $spread
  lappend all {*}$arrivals
  puts [format "ARRIVAL %-70s %5d min %6.1f mean %6.1f max %6.1f spread %6.1f depth %d-%d" $gate [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] $spread \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
}
puts [format "ARRIVALS %d registers of clk_core: %.1f to %.1f ps; gate means %.1f to %.1f ps; widest gate %.1f ps" \
  [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [tcl::mathfunc::min {*}$means] \
  [tcl::mathfunc::max {*}$means] [tcl::mathfunc::max {*}$spreads]]
