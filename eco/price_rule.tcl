# Price rule ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base $::env(FXD_ECO_BASE)
set netlist $::env(FXD_ECO_NETLIST)
set out [expr {[info exists ::env(FXD_ECO_OUT)] ? $::env(FXD_ECO_OUT) : $::env(RESULTS_DIR)}]
set route [expr {[info exists ::env(FXD_ECO_ROUTE)] && $::env(FXD_ECO_ROUTE)}]
set root [file dirname $::env(FXD_FLOW)]
file mkdir $out

read_db $base
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
puts "ECO: read $base, [llength [$block getInsts]] instances"

# Field offsets of a packed struct in the package, LSB first
proc fxd_struct_fields {file type} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp "typedef struct packed \\{(\[^\}\]*)\\} $type;" $text -> body]} {
    error "ECO: no struct $type in $file"
  }
  set fields {}
  foreach line [lreverse [split $body "\n"]] {
    if {[regexp {logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;} $line -> high low name]} {
      lappend fields $name [expr {$high eq "" ? 1 : $high - $low + 1}]
    }
  }
  set offset 0
  set result [dict create]
  foreach {name width} $fields {
    dict set result $name [list $offset $width]
    incr offset $width
  }
  dict set result _width $offset
  return $result
}

set package $root/rtl/fxd_pkg.sv
set beat [fxd_struct_fields $package beat_ctl_t]
set entry [fxd_struct_fields $package dict_entry_t]
if {[lindex [dict get $beat valid] 0] != [dict get $beat _width] - 1} {
  error "ECO: valid is not the top bit of beat_ctl_t"
}
set first_bit [lindex [dict get $beat first] 0]
set last_bit [lindex [dict get $beat last] 0]
set spare_bit [lindex [dict get $entry spare] 0]
set index_bit [lindex [dict get $entry index] 0]
set group_bit [lindex [dict get $entry group] 0]
if {[lindex [dict get $entry group] 1] != 6} {
  error "ECO: group of dict_entry_t is not six bits wide"
}
set entry_width [dict get $entry _width]
puts "ECO: beat_ctl_t first at bit $first_bit, last at bit $last_bit; dict_entry_t spare at bit $spare_bit, index at bit\
  $index_bit, $entry_width bits a way"

# Registers by their RTL name: the instance name up to the $_ suffix that synthesis appends
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_\w+_$} $name -> register]} {
    dict lappend registers $register $inst
  }
}

proc fxd_register {name} {
  set found [expr {[dict exists $::registers $name] ? [dict get $::registers $name] : {}}]
  if {[llength $found] != 1} {
    error "ECO: register $name found [llength $found] times"
  }
  set inst [lindex $found 0]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "ECO: register $name is a [[$inst getMaster] getName], not a scan flop"
  }
  return $inst
}

proc fxd_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc fxd_driver {net} {
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1} {
    error "ECO: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# The pin that drives a net, looked for back through buffers
proc fxd_source {net} {
  while 1 {
    set driver [fxd_driver $net]
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [fxd_pin_net $inst A]
  }
}

proc fxd_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A register's inverted value, at its QN pin
proc fxd_register_qn {name} {
  set inst [fxd_register $name]
  set net [fxd_pin_net $inst QN]
  if {[[fxd_driver $net] getInst] ne $inst} {
    error "ECO: QN net [$net getName] of $name has another driver"
  }
  return $net
}

# Take the fillers out, so that the new cells find room
remove_fillers

# Record each cell and each signal net's pins, to find what changed
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
}
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

if {$route} {
  global_route -start_incremental
}

# Find the control pipe's valid, first and last bits in L1 and L2. Every register is taken at its QN pin, which
# the rule's wrapper reads inverted.
set inputs [dict create]
dict set inputs l1_valid_n [fxd_register_qn "u_control_pipe.g_stage\[1\].valid_q"]
dict set inputs l1_first_n [fxd_register_qn "u_control_pipe.g_stage\[1\].control_q\[$first_bit\]"]
dict set inputs l2_valid_n [fxd_register_qn "u_control_pipe.g_stage\[2\].valid_q"]
dict set inputs l2_first_n [fxd_register_qn "u_control_pipe.g_stage\[2\].control_q\[$first_bit\]"]
dict set inputs l2_last_n [fxd_register_qn "u_control_pipe.g_stage\[2\].control_q\[$last_bit\]"]

