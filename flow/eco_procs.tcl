# Procedures shared by the ECO scripts on the routed database (flow/eco.tcl, eco/price_rule.tcl)

# The signal nets of the cells that stand beside any of the given instances: in a row that the instance covers,
# and within the margin (in database units) of its left or right edge. A new or moved cell can take the access
# point of a neighbour's pin, and the detailed router then stops on a net that was not changed (DRT-1231), so
# these nets are routed again too. Clock nets are left as they are, so that the tree keeps its wires.
proc fxd_eco_neighbour_nets {block insts margin} {
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
  set nets [dict create]
  if {[llength $boxes] == 0} {
    return $nets
  }
  # Index the changed cells by row (their lower edge), then test every other placed cell against its rows
  set rows [dict create]
  foreach box $boxes {
    dict lappend rows [lindex $box 1] $box
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $rows $y]} {
      continue
    }
    set near 0
    foreach changed [dict get $rows $y] {
      lassign $changed x0 y0 x1 y1 name
      if {$name ne [$inst getName] && [$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Parasitics extracted from the routed wires, for every corner. extract_parasitics rewrites every wire of the
# database in memory as ordered paths and drops the router's patches and line-end extensions: on r08 the wires'
# opcodes fell from 5,649,165 to 1,055,234 and the DEF's patch rectangles from 183,948 to none. A database written
# after it fails drc (V1.M2.EN.2 and spacing at line ends) and loses wires in the GDS, as the first timing ECO of r08
# did (runs/r08-balanced-tree.rst). So an ECO session extracts only after it has written its database; before
# that it reads the routed base's parasitics from the SPEF that the flow's final report extracted, with the same
# rules, from the same wires.
proc fxd_eco_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# The constraints of an ECO's routed database, with the platform's derating and wire RC and the fitted layer RC
proc fxd_eco_constraints {sdc} {
  read_sdc $sdc
  if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FXD_FLOW)/layer_rc.tcl
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack at each corner, in ps, and the count of failing endpoints
proc fxd_eco_slack {label} {
  set line "ECO $label:"
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    append line [format " %s setup %.1f ps hold %.1f ps;" $corner $setup $hold]
  }
  append line " setup endpoints [sta::endpoint_violation_count max], hold endpoints [sta::endpoint_violation_count min]"
  puts $line
  return $line
}

# Pins over their slew limit and capacitance limit at any corner
proc fxd_eco_drv {label} {
  set line [format "ECO %s: %d slew, %d capacitance violations" $label [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  puts $line
  return $line
}

# The pins over their slew limit at any corner, from the timer's report, which is kept in the given file
proc fxd_eco_slew_pins {file} {
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set pins {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line - name]} {
      lappend pins $name
    } elseif {[string match "*VIOLATED*" $line]} {
      close $stream
      error "ECO: unparsed line in $file: $line"
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# A name as a pattern that matches it alone: the timer's reports print the flat names' brackets bare, and a pattern
# reads them as a set of characters
proc fxd_eco_literal {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The nets of the given pins and ports, each with the pins and ports that it loads among them
proc fxd_eco_pin_nets {names} {
  set nets [dict create]
  foreach name $names {
    set pin [get_pins -quiet [fxd_eco_literal $name]]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] != 1} {
        error "ECO: pin $name is on no net"
      }
      set net [get_full_name $net]
    } else {
      # A port: its net from the database
      set bterm [[ord::get_db_block] findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "ECO: the slew report names $name, which is not one pin or a port on a net"
      }
      set net [[$bterm getNet] getName]
    }
    dict lappend nets $net $name
  }
  return $nets
}

# The strongest cell of the same function and threshold voltage as the given one, with at most 2.5 times its area
# and none of the flow's excluded drive strengths; the given cell where there is none
proc fxd_eco_stronger {ref} {
  if {![regexp {^([A-Za-z0-9]+?)x(\d+)([a-z]*)_ASAP7_75t_([A-Z]+)$} $ref - base drive suffix vt]} {
    return $ref
  }
  set area [get_property [lindex [get_lib_cells */$ref] 0] area]
  set best $ref
  set best_area $area
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
    set name [get_property $cell name]
    if {![regexp "^${base}x\\d+\[a-z\]*_ASAP7_75t_$vt\$" $name] || [string match "*x1p*" $name] \
        || [string match "*xp*" $name]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $best_area && $cell_area <= 2.5 * $area} {
      set best $name
      set best_area $cell_area
    }
  }
  return $best
}

# The given loads (pins, each with its instance's location in database units: {pin x y}) split into groups of at
# most max_group, by halving each group across its wider side at the median load
proc fxd_eco_load_groups {loads max_group} {
  if {[llength $loads] <= $max_group} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fxd_eco_load_groups [lrange $sorted 0 [expr {$half - 1}]] $max_group] \
            [fxd_eco_load_groups [lrange $sorted $half end] $max_group]]
}

