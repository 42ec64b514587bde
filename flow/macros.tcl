# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# Widths in um of the strips and channels around the macros
set tokenizer_width 44.0
set lane_channel 30.0
set min_lane_channel 24.0
set bank_channel 20.0
set min_bank_channel 10.0
set min_row 14.0

# Keep-out around every macro in um, the same on all sides since a halo is stored as one box
set halo 1.62

# Return the macros of one master, ordered by the first index in the instance name
proc macros_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set index 0
    regexp {(\d+)} [$inst getName] -> index
    lappend found [list $index $inst]
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Place one macro at a lower-left corner in dbu, fixed
proc place {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set scale [expr {1.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  puts [format "Macro %-40s %-3s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orientation \
    [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]]
}

# Snap an x coordinate to the site grid, down or up
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc snap_x {x {direction down}} {
  upvar site_width site_width core_lx core_lx
  set sites [expr {double($x - $core_lx) / $site_width}]
  set sites [expr {$direction eq "up" ? ceil($sites) : floor($sites)}]
  return [expr {$core_lx + int($sites) * $site_width}]
}

set dictionaries [macros_of fakeram_256x128 4]
set descriptor [lindex [macros_of fakeram7_64x256 1] 0]
set msg_type_table [lindex [macros_of fakeram7_128x64 1] 0]
set banks [macros_of fakeregfile_128x64 4]

set dictionary_master [[lindex $dictionaries 0] getMaster]
set dictionary_width [$dictionary_master getWidth]
set dictionary_height [$dictionary_master getHeight]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]

# Narrow the lane channels where the core leaves too little room east of the row for the staging banks
set spare [expr {$core_ux - $core_lx - [um $tokenizer_width] - 4 * $dictionary_width - 2 * $bank_width \
  - [um $min_bank_channel] - [um 0.5]}]
set channel [expr {min([um $lane_channel], $spare / 2)}]
if {$channel < [um $min_lane_channel]} {
  error [format "core too narrow: lane channels of %.2f um" [expr {$channel / double($dbu)}]]
}

# Dictionaries: one row flush with the north edge, pairs facing across the lane channels
set dictionary_y [expr {$core_uy - $dictionary_height}]
set x [snap_x [expr {$core_lx + [um $tokenizer_width]}]]
set lane_orientations {MY R0 MY R0}
foreach inst $dictionaries orientation $lane_orientations lane {0 1 2 3} {
  place $inst $x $dictionary_y $orientation
  set x [expr {$x + $dictionary_width}]
  if {$lane % 2 == 0} {
    set x [expr {$x + $channel}]
  }
  set x [snap_x $x up]
}
set row_east [expr {$x}]

# Staging banks: two columns facing a channel at the south-east corner, the east column flush with the edge
# The west column moves against the dictionary row where the gap to it would hold rows too short for taps.
set east_column [snap_x [expr {$core_ux - $bank_width}]]
set west_column [snap_x [expr {$east_column - [um $bank_channel] - $bank_width}]]
if {$west_column - $row_east < [um $min_row]} {
  set west_column $row_east
}
set bank_channel [expr {$east_column - $west_column - $bank_width}]
if {$bank_channel < [um $min_bank_channel]} {
  error [format "core too narrow: %.2f um left between the staging columns" [expr {$bank_channel / double($dbu)}]]
}
foreach inst $banks bank {0 1 2 3} {
  set level [expr {$bank / 2}]
  set y [expr {$core_ly + $level * $bank_height}]
  if {$bank % 2 == 0} {
    place $inst $west_column $y MY
  } else {
    place $inst $east_column $y R0
  }
}

# Message-type table: east end of the south strip, under the last dictionary, pins west
set last_dictionary [[lindex $dictionaries 3] getBBox]
place $msg_type_table [$last_dictionary xMin] $core_ly R0

# Descriptors: south-west corner of the tokenizer strip, mirrored so its pins face east
place $descriptor $core_lx $core_ly MY

# Check the south strip against the macros below it
set strip [expr {$dictionary_y - $core_ly}]
puts [format "South strip %.2f um tall, lane channels %.2f um, staging channel %.2f um" \
  [expr {$strip / double($dbu)}] [expr {$channel / double($dbu)}] [expr {$bank_channel / double($dbu)}]]
foreach inst [list $msg_type_table {*}$banks] {
  if {[[$inst getBBox] yMax] > $dictionary_y && [[$inst getBBox] xMin] < $row_east} {
    error "[$inst getName] overlaps the dictionary row"
  }
}

# Keep-outs
foreach inst [list {*}$dictionaries $descriptor $msg_type_table {*}$banks] {
  odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
}

# Soft blockages at the mouths of the lane channels, where lane logic meets the south strip
set mouth [um 4.32]
foreach pair {{0 1} {2 3}} {
  set west [[lindex $dictionaries [lindex $pair 0]] getBBox]
  set east [[lindex $dictionaries [lindex $pair 1]] getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$west xMax] + [um $halo]}] [expr {$dictionary_y - $mouth}] \
    [expr {[$east xMin] - [um $halo]}] [expr {$dictionary_y + $mouth}]]
  $blockage setSoft
  puts "Soft blockage at the mouth of lanes $pair"
}