# The net that a dictionary's read-data pin drives, which must be its own
proc fxd_macro_output {macro lane bit} {
  set pin [$macro findITerm "rd_out\[$bit\]"]
  set net [$pin getNet]
  if {$net eq "NULL" || [fxd_driver $net] ne $pin} {
    error "ECO: rd_out\[$bit\] of lane $lane drives no net of its own"
  }
  return $net
}

# Find each lane's L1 registers, dictionary outputs and entry group
set lanes 0
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_dictionary\.u_macro$} [$inst getName] -> lane]} {
    dict set macros $lane $inst
    incr lanes
  }
}
if {$lanes != 4} {
  error "ECO: found $lanes dictionary macros, expected 4"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set prefix "g_lane\[$lane\].u_lane"
  set macro [dict get $macros $lane]
  dict set inputs "lane_valid_n\[$lane\]" [fxd_register_qn $prefix.valid_l1]
  dict set inputs "lane_length_one_n\[$lane\]" [fxd_register_qn $prefix.length_one_l1]
  for {set bit 0} {$bit < 17} {incr bit} {
    dict set inputs "lane_tag_n\[[expr {17 * $lane + $bit}]\]" [fxd_register_qn "$prefix.tag_l1\[$bit\]"]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    dict set inputs "lane_first_byte_n\[[expr {8 * $lane + $bit}]\]" [fxd_register_qn "$prefix.value_l1\[$bit\]"]
  }
  # Take each way's group and spare bits at the macro pins
  for {set way 0} {$way < 2} {incr way} {
    for {set bit 0} {$bit < 6} {incr bit} {
      dict set inputs "lane_way_group\[[expr {12 * $lane + 6 * $way + $bit}]\]" \
        [fxd_macro_output $macro $lane [expr {$entry_width * $way + $group_bit + $bit}]]
    }
    dict set inputs "lane_way_spare\[[expr {2 * $lane + $way}]\]" \
      [fxd_macro_output $macro $lane [expr {$entry_width * $way + $spare_bit}]]
  }

  # Find the way hits at the AND-OR gate that selects an index bit. Each way's index bit comes from its macro pin,
  # and the other inputs of its term make up that way's hit. The next index bit must give the same hits.
  set hits {}
  foreach bit {0 1} {
    set gate [[fxd_driver [fxd_pin_net [fxd_register "$prefix.index_l2\[$bit\]"] D]] getInst]
    if {![regexp {^AO\d+x} [[$gate getMaster] getName]]} {
      error "ECO: index_l2\[$bit\] of lane $lane is driven by a [[$gate getMaster] getName], not an AND-OR gate"
    }
    set terms [dict create]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend terms [string index [[$iterm getMTerm] getName] 0] $iterm
      }
    }
    set found {}
    for {set way 0} {$way < 2} {incr way} {
      set data [$macro findITerm "rd_out\[[expr {$entry_width * $way + $index_bit + $bit}]\]"]
      set matches {}
      dict for {letter iterms} $terms {
        foreach iterm $iterms {
          if {[fxd_source [$iterm getNet]] eq $data} {
            lappend matches [lmap other $iterms {expr {$other eq $iterm ? [continue] : [$other getNet]}}]
          }
        }
      }
      if {[llength $matches] != 1 || [llength [lindex $matches 0]] == 0} {
        error "ECO: way $way of lane $lane found [llength $matches] times at [$gate getName]"
      }
      lappend found [lindex $matches 0]
    }
    lappend hits $found
  }
  lassign $hits hits_first hits_second
  foreach first $hits_first second $hits_second {
    set sources_first [lsort [lmap net $first {[fxd_source $net] getId}]]
    set sources_second [lsort [lmap net $second {[fxd_source $net] getId}]]
    if {$sources_first ne $sources_second} {
      error "ECO: the index bits of lane $lane disagree on a way hit"
    }
  }
  for {set way 0} {$way < 2} {incr way} {
    dict set inputs "lane_way_hit\[[expr {2 * $lane + $way}]\]" [lindex $hits_first $way]
  }
}

