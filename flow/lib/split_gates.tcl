# Clock gates at the leaves

# Synthesis gives each enable one clock gate, however many registers it has,
# and the tree builder then clocks that gate far ahead of the registers to
# balance the tree below it, which leaves its enable little time. Each gate
# that drives only registers is cloned here so that every copy clocks one
# placed group of at most HRB_GATE_FANOUT registers within HRB_GATE_SPAN um,
# with no buffer between. The groups are made by halving the registers across
# their longer side.
# A gate that drives other gates, such as a partition's root gate, stays
# whole and gets a tree, and so does a gate named in HRB_ROOT_GATES.
set block [ord::get_db_block]
set limit $::env(HRB_GATE_FANOUT)
set ::hrb_named_roots [expr { [info exists ::env(HRB_ROOT_GATES)] ? $::env(HRB_ROOT_GATES) : {} }]

proc hrb_named_root { inst } {
  foreach pattern $::hrb_named_roots {
    if { [string match $pattern [$inst getName]] } {
      return 1
    }
  }
  return 0
}

proc hrb_drives_gates { inst } {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
      return 1
    }
  }
  return 0
}

set gates {}
set root_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  if { [hrb_drives_gates $inst] || [hrb_named_root $inst] } {
    lappend root_gates $inst
  } else {
    lappend gates $inst
  }
}

# Connect a pin to a net that placement holds unrepeated
proc hrb_connect { iterm net } {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc hrb_bisect { loads limit } {
  if { [llength $loads] <= 1 } {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set span [expr { max($width, $height) / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
  if { [llength $loads] <= $limit && $span <= $::env(HRB_GATE_SPAN) } {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [hrb_bisect [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [hrb_bisect [lrange $sorted $half end] $limit]]
}

# Place a gate at the middle of the registers it clocks
proc hrb_move_to { cluster gate } {
  set sum_x 0
  set sum_y 0
  foreach load $cluster {
    incr sum_x [lindex $load 1]
    incr sum_y [lindex $load 2]
  }
  $gate setLocation [expr { $sum_x / [llength $cluster] }] [expr { $sum_y / [llength $cluster] }]
  $gate setPlacementStatus PLACED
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
  set clusters [hrb_bisect $loads $limit]
  if { [llength $clusters] == 1 } {
    continue
  }

  # Keep the first group on the original gate, moved to that group, and give
  # each other group a copy
  hrb_move_to [lindex $clusters 0] $gate
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set name "[$gate getName]_leaf$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      hrb_connect [$copy findITerm $pin] [[$gate findITerm $pin] getNet]
    }
    set leaf [odb::dbNet_create $block "[$net getName]_leaf$index"]
    $leaf setSigType CLOCK
    [$copy findITerm GCLK] connect $leaf
    foreach load $cluster {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    hrb_move_to $cluster $copy
    incr added
  }
  puts "Clock gate [$gate getName]: $count registers in [llength $clusters] groups"
}
puts "Added $added clock gate copies"

# Size the gates for their loads. A leaf gate drives its group without a
# buffer below it, and a root gate drives a whole tree.
set leaf_master [[ord::get_db] findMaster $::env(HRB_GATE_MASTER)]
set root_master [[ord::get_db] findMaster $::env(HRB_ROOT_GATE_MASTER)]
foreach inst $root_gates {
  $inst swapMaster $root_master
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] && [lsearch $root_gates $inst] < 0 } {
    $inst swapMaster $leaf_master
  }
}

# Give the copies their supplies
global_connect

# Build trees from the clock ports and the root gates only, so that the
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
    if { [$iterm isInputSignal] && [lsearch $root_gates $inst] >= 0 && [[$iterm getMTerm] getName] == "CLK" } {
      lappend queue [[$inst findITerm GCLK] getNet]
    }
  }
}
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {[join $roots " "]}"
if { [info exists ::env(HRB_CTS_ARGS)] } {
  append ::env(CTS_ARGS) " $::env(HRB_CTS_ARGS)"
}
puts "Clock tree roots: $roots"
