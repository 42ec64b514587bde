# Pin placement by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Return the port names that match a pattern
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  if {![llength $names]} {
    error "no port matches $pattern"
  }
  return $names
}

# Return the bounding box in um of the macros of one master
proc macro_boxes {master_name} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      set scale [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value * $scale}}]
    }
  }
  return $boxes
}

# Ingress: west edge, centred between the descriptor macro and the north edge
set descriptor_top [lindex [lindex [macro_boxes fakeram7_64x256] 0] 3]
set centre [expr {($descriptor_top + $die_height) / 2}]
set span [expr {min(30.0, ($die_height - $descriptor_top) / 2 - 5.0)}]
set_io_pin_constraint -pin_names [ports rx_*] -region left:[expr {$centre - $span}]-[expr {$centre + $span}]

# Record egress and reject events: east edge, above the staging banks
set bank_top 0.0
foreach box [macro_boxes fakeregfile_128x64] {
  set bank_top [expr {max($bank_top, [lindex $box 3])}]
}
set_io_pin_constraint -pin_names [concat [ports rec_*] [ports rej_*]] \
  -region right:[expr {$bank_top + 5.0}]-[expr {$die_height - 5.0}]

# Register port: south edge, centre
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [ports csr_*] -region bottom:[expr {$centre - 20.0}]-[expr {$centre + 20.0}]

# Clocks, resets and scan: north edge, clear of the dictionary macros
set_io_pin_constraint -pin_names [concat [ports clk_*] [ports rst_*] [ports scan_*]] -region top:*
set exclusions {}
foreach box [macro_boxes fakeram_256x128] {
  lappend exclusions -exclude top:[lindex $box 0]-[lindex $box 2]
}
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $exclusions]
puts "Pins: place_pins $::env(PLACE_PINS_ARGS)"