# Find the G2 reason register's inputs. Its two top bits are constant, so synthesis removed them.
set reason_flops {}
for {set bit 0} {$bit < 6} {incr bit} {
  set name "u_decision.u_required.reason_g2\[$bit\]"
  if {$bit >= 4} {
    if {[dict exists $registers $name]} {
      error "ECO: $name exists, but the rule takes the reason's top bits as zero"
    }
    continue
  }
  set flop [fxd_register $name]
  lappend reason_flops $flop
  dict set inputs "reason_next\[$bit\]" [fxd_pin_net $flop D]
}

# Print what was found
dict for {port nets} $inputs {
  set names [lmap net $nets {$net getName}]
  set drivers [lmap net $nets {string cat [[[fxd_driver $net] getInst] getName] / [[[fxd_driver $net] getMTerm] getName]}]
  puts "ECO: input $port: [join $names { & }] from [join $drivers { & }]"
}

# Read the synthesized rule
set channel [open $netlist]
set text [read $channel]
close $channel
set ports [dict create]
foreach {-> direction name} [regexp -all -inline {\n\s*(input|output)\s+\\?(\S+)\s*;} $text] {
  dict set ports $name $direction
}
set aliases [dict create]
foreach {-> left right} [regexp -all -inline {\n\s*assign\s+\\?(\S+)\s*=\s*\\?(\S+)\s*;} $text] {
  dict set aliases $left $right
}
set cells {}
foreach {-> master name body} [regexp -all -inline {\n\s+(\w+)\s+\\?(\S+)\s+\(([^;]*)\);} $text] {
  set connections {}
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\\?([^\s()]+)\s*\)} $body] {
    lappend connections $pin [expr {[dict exists $aliases $net] ? [dict get $aliases $net] : $net}]
  }
  lappend cells [list $master $name $connections]
}
puts "ECO: $netlist holds [llength $cells] cells and [dict size $ports] ports"
dict for {port direction} $ports {
  if {$direction eq "input" && $port ni {clk core_reset} && ![dict exists $inputs $port]} {
    error "ECO: input $port of the rule has no net in the database"
  }
}
dict for {port nets} $inputs {
  if {![dict exists $ports $port]} {
    error "ECO: the rule has no input $port"
  }
}

