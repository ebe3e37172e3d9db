# Scan chain stitching

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set term [$inst findITerm $pin]
      if { $term != "NULL" } {
        set input $term
        break
      }
    }
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the chain ports of this level that nothing uses yet
proc free_chains { } {
  set block [ord::get_db_block]
  set free {}
  foreach bterm [$block getBTerms] {
    if { ![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
      continue
    }
    set net [$bterm getNet]
    if { $net != "NULL" && [llength [$net getITerms]] > 0 } {
      continue
    }
    lappend free $index
  }
  return [lsort -integer $free]
}

# Remove buffers and ties that are left driving nothing
proc prune_dangling { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![string match TIE* $master] && ![string match BUF* $master] } {
      continue
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] && [$other getNet] != "NULL" } {
        lappend inputs [$other getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune_dangling $input
    }
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Cut a scan output port free from the constant that ties it low
proc release_scan_out { index } {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  if { $net != "NULL" } {
    $bterm disconnect
    prune_dangling $net
  }
  return $bterm
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_length $::env(HRB_SCAN_MAX_LENGTH)
set port_buffer [[ord::get_db] findMaster $::env(HRB_PORT_BUFFER)]
set exclude [expr { [info exists ::env(HRB_SCAN_EXCLUDE)] ? $::env(HRB_SCAN_EXCLUDE) : {} }]

# Group the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set skip 0
  foreach pattern $exclude {
    if { [string match $pattern [$inst getName]] } {
      set skip 1
    }
  }
  if { $skip } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { $root == "" } {
    utl::error FLW 930 "No clock port found for [$inst getName]."
  }
  dict lappend domains $root $inst
}

# Share the free chains between the domains by their flop counts
set chains [free_chains]
set total 0
dict for { root flops } $domains {
  incr total [llength $flops]
}
if { [dict size $domains] > [llength $chains] } {
  utl::error FLW 931 "[dict size $domains] clock domains for [llength $chains] free chains."
}
set shares [dict create]
set left [llength $chains]
set roots [lsort -command { apply { { a b } {
  upvar domains domains
  expr { [llength [dict get $domains $b]] - [llength [dict get $domains $a]] }
} } } [dict keys $domains]]
for { set i 0 } { $i < [llength $roots] } { incr i } {
  set root [lindex $roots $i]
  set count [llength [dict get $domains $root]]
  set others [expr { [llength $roots] - $i - 1 }]
  set share [expr { max(1, min($left - $others, int(round(double($count) * [llength $chains] / $total)))) }]
  if { $i == [llength $roots] - 1 } {
    set share $left
  }
  dict set shares $root $share
  incr left -$share
}

# Order each domain's flops and cut the order into chains. A partition orders
# along a serpentine of 10 um bands. A top, whose flops lie in strips around
# the partitions, orders by angle around the die centre, so that each chain
# follows the strips and no link crosses a partition.
set order [expr { [info exists ::env(HRB_SCAN_ORDER)] ? $::env(HRB_SCAN_ORDER) : "bands" }]
set die [$block getDieArea]
set centre_x [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
set centre_y [expr { ([$die yMin] + [$die yMax]) / 2.0 }]
set band [expr { 10 * $dbu }]
set next 0
foreach root $roots {
  set keyed {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    if { $order == "ring" } {
      lappend keyed [list 0 [expr { atan2($y - $centre_y, $x - $centre_x) }] $inst]
    } else {
      set row [expr { $y / $band }]
      lappend keyed [list $row [expr { $row % 2 ? -$x : $x }] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }

  set share [dict get $shares $root]
  set count [llength $ordered]
  set length [expr { int(ceil(double($count) / $share)) }]
  if { $length > $max_length } {
    utl::error FLW 932 "$root needs chains of $length flops, over $max_length."
  }
  for { set c 0 } { $c < $share } { incr c } {
    set index [lindex $chains $next]
    incr next
    set members [lrange $ordered [expr { $c * $length }] [expr { ($c + 1) * $length - 1 }]]

    # Link scan_in through a buffer at its pin and every flop to scan_out.
    # Port buffering ran before the chains existed, so the buffer is added here.
    set in_term [$block findBTerm "scan_in\[$index\]"]
    set port_net [$in_term getNet]
    if { $port_net == "NULL" } {
      set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_term connect $port_net
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer$index"]
    [$buffer findITerm A] connect $port_net
    set source [odb::dbNet_create $block "scan_in_buffered$index"]
    [$buffer findITerm Y] connect $source
    set pin_box [$in_term getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    foreach inst $members {
      [$inst findITerm SI] connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if { $source == "NULL" } {
        set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $source
      }
    }
    [release_scan_out $index] connect $source
    puts "Chain $index on $root: [llength $members] flops"
  }
}

# Give the new buffers their supplies
global_connect
