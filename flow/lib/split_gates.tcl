# Clock gates at the leaves

# Synthesis gives each enable one clock gate, however many registers it has,
# and the tree builder then clocks that gate far ahead of the registers to
# balance the tree below it, which leaves its enable little time. Each wide
# gate is cloned here so that every copy clocks one placed group of at most
# HRB_GATE_FANOUT registers. The tree builder then puts each copy close to the
# leaves. Gates of the clock gate wrappers (u_icg) are left whole.
set block [ord::get_db_block]
set limit $::env(HRB_GATE_FANOUT)
set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && ![string match */u_icg [$inst getName]] } {
    lappend gates $inst
  }
}

proc hrb_iterm_xy { iterm } {
  set location [[$iterm getInst] getLocation]
  return [list [lindex $location 0] [lindex $location 1]]
}

set added 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [concat [list $iterm] [hrb_iterm_xy $iterm]]
    }
  }
  set count [llength $loads]
  if { $count <= $limit } {
    continue
  }

  # Cut the loads into bands by height, then into groups along each band
  set groups [expr { ($count + $limit - 1) / $limit }]
  set bands [expr { max(1, int(round(sqrt($groups)))) }]
  set per_band [expr { ($count + $bands - 1) / $bands }]
  set by_y [lsort -integer -index 2 $loads]
  set clusters {}
  for { set start 0 } { $start < $count } { incr start $per_band } {
    set band [lsort -integer -index 1 [lrange $by_y $start [expr { $start + $per_band - 1 }]]]
    set band_groups [expr { ([llength $band] + $limit - 1) / $limit }]
    set size [expr { ([llength $band] + $band_groups - 1) / $band_groups }]
    for { set first 0 } { $first < [llength $band] } { incr first $size } {
      lappend clusters [lrange $band $first [expr { $first + $size - 1 }]]
    }
  }

  # Keep the first group on the original gate and give each other one a copy
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set name "[$gate getName]_leaf$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set leaf [odb::dbNet_create $block "[$net getName]_leaf$index"]
    $leaf setSigType CLOCK
    [$copy findITerm GCLK] connect $leaf
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $leaf
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr { $sum_x / [llength $cluster] }] [expr { $sum_y / [llength $cluster] }]
    $copy setPlacementStatus PLACED
    incr added
  }
  puts "Clock gate [$gate getName]: $count registers in [llength $clusters] groups"
}
puts "Added $added clock gate copies"

# Size the gates for their loads. A leaf gate drives its group without a
# buffer below it, and a wrapper's gate drives a whole tree.
set leaf_master [[ord::get_db] findMaster $::env(HRB_GATE_MASTER)]
set root_master [[ord::get_db] findMaster $::env(HRB_ROOT_GATE_MASTER)]
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { [string match */u_icg [$inst getName]] } {
    $inst swapMaster $root_master
  } else {
    $inst swapMaster $leaf_master
  }
}

# Give the copies their supplies
global_connect

# Build trees from the clock ports and the wrappers' gates only, so that the
# tree builder puts no buffers below a leaf gate. It balances each leaf gate
# against the registers on the same tree.
set roots {}
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm != "NULL" && [lsearch $queue [$bterm getNet]] < 0 } {
      lappend queue [$bterm getNet]
    }
  }
}
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend roots [$net getName]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [string match */u_icg [$inst getName]] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend queue [[$inst findITerm GCLK] getNet]
    }
  }
}
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {$roots}"
puts "Clock tree roots: $roots"