set new_insts {}
# Buffer every tap of the rule on an existing net. On r14 the rule's one load on the QN net of
# g_lane[0].u_lane.tag_l1[8], an SDFHx1 with a 55 um scan link, took the net's slew from 274.3 ps in sign-off's
# extraction of the base to 376.6 ps at SS after routing every net again, where the placement estimate had read
# 226.9 ps; so r16 buffered the taps on nets over 200 ps. On r16 the rule's AND gate of lane 2's way hit then loaded
# the way-hit net net8360 (33 loads, driven by place8385, 168.8 ps) without a buffer, and routing took the net from
# 39.5 to 51.4 fF and the path through it from +42.8 ps in the base to -19.0 ps at SS; and the unbuffered taps on the
# QN nets of g_lane[0] and g_lane[1]'s valid_l1 rose to 350 ps. The placement estimate does not foresee what the
# rule's wires add to a net, so every net that the rule reads, each factor of a way hit included, gets the rule's own
# buffer at its driver: the net gains one input beside its driver in place of the rule's loads, and the buffer drives
# the rule's wires, which the repair below sizes. The reason register's inputs are left as they are: the rule takes
# over their one load, the register's D pin, so a buffer there would only add its delay to the rule's own path.
# Each tapped net's slew and setup slack in sign-off's extraction of the base (FXD_ECO_SPEF_DIR, the parasitics
# folder of a sign-off run on it, at both corners) are printed; without it (make eco-function alone) they are not.
read_sdc [file rootname $base].sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set taps [dict create]
set timed [expr {[info exists ::env(FXD_ECO_SPEF_DIR)] && $::env(FXD_ECO_SPEF_DIR) ne ""}]
# Sign-off's extraction of the base at both corners, for the nets that it names
proc fxd_read_signoff_spef {} {
  foreach {corner file} {slow SS.spef fast FF.spef} {
    set spef $::env(FXD_ECO_SPEF_DIR)/$file
    if {![file exists $spef]} {
      error "ECO: no sign-off extraction $spef"
    }
    read_spef -corner $corner $spef
  }
}
if {$timed} {
  fxd_read_signoff_spef
} else {
  puts "ECO: no sign-off extraction of the base given (FXD_ECO_SPEF_DIR): the taps' slew and slack are not printed"
}
# The smallest buffer: the repair sizes it for the rule's wires
set tap_master [$db findMaster BUFx2_ASAP7_75t_R]
# The buffered copy of each net, so that a net that two inputs read gets one buffer
set tap_outputs [dict create]
set tapped 0
foreach port [lsort [dict keys $inputs]] {
  if {[string match reason_next* $port]} {
    continue
  }
  set buffered {}
  foreach net [dict get $inputs $port] {
    incr tapped
    if {[dict exists $tap_outputs [$net getName]]} {
      lappend buffered [dict get $tap_outputs [$net getName]]
      continue
    }
    set timing ""
    if {$timed} {
      # The database's names carry the escapes that the timer's patterns want
      set sta_net [get_nets -quiet [$net getName]]
      if {[llength $sta_net] != 1} {
        error "ECO: the timer finds [llength $sta_net] nets named [$net getName]"
      }
      set worst 0.0
      foreach pin [get_pins -of_objects $sta_net] {
        foreach key {slew_max_rise slew_max_fall} {
          set worst [expr {max($worst, [get_property $pin $key])}]
        }
      }
      set sta_driver [get_pins -of_objects $sta_net -filter "direction==output"]
      if {[llength $sta_driver] != 1} {
        error "ECO: the timer finds [llength $sta_driver] drivers of [$net getName]"
      }
      set slack [get_property $sta_driver slack_max]
      if {![string is double -strict $slack]} {
        error "ECO: no setup slack at the driver of [$net getName]: '$slack'"
      }
      set timing [format ", slew %.1f ps and setup slack %.1f ps in the base" $worst $slack]
    }
    set driver [fxd_driver $net]
    set index [dict size $taps]
    set buffer [odb::dbInst_create $block $tap_master eco_price_tap_$index]
    set output [odb::dbNet_create $block eco_price_net_tap_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lappend new_insts $buffer
    dict set taps $buffer [lrange [[$driver getInst] getLocation] 0 1]
    dict set tap_outputs [$net getName] $output
    lappend buffered $output
    puts "ECO: tap of $port on [$net getName]$timing, behind buffer [$buffer getName] at its driver\
      [[$driver getInst] getName]"
  }
  dict set inputs $port $buffered
}
puts "ECO: $tapped taps on [dict size $taps] nets, each net behind one buffer"

# AND together the factors of a way hit that the base spreads over several gate inputs
set and_masters {2 AND2x2_ASAP7_75t_L 3 AND3x1_ASAP7_75t_L}
dict for {port nets} $inputs {
  if {[llength $nets] == 1} {
    dict set inputs $port [lindex $nets 0]
    continue
  }
  if {![dict exists $and_masters [llength $nets]]} {
    error "ECO: way hit $port has [llength $nets] factors"
  }
  set master [$db findMaster [dict get $and_masters [llength $nets]]]
  regexp {\[(\d+)\]} $port -> index
  set gate [odb::dbInst_create $block $master eco_price_hit_$index]
  set net [odb::dbNet_create $block eco_price_net_hit_$index]
  foreach factor $nets pin [lrange {A B C} 0 [llength $nets]-1] {
    [$gate findITerm $pin] connect $factor
  }
  [$gate findITerm Y] connect $net
  lappend new_insts $gate
  dict set inputs $port $net
  puts "ECO: way hit $port is the AND of [join [lmap net $nets {$net getName}] { and }]"
}

# Create the rule's cells; its flops become scan flops under the rule's RTL name in u_decision
set nets [dict create]
proc fxd_net {name} {
  if {[dict exists $::inputs $name]} {
    return [dict get $::inputs $name]
  }
  if {![dict exists $::nets $name]} {
    set clean [string map {[ _ ] {} . _} [string trim $name _]]
    dict set ::nets $name [odb::dbNet_create $::block eco_price_net_$clean]
  }
  return [dict get $::nets $name]
}

set flops {}
foreach cell $cells {
  lassign $cell master_name name connections
  set is_flop [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]
  if {$is_flop} {
    set master_name SDFHx${drive}_ASAP7_75t_$flavour
    # Brackets escaped as the flow's own register names have them in the database (g_lane\[2\].u_lane...): with
    # bare brackets the SPEF that extraction writes names the flop as the reader never finds it, and the flow's
    # report and views of r14's ECO revision read 8 nets of the lane flops without parasitics (STA-1650)
    set inst_name u_decision.[string map {[ {\[} ] {\]}} $name]
  } else {
    set inst_name eco_price_[string trim $name _]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lappend new_insts $inst
  if {$is_flop} {
    lappend flops $inst
  }
  foreach {pin net_name} $connections {
    if {$net_name in {clk core_reset}} {
      dict lappend deferred $net_name [$inst findITerm $pin]
    } else {
      [$inst findITerm $pin] connect [fxd_net $net_name]
    }
  }
}

# Feed the reason register from the patched reason, where a bit that the rule leaves alone keeps its own net
set reason_outputs 0
foreach register $reason_flops bit {0 1 2 3} {
  set name "reason_patched\[$bit\]"
  set source [expr {[dict exists $aliases $name] ? [dict get $aliases $name] : $name}]
  if {[dict exists $inputs $source]} {
    continue
  }
  set pin [$register findITerm D]
  $pin disconnect
  $pin connect [fxd_net $source]
  incr reason_outputs
}
puts "ECO: [llength $new_insts] cells created, [llength $flops] of them flops, and $reason_outputs reason bits rerouted"
global_connect

# Place each new cell where its connections pull it: an existing driver, an existing load, or another new cell.
# Clock, reset and scan pins are left out, since they are joined to a nearby net afterwards.
set fixed_pull [dict create]
set links [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {$other_inst in $new_insts} {
        dict lappend links $inst $other_inst
      } elseif {[$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal]} {
        dict lappend fixed_pull $inst [lrange [$other getAvgXY] 1 2]
      }
    }
  }
}
set start [lmap axis {0 1} {
  set sum 0
  set count 0
  dict for {inst points} $fixed_pull {
    foreach point $points {
      set sum [expr {$sum + [lindex $point $axis]}]
      incr count
    }
  }
  expr {$sum / $count}
}]
set positions [dict create]
foreach inst $new_insts {
  dict set positions $inst $start
}

