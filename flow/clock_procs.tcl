# Clock-tree procedures shared by the clock-tree hooks

# A clock buffer of the given master placed at (x, y) and driven from a net, driving a new clock net, which it
# returns
proc fxd_clock_buffer {master inst_name net_name x y from} {
  set block [ord::get_db_block]

  # Take the next free suffix when a name is taken, as on a database that an earlier pass already changed
  set suffix 0
  set base_inst $inst_name
  set base_net $net_name
  while {[$block findInst $inst_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    incr suffix
    set inst_name ${base_inst}_$suffix
    set net_name ${base_net}_$suffix
  }
  set buffer [odb::dbInst_create $block $master $inst_name]
  if {$buffer eq "NULL"} {
    error "cannot create clock buffer $inst_name of [$master getName]"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $net
  return $net
}

# Split a set of sink pins into groups that each span at most the given half-perimeter, by halving the set
# across its longer side
proc fxd_split_sinks {sinks span limit} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height <= $span && [llength $sinks] <= $limit) || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [fxd_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $limit] \
    [fxd_split_sinks [lrange $sorted $half end] $span $limit]]
}