# Slew that repair_design leaves, on nets whose routed wires it does not read as over the limit: size each driver
# up, then give every load of a net that is still over buffers of their own, one at the centre of each group of at
# most max_group of them that lie near each other. On r11 the loads left over were the scan enable inputs of 30 clock
# gates on two nets of 69 and 71 loads, spread over the group contexts, which one buffer at their common centre
# would leave on one long net again. On r14, buffering only the 2 loads over the aim of one such net of 63 loads
# (net12678, 56 um wide) left the other 61 on its long wire, and routing every net again took 7 of them and the new
# buffer's input from under the 300 ps aim to up to 323.7 ps at FF in sign-off's extraction: so the whole net is
# split. Returns a line of counts.
proc fxd_eco_slew_fix {block reports buffer max_group} {
  set nets [fxd_eco_pin_nets [fxd_eco_slew_pins $reports/eco_slew_1.rpt]]
  set resized 0
  set undriven 0
  dict for {name loads} $nets {
    set drivers [get_pins -quiet -of_objects [get_nets [fxd_eco_literal $name]] -filter "direction==output"]
    if {[llength $drivers] != 1} {
      incr undriven
      continue
    }
    set inst [get_cells -of_objects $drivers]
    set ref [get_property $inst ref_name]
    set stronger [fxd_eco_stronger $ref]
    if {$stronger ne $ref && [replace_cell $inst $stronger]} {
      puts "ECO slew: [get_full_name $inst] $ref to $stronger"
      incr resized
    }
  }
  set nets [fxd_eco_pin_nets [fxd_eco_slew_pins $reports/eco_slew_2.rpt]]
  set buffered 0
  set buffers 0
  set dbu [$block getDbUnitsPerMicron]
  set ports 0
  set drivers_over 0
  dict for {name pins} $nets {
    set over 0
    foreach pin $pins {
      # A port over the limit keeps its driver, sized up above: the buffers go at cells' pins only
      if {[string first "/" $pin] < 0} {
        incr ports
        continue
      }
      set pin_object [get_pins -quiet [fxd_eco_literal $pin]]
      if {[llength $pin_object] != 1} {
        error "ECO: no pin $pin"
      }
      # The report names the driver's own pin too where its slew is over: only loads go behind the buffer (on r10,
      # a driver's pin put behind one gave its net two drivers and left the buffer's input undriven)
      if {[get_property $pin_object direction] ne "input"} {
        incr drivers_over
        continue
      }
      incr over
    }
    if {$over == 0} {
      continue
    }
    # Every load pin of the net, over the aim or not; ports that the net drives stay on it
    set loads {}
    foreach pin_object [get_pins -quiet -of_objects [get_nets [fxd_eco_literal $name]] -filter "direction==input"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin_object]]
      lappend loads [list $pin_object {*}[$inst getLocation]]
    }
    foreach group [fxd_eco_load_groups $loads $max_group] {
      set xs 0
      set ys 0
      foreach load $group {
        set xs [expr {$xs + [lindex $load 1]}]
        set ys [expr {$ys + [lindex $load 2]}]
      }
      set count [llength $group]
      set x [expr {$xs / double($count) / $dbu}]
      set y [expr {$ys / double($count) / $dbu}]
      set group_pins [lmap load $group {lindex $load 0}]
      if {[llength $group_pins] == 1} {
        insert_buffer -buffer_cell $buffer -load_pins $group_pins -location [list $x $y] -buffer_name eco_slew_buf \
          -net_name eco_slew_net
      } else {
        insert_buffer -buffer_cell $buffer -net [get_nets [fxd_eco_literal $name]] -load_pins $group_pins \
          -location [list $x $y] -buffer_name eco_slew_buf -net_name eco_slew_net
      }
      puts "ECO slew: $name ($over of its [llength $loads] loads over the limit): a buffer for $count of them at\
        [format {%.1f %.1f} $x $y] um"
      incr buffers
    }
    incr buffered
  }
  set left [llength [fxd_eco_slew_pins $reports/eco_slew_3.rpt]]
  return "[dict size $nets] nets still over after $resized drivers sized up ($undriven without one driver), $buffered given $buffers buffers ($ports ports and $drivers_over driver pins left to their sized drivers); $left pins over the slew limit after"
}

# Every signal net with loads has exactly one driver: an instance's output or an input port. Returns the names of
# the nets that break this, each with its count of drivers.
proc fxd_eco_driver_faults {block} {
  set faults {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      set type [$iterm getIoType]
      if {$type eq "OUTPUT"} {
        incr drivers
      } elseif {$type eq "INOUT"} {
        incr drivers
        incr loads
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers > 1 || ($drivers == 0 && $loads > 0)} {
      lappend faults "[$net getName] ($drivers drivers)"
    }
  }
  return $faults
}

# The drivers of the nets that have a pin over the slew aim (ps) on the routed database, each with the SLVT flavour
# of its own cell, whose footprint and pins are the same, so that its wires stay as they are routed. On r19's timing
# ECO one OAI22x1_ASAP7_75t_R drove the 18.3 fF wire to a buffer that the electrical repair had put at its loads,
# 30 um away, and routing with the other wires kept took that buffer's input to 323.1 ps at SS in sign-off's
# extraction, where the limit is 320. Sequential cells, whose clock-to-output and hold would change, drivers of
# clock nets, cells already SLVT and nets without one driver are not swapped, and are returned apart. The timer's
# slew limit is set to the aim. Returns {swaps left}, with swaps a dict of database instance name to master name.
proc fxd_eco_vt_swaps {file aim} {
  set_max_transition $aim [current_design]
  set swaps [dict create]
  set left {}
  dict for {net_name names} [fxd_eco_pin_nets [fxd_eco_slew_pins $file]] {
    set net [[ord::get_db_block] findNet $net_name]
    set drivers [get_pins -quiet -of_objects [get_nets [fxd_eco_literal $net_name]] -filter "direction==output"]
    if {$net eq "NULL" || [llength $drivers] != 1} {
      lappend left "$net_name (not one driver)"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    set ref [[$inst getMaster] getName]
    if {[$net getSigType] eq "CLOCK" || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $ref]
        || ![regexp {^(.+_ASAP7_75t_)(R|L)$} $ref - stem]
        || [[ord::get_db] findMaster ${stem}SL] eq "NULL"} {
      lappend left "[$inst getName] ($ref on $net_name)"
      continue
    }
    dict set swaps [$inst getName] ${stem}SL
  }
  return [list $swaps $left]
}