# Move each cell to the mean of its pulls until the places settle. The cells in fixed (a cell and its place) keep
# their places.
proc fxd_settle {fixed} {
  dict for {inst location} $fixed {
    dict set ::positions $inst $location
  }
  for {set round 0} {$round < 50} {incr round} {
    foreach inst $::new_insts {
      if {[dict exists $fixed $inst]} {
        continue
      }
      set points [expr {[dict exists $::fixed_pull $inst] ? [dict get $::fixed_pull $inst] : {}}]
      if {[dict exists $::links $inst]} {
        foreach other [dict get $::links $inst] {
          lappend points [dict get $::positions $other]
        }
      }
      if {![llength $points]} {
        continue
      }
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set ::positions $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
  }
  foreach inst $::new_insts {
    lassign [dict get $::positions $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
}

# A tap buffer stands at its net's driver, whatever its loads pull
fxd_settle $taps

# Join the verdict's reset to the nearest net of the core reset tree that has the synchronizer's QN polarity
set reset_root [fxd_register_qn u_resets.u_core_reset.rst_n]
set tree [list [list $reset_root 0]]
set candidates {}
for {set index 0} {$index < [llength $tree]} {incr index} {
  lassign [lindex $tree $index] net parity
  set logic_loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master_name]} {
      set output [fxd_pin_net $inst Y]
      lappend tree [list $output [expr {$parity ^ [string match INV* $master_name]}]]
    } elseif {[[$iterm getMTerm] getName] ne "SI"} {
      incr logic_loads
    }
  }
  if {$parity == 0 && $logic_loads} {
    lappend candidates $net
  }
}
foreach iterm [dict get $deferred core_reset] {
  lassign [fxd_center [$iterm getInst]] x y
  set best {}
  foreach net $candidates {
    lassign [lrange [[fxd_driver $net] getAvgXY] 1 2] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "ECO: core reset of %s from %s, driven by %s %.1f um away" [[$iterm getInst] getName] [$best getName] \
    [[[fxd_driver $best] getInst] getName] [expr {$best_distance / double($dbu)}]]
}

