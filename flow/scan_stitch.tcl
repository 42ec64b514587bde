# Scan chains

set block [ord::get_db_block]

# Follow a net back through buffers, inverters and clock gates to the driving port or register pin
proc trace_driver {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set net [$input getNet]
    } elseif {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list cell $inst]
    }
  }
  return {}
}

# Collect the scan flops by clock domain
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [trace_driver [[$inst findITerm CLK] getNet]]
  if {[lindex $clock 0] ne "port"} {
    error "no clock port found for [$inst getName]"
  }
  dict lappend domains [lindex $clock 1] $inst
}

# Mark flops fed straight from a port or from another domain's register: synchronizer first stages among them
proc domain_of {inst} {
  return [lindex [trace_driver [[$inst findITerm CLK] getNet]] 1]
}
dict for {clock flops} $domains {
  foreach inst $flops {
    set source [trace_driver [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "port"} {
      dict set first_stages [$inst getName] 1
    } elseif {[lindex $source 0] eq "cell" && [string match SDFH* [[[lindex $source 1] getMaster] getName]]
              && [domain_of [lindex $source 1]] ne $clock} {
      dict set first_stages [$inst getName] 1
    }
  }
}

# Share the chains among the domains, clk_csr first, in proportion to their flops
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set order [lsort -command {apply {{a b} {expr {$a eq "clk_csr" ? -1 : ($b eq "clk_csr" ? 1 : [string compare $a $b])}}}} \
  [dict keys $domains]]
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
if {$chain_count < [llength $order]} {
  error "$chain_count scan chains for [llength $order] clock domains"
}
set remaining $chain_count
set shares {}
foreach clock $order {
  set count [llength [dict get $domains $clock]]
  set share [expr {max(1, int(round(double($chain_count) * $count / $total)))}]
  dict set shares $clock $share
}
set share_total [tcl::mathop::+ {*}[dict values $shares]]
set largest [lindex $order end]
foreach clock $order {
  if {[llength [dict get $domains $clock]] > [llength [dict get $domains $largest]]} {
    set largest $clock
  }
}
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - $share_total}]

# Cut each domain into vertical bands, one chain a band, going south on the band's west half and north on its east half
set chains {}
foreach clock $order {
  set flops [dict get $domains $clock]
  set bands [dict get $shares $clock]
  set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $flops]
  set size [expr {double([llength $by_x]) / $bands}]
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $by_x [expr {int(round($band * $size))}] [expr {int(round(($band + 1) * $size)) - 1}]]
    set half [expr {[llength $members] / 2}]
    set south [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} [lrange $members 0 [expr {$half - 1}]]]
    set north [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [lrange $members $half end]]
    lappend chains [list $clock [concat $south $north]]
  }
}

# Never end a chain on a synchronizer first stage: move such a flop ahead of the last ordinary one
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set last [expr {[llength $flops] - 1}]
  set ordinary $last
  while {$ordinary >= 0 && [dict exists $first_stages [[lindex $flops $ordinary] getName]]} {
    incr ordinary -1
  }
  if {$ordinary < 0} {
    error "chain $index holds only flops fed from ports or other domains"
  }
  if {$ordinary != $last} {
    set flops [concat [lreplace $flops $ordinary $ordinary] [list [lindex $flops $ordinary]]]
    lset chains $index [list $clock $flops]
  }
  incr index
}

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Free scan_out from its tie cell and drive it from the chain
  set scan_output [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts [format "Scan: chain %2d on %-8s %5d flops" $index $clock [llength $flops]]
  incr index
}
dict for {clock flops} $domains {
  puts [format "Scan: %s has %d flops, %d of them fed from ports or other domains" $clock [llength $flops] \
    [llength [lmap inst $flops {expr {[dict exists $first_stages [$inst getName]] ? $inst : [continue]}}]]]
}
puts [format "Scan: %d flops in %d chains; %d chains would give about %d flops each" $total $chain_count \
  [expr {int(ceil($total / double($::env(FXD_SCAN_CHAIN_LENGTH))))}] $::env(FXD_SCAN_CHAIN_LENGTH)]
