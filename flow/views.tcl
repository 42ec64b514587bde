# Hand-off views

source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "write the timing views one corner a session, not for CORNERS = $::env(CORNERS)"
}

# Load the final database with its parasitics
# Only one corner's Liberty is loaded, since with several loaded the fast view takes the slow corner's delays.
# The platform's Liberty script uses the name 'corner' itself, so it is set only after that script.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set output $::env(FXD_VIEWS_DIR)
# The revision's name, which every view's file name begins with, so that the two revisions' views cannot be mixed
set revision $::env(FXD_VIEWS_NAME)
file mkdir $output
read_db $::env(RESULTS_DIR)/6_final.odb

# Drop the driving cell from the clock ports, because write_timing_model counts it into every arc
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set views_sdc $output/${revision}_views_$corner.sdc
set filtered [open $views_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line] && [regexp {get_ports \{?(clk_core|clk_csr)\}?\]} $line]} {
    incr dropped
    continue
  }
  puts $filtered $line
}
close $source
close $filtered
if {$dropped != 2} {
  error "expected a driving cell on each of the two clock ports, found $dropped"
}
read_sdc $views_sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing model of this corner
write_timing_model -library_name ${revision}_$corner $output/${revision}_$corner.lib
puts "Views: wrote $output/${revision}_$corner.lib"

# Abstract and pin order, once, in the slow corner's session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$revision.lef
  puts "Views: wrote $output/$revision.lef"

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
      if {$y >= [$die yMax] - [$box dy]} {
        set side north
        set position $x
      } elseif {$y <= [$die yMin] + [$box dy]} {
        set side south
        set position $x
      } elseif {$x <= [$die xMin] + [$box dx]} {
        set side west
        set position $y
      } else {
        set side east
        set position $y
      }
      lappend pins [list $side $position [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
    }
  }
  set pin_file [open $output/$revision.pins.csv w]
  puts $pin_file "side,order,port,direction,layer,x_um,y_um"
  foreach side {north east south west} {
    set order 0
    foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $side]] {
      lassign $pin side position name direction layer x y
      puts $pin_file [format "%s,%d,%s,%s,%s,%.3f,%.3f" $side $order $name $direction $layer \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr order
    }
  }
  close $pin_file
  puts "Views: wrote $output/$revision.pins.csv with [llength $pins] pins"
}