# Find the leaf nets of the ungated clk_core tree: nets below the port through buffers and inverters only that
# clock scan flops
set clock_port [$block findBTerm clk_core]
set tree [list [$clock_port getNet]]
set leaves {}
for {set index 0} {$index < [llength $tree]} {incr index} {
  set net [lindex $tree $index]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      # Dummy loads of the tree builder drive nothing
      if {[[$inst findITerm Y] getNet] ne "NULL"} {
        lappend tree [fxd_pin_net $inst Y]
      }
    } elseif {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $inst
    }
  }
  if {[llength $sinks] && $index > 0 && [regexp {^BUF} [[[[fxd_driver $net] getInst] getMaster] getName]]} {
    lappend leaves [list $net $sinks]
  }
}
puts "ECO: [llength $leaves] leaf nets on the ungated clk_core tree"

# The scan chain and position of a flop, counted from its scan input port
proc fxd_chain_position {flop} {
  set position 0
  while 1 {
    incr position
    set net [fxd_pin_net $flop SI]
    while 1 {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list [$bterm getName] $position]
        }
      }
      set driver [fxd_driver $net]
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        break
      }
      set net [fxd_pin_net $inst A]
    }
    set flop $inst
  }
}

# Join each new flop to the leaf net that it adds the least wire to, and insert it into a chain between two flops of
# that leaf whose link is direct, the pair nearest to it. On r16 the leaf was chosen by the nearest sink that had
# such a link, and g_lane[3].limit_l2 joined a leaf whose nearest linked sink was 31.8 um away: its clock pin's slew
# was 97.1 ps at TT, where the limit is 60 ps. The wire that a flop adds to a leaf is taken as its distance to the
# nearest pin of the leaf net, its driver or any sink; the scan links may be longer, since they are not clocks.
set leaf_reach [expr {([info exists ::env(FXD_ECO_LEAF_REACH)] ? $::env(FXD_ECO_LEAF_REACH) : 3.0) * $dbu}]
set moved_flops [dict create]
set used {}
foreach flop $flops {
  lassign [fxd_center $flop] x y
  set reaches {}
  foreach leaf $leaves {
    lassign $leaf net sinks
    set near [lrange [[fxd_driver $net] getAvgXY] 1 2]
    set reach [expr {abs([lindex $near 0] - $x) + abs([lindex $near 1] - $y)}]
    foreach sink $sinks {
      lassign [fxd_center $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $reach} {
        set reach $distance
        set near [list $sink_x $sink_y]
      }
    }
    lappend reaches [list $reach $leaf $near]
  }
  set best {}
  foreach entry [lsort -real -index 0 $reaches] {
    lassign $entry reach leaf near
    lassign $leaf net sinks
    foreach sink $sinks {
      if {$sink in $flops} {
        continue
      }
      set link [fxd_pin_net $sink SI]
      if {[llength [$link getBTerms]]} {
        continue
      }
      set previous [[fxd_driver $link] getInst]
      if {$previous in $used || $sink in $used || $previous in $flops
          || ![string match SDFH* [[$previous getMaster] getName]] || [fxd_pin_net $previous CLK] ne $net} {
        continue
      }
      lassign [fxd_center $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best [list $net $previous $sink $link]
        set best_distance $distance
        set best_reach $reach
        set best_near $near
      }
    }
    if {$best ne {}} {
      break
    }
  }
  if {$best eq {}} {
    error "ECO: no chain link on a leaf net for [$flop getName]"
  }
  lassign $best leaf previous next link
  lappend used $previous $next
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect [fxd_pin_net $next SE]
  [$flop findITerm SI] connect $link
  set scan_input [$next findITerm SI]
  $scan_input disconnect
  $scan_input connect [fxd_pin_net $flop QN]
  puts [format "ECO: %s on leaf %s, %.1f um from its nearest pin, in its chain between %s and %s (%.1f um away)" \
    [$flop getName] [$leaf getName] [expr {$best_reach / double($dbu)}] [$previous getName] [$next getName] \
    [expr {$best_distance / double($dbu)}]]
  if {$best_reach > $leaf_reach} {
    dict set moved_flops $flop $best_near
  }
}
# A flop further than FXD_ECO_LEAF_REACH (um, default 3) from its leaf moves to the leaf's nearest pin, and the rule's
# other cells settle again around it: its data wires grow instead of the clock's, and the repair below buffers them.
# On r16's placement every new flop but the verdict's stood 15 to 32 um from the nearest pin of any leaf of the
# ungated tree.
if {[dict size $moved_flops]} {
  fxd_settle [dict merge $taps $moved_flops]
  puts "ECO: [dict size $moved_flops] flops moved to their leaf, the rule's other cells settled again"
}
foreach flop $flops {
  lassign [fxd_chain_position $flop] chain position
  puts "ECO: [$flop getName] at position $position of the chain from $chain"
}

