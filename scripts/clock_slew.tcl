# Clock-pin slew at the typical corner, against the specification's 60 ps, on a clock-tree, global-route or
# routed database: the count over the bar, the worst pins with their driver and the driver's distance, and the
# worst slew of each kind of clock pin (register, clock gate, macro). Placement parasitics with the fitted wire RC,
# or a SPEF when PROBE_SPEF is given. A probe to judge a tree before routing; the sign-off run gives the figure.
# Run by 'make clock-slew PROBE=NAME PROBE_ODB=FILE' in an ORFS session (paths relative to the variant's results
# folder), which sets the flow's library and LEF variables.
# Times are in the libraries' unit, ps.

set bar 60.0
set tt_libs {}
foreach lib $::env(SLOW_LIB_FILES) {
  if {[string match *_SS_* [file tail $lib]]} {
    set lib [file join [file dirname $lib] [string map {_SS_ _TT_} [file tail $lib]]]
  }
  if {![file exists $lib]} {
    error "clock_slew: no typical library $lib"
  }
  lappend tt_libs $lib
}
foreach lib $tt_libs {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(PROBE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FXD_FLOW_SDC)
source $::env(FXD_FLOW)/free_scan_enable.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  read_spef $::env(RESULTS_DIR)/$::env(PROBE_SPEF)
  set parasitics "SPEF $::env(PROBE_SPEF)"
} else {
  source $::env(FXD_FLOW)/wire_rc.tcl
  set_wire_rc -clock -capacitance 1.79196e-01 -resistance 4.14416e-02
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set worst [dict create register 0.0 gate 0.0 macro 0.0]
set count [dict create register 0 gate 0 macro 0]
set over 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set kind macro
    set names {clk wclk rclk}
  } elseif {[string match ICG* $master_name]} {
    set kind gate
    set names {CLK}
  } elseif {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]} {
    set kind register
    set names {CLK}
  } else {
    continue
  }
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/$name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    dict incr count $kind
    if {$slew > [dict get $worst $kind]} {
      dict set worst $kind $slew
    }
    if {$slew > $bar} {
      incr over
      set driver "port"
      set distance 0.0
      lassign [$iterm getAvgXY] found x y
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lassign [$other getAvgXY] found dx dy
          set driver [[$other getInst] getName]
          set distance [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]
        }
      }
      lappend rows [list $slew [$inst getName]/$name $driver $distance [llength [[$iterm getNet] getITerms]]]
    }
  }
}
puts "clock_slew: $::env(PROBE_ODB), typical corner, $parasitics"
dict for {kind number} $count {
  puts [format "clock_slew: %-8s %6d pins, worst %.1f ps" $kind $number [dict get $worst $kind]]
}
puts "clock_slew: $over clock pins over $bar ps"
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 19] {
  lassign $row slew pin driver distance fanout
  puts [format "clock_slew: %7.1f ps  %-60s driven by %s, %.1f um away, net of %d pins" $slew $pin $driver $distance $fanout]
}
if {![dict get $count register]} {
  error "clock_slew: no register clock pin read"
}