# Size and buffer the rule's own nets for their placed length. On r16 the rule's gates stood as synthesis had mapped
# them for a netlist without wires, and 14 of the 30 pins over the slew limit that the ECO revision's timing listed
# at SS were on the rule's own nets (eco_price_139/B at 376.1 ps), which run from the four dictionaries' pin edges
# to the required-tag checker. repair_design reads them on placement estimates with the fitted wire RC, at a slew
# limit of FXD_ECO_NET_SLEW (ps, default 220, under the specification's 320 ps by more than the 150 ps that routing
# added to the r14 tap over its placement estimate) and a wire length of at most FXD_ECO_NET_LENGTH (um, default 80).
# Every existing net is marked dont_touch for the repair, so that it buffers only the rule's nets and sizes only
# drivers of them, which are the rule's own cells; the count of changed existing cells below checks that.
source $::env(FXD_FLOW)/wire_rc.tcl
estimate_parasitics -placement
set net_slew [expr {[info exists ::env(FXD_ECO_NET_SLEW)] ? $::env(FXD_ECO_NET_SLEW) : 220.0}]
set net_length [expr {[info exists ::env(FXD_ECO_NET_LENGTH)] ? $::env(FXD_ECO_NET_LENGTH) : 80.0}]
set held {}
set rule_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[dict exists $pins_before [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  } else {
    incr rule_nets
  }
}
set masters_before [dict create]
foreach inst $new_insts {
  dict set masters_before $inst [[$inst getMaster] getName]
}
set_max_transition $net_slew [current_design]
repair_design -max_wire_length $net_length -verbose
foreach net $held {
  $net setDoNotTouch 0
}
set resized 0
foreach inst $new_insts {
  if {[[$inst getMaster] getName] ne [dict get $masters_before $inst]} {
    incr resized
  }
}
# The cells that the repair added get the rule's prefix, and their nets too
set repair_index 0
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]] && $inst ni $new_insts} {
    set net [fxd_pin_net $inst Y]
    $inst rename eco_price_repair_$repair_index
    $net rename eco_price_net_repair_$repair_index
    lappend new_insts $inst
    dict set positions $inst [lrange [$inst getLocation] 0 1]
    incr repair_index
  }
}
global_connect
puts "ECO: the rule's $rule_nets nets repaired at $net_slew ps and $net_length um: $resized of its cells sized,\
  $repair_index buffers added"

# Size up the rule's cells on its own paths that are short of FXD_ECO_SETUP_MARGIN (ps, default 80). On r17 the path
# from lane 2's dictionary through its way hit, the tap buffer and four of the rule's gates to g_lane[2].priced_l2 read
# +68.7 ps on placement estimates and -88.0 ps at SS as routed: the gates kept the drive strengths that synthesis gave
# them for a netlist without wires, the flop had moved 23.6 um to its clock leaf, and the estimates read the base's part
# of the path (the dictionary's read data to the way hit) 80 ps faster than sign-off's extraction, and the clock to the
# dictionary 134 ps earlier and to the flop 128 ps earlier. With sign-off's extraction given, the base's nets are timed
# on it again here, and only the rule's own nets, which it does not name, keep their placement estimates: on r16's base
# that read the same path at +130.1 ps where the estimates alone read +218.1 ps. Only the rule's own cells are sized,
# each to the strongest of its kind within 2.5 times its area (flow/eco_procs.tcl).
source $::env(FXD_FLOW)/eco_procs.tcl
if {$timed} {
  fxd_read_signoff_spef
  puts "ECO: the base's nets timed on sign-off's extraction, the rule's own nets on placement estimates"
}
set parasitics [expr {$timed ? "sign-off's extraction and placement estimates" : "placement estimates"}]
set setup_margin [expr {[info exists ::env(FXD_ECO_SETUP_MARGIN)] ? $::env(FXD_ECO_SETUP_MARGIN) : 80.0}]
set rule_names [dict create]
foreach inst $new_insts {
  dict set rule_names [$inst getName] 1
}
set endpoints {}
foreach flop [concat $flops $reason_flops] {
  lappend endpoints [get_pins -of_objects [get_cells [$flop getName]] -filter "lib_pin_name==D"]
}
set sized 0
for {set round 1} {$round <= 3} {incr round} {
  set changed_round 0
  foreach path_end [find_timing_paths -to $endpoints -path_delay max -group_path_count [llength $endpoints] \
                      -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$slack >= $setup_margin} {
      continue
    }
    foreach point [get_property $path_end points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst eq "" || ![dict exists $rule_names [get_full_name $inst]]} {
        continue
      }
      set ref [get_property $inst ref_name]
      set stronger [fxd_eco_stronger $ref]
      if {$stronger ne $ref && [replace_cell $inst $stronger]} {
        incr changed_round
      }
    }
  }
  incr sized $changed_round
  set worst [sta::worst_slack -max]
  puts [format "ECO: timing round %d: %d of the rule's cells sized up, worst setup %.1f ps on %s" \
    $round $changed_round $worst $parasitics]
  if {$changed_round == 0} {
    break
  }
}
foreach path_end [find_timing_paths -to $endpoints -path_delay max -group_path_count [llength $endpoints] \
                    -endpoint_path_count 1] {
  puts [format "ECO: %s at %.1f ps on %s" [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack] $parasitics]
}
puts "ECO: $sized of the rule's cells sized up on its paths short of $setup_margin ps"

# Check that every pin of the new cells is connected
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} {
      error "ECO: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Legalize with every existing cell locked
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set largest 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lassign [dict get $positions $inst] target_x target_y
  set largest [expr {max($largest, abs($x - $target_x) + abs($y - $target_y))}]
}
puts [format "ECO: new cells legalized, at most %.1f um from where their connections pull them" \
  [expr {$largest / double($dbu)}]]

# Count the existing cells that moved or changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name]
      && [dict get $insts_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr changed
  }
}
if {$changed > 200} {
  error "ECO: $changed existing cells moved or resized, more than 200"
}
puts "ECO: $changed existing cells moved or resized"

# Nets to route again: new nets and nets whose pins changed
set reroute {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend reroute $net
  }
}
# The nets of the cells beside the new ones, which may have lost a pin's access point (flow/eco_procs.tcl)
set rerouted [dict create]
foreach net $reroute {
  dict set rerouted [$net getName] 1
}
set neighbours [fxd_eco_neighbour_nets $block $new_insts \
  [expr {2 * [[[lindex [$block getRows] 0] getSite] getWidth]}]]
set added 0
dict for {name net} $neighbours {
  if {![dict exists $rerouted $name]} {
    lappend reroute $net
    incr added
  }
}
puts "ECO: $added nets of the cells beside the new ones routed again too"
set channel [open $out/price_rule_reroute.txt w]
foreach net $reroute {
  puts $channel [$net getName]
}
close $channel
puts "ECO: [llength $reroute] nets to route again, listed in $out/price_rule_reroute.txt"

# No net may have two drivers or none (fxd_eco_driver_faults in flow/eco_procs.tcl)
set faults [fxd_eco_driver_faults $block]
puts "ECO: [llength $faults] nets with two drivers or none"
if {[llength $faults] > 0} {
  error "ECO: nets with two drivers or none: [lrange $faults 0 19]"
}

write_verilog $out/price_rule_placed.v
write_db $out/price_rule_placed.odb
puts "ECO: wrote $out/price_rule_placed.odb"

# Stop before routing unless it is asked for
if {!$route} {
  puts "ECO: stopped before routing"
  exit
}

# Route the changed nets globally, as the timing ECO stage does (flow/eco.tcl): strip their wires and end the
# incremental global route. flow/eco_route.py then routes them with every other net's wire held as it is, and
# flow/eco_finish.tcl puts the fillers back and writes the fill-stage database.
foreach net $reroute {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_price_rule.rpt
set kept 0
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr kept
  } elseif {[llength [$net getGuides]] > 0} {
    incr to_route
  }
}
set summary "ECO: $to_route nets to route, $kept routed nets kept"
puts $summary
set report [open $::env(REPORTS_DIR)/price_rule.rpt w]
puts $report "Price rule ECO on $base"
puts $report $summary
close $report
if {$to_route > [llength [$block getNets]] / 10} {
  error "ECO: $to_route nets to route, more than a tenth of the design"
}
write_db $out/price_rule_groute.odb
file copy -force [file rootname $base].sdc $out/price_rule.sdc
puts "ECO: wrote $out/price_rule_groute.odb"
