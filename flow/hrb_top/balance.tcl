# hrb_top clock balance

# Pad every branch of the trunk to the latest one. A region counts by the
# mean late arrival at the clock pins of its registers, behind the leaf
# clock gates too. A partition pin counts by its arrival plus the
# partition's own insertion delay, from the slow view's clock-tree arc, so
# that the registers on both sides of a bus see the same clock. The
# partitions are then clocked HRB_BANK_CLOCK_OFFSET later still: the request
# row bus into them has the least setup slack of the buses, and the buses
# out of them have hundreds of ps to spare (see the Bus plan).
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster $::env(HRB_PAD_BUFFER)]
set tolerance $::env(HRB_BALANCE_TOLERANCE)

# Read the partition's late insertion delay from its slow view
set bank_latency ""
foreach lib $::env(ADDITIONAL_LIBS) {
  if { [string match *hrb_bank_slow.lib $lib] } {
    set stream [open $lib]
    set text [read $stream]
    close $stream
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> bank_latency
  }
}
if { $bank_latency == "" } {
  utl::error FLW 950 "No max_clock_tree_path arc in the partition's slow view."
}
puts "Partition insertion delay from its slow view: $bank_latency ps"

# Find the registers on the ports' paths, which sign-off holds within 50 ps
# of their mean arrival. A region that holds some counts by them alone, since
# the regions' other registers sit behind leaf gates in other proportions:
# balanced on all registers, the lane ingress's port registers came 26 ps
# early and the miss merge's 36 ps late (run top-38).
set ::hrb_port_pins [dict create]
set skipped_ports [list scan_en scan_mode rst_n hresetn scan_in* scan_out*]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend skipped_ports [get_full_name $source]
  }
}
proc hrb_skipped_port { port } {
  foreach pattern $::skipped_ports {
    if { [string match $pattern [get_full_name $port]] } {
      return 1
    }
  }
  return 0
}
set ::skipped_ports $skipped_ports
set port_cells {}
foreach port [all_inputs] {
  if { ![hrb_skipped_port $port] } {
    set port_cells [concat $port_cells [get_fanout -from $port -endpoints_only -flat -only_cells]]
  }
}
foreach port [all_outputs] {
  if { ![hrb_skipped_port $port] } {
    set port_cells [concat $port_cells [get_fanin -to $port -startpoints_only -flat -only_cells]]
  }
}
foreach cell $port_cells {
  if { [regexp {^(DFF|SDF)} [get_property $cell ref_name]] } {
    set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
    dict set ::hrb_port_pins [$clock_pin getName] $clock_pin
  }
}
puts "Port registers: [dict size $::hrb_port_pins]"

proc hrb_register_clock_pins { net } {
  set found {}
  set queue [list $net]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(ICG|BUF|HB)} $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend found [$iterm getName]
      }
    }
  }
  return $found
}

proc hrb_driver_output { driver } {
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
}

proc hrb_driver_input { driver } {
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      return $iterm
    }
  }
}

# Late arrival of a branch, in ps
proc hrb_branch_arrival { kind driver bank_latency } {
  set pins [hrb_register_clock_pins [hrb_driver_output $driver]]
  set port_pins {}
  foreach name $pins {
    if { [dict exists $::hrb_port_pins $name] } {
      lappend port_pins $name
    }
  }
  if { [llength $port_pins] > 0 } {
    set pins $port_pins
  }
  set sum 0.0
  set count 0
  foreach name $pins {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      continue
    }
    set sum [expr { $sum + $arrival }]
    incr count
  }
  if { $count == 0 } {
    utl::error FLW 951 "Clock branch [$driver getName] reaches no timed register."
  }
  set mean [expr { $sum / $count }]
  if { $kind == "bank" } {
    set mean [expr { $mean + $bank_latency - $::env(HRB_BANK_CLOCK_OFFSET) }]
  }
  return $mean
}

# Put a chain of pad buffers ahead of a driver
proc hrb_pad { driver count master } {
  set block [ord::get_db_block]
  set input [hrb_driver_input $driver]
  set net [$input getNet]
  set location [$driver getLocation]
  $input disconnect
  for { set i 0 } { $i < $count } { incr i } {
    set index 0
    while { [$block findInst "[$driver getName]_pad$index"] != "NULL" } {
      incr index
    }
    set name "[$driver getName]_pad$index"
    set pad [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [hrb_driver_input $pad] connect $net
    foreach iterm [$pad getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $output
      }
    }
    $pad setLocation {*}$location
    $pad setPlacementStatus PLACED
    set net $output
  }
  $input connect $net
}

# Balance the two trees of each region apart. The tree builder gives the
# leaf clock gates a tree of their own beside the registers' tree, and the
# registers behind the gates came out 20 to 60 ps later than those on the
# other tree of the same region (run top-13).
set branches {}
foreach branch $::hrb_clock_branches {
  lassign $branch kind name
  set children {}
  if { $kind == "region" } {
    foreach iterm [[hrb_driver_output [$block findInst $name]] getITerms] {
      if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
        lappend children [[$iterm getInst] getName]
      }
    }
  }
  if { [llength $children] > 1 } {
    foreach child $children {
      lappend branches [list tree $child]
    }
  } else {
    lappend branches $branch
  }
}

set_propagated_clock [all_clocks]
set pad_delay $::env(HRB_PAD_DELAY)
set padded [dict create]
set previous [dict create]
set added_now [dict create]
for { set round 1 } { $round <= 8 } { incr round } {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach branch $branches {
    lassign $branch kind name
    dict set arrivals $name [hrb_branch_arrival $kind [$block findInst $name] $bank_latency]
  }

  # Learn the pad delay from the last round's chains
  set gained 0.0
  set pads 0
  dict for {name count} $added_now {
    set gained [expr { $gained + [dict get $arrivals $name] - [dict get $previous $name] }]
    incr pads $count
  }
  if { $pads > 0 && $gained > 0 } {
    set pad_delay [expr { $gained / $pads }]
    puts [format "Clock balance: %.1f ps a pad buffer" $pad_delay]
  }
  set previous $arrivals
  set added_now [dict create]
  set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  set worst 0.0
  set added 0
  dict for {name arrival} $arrivals {
    set deficit [expr { $target - $arrival }]
    set worst [expr { max($worst, $deficit) }]
    puts [format "Clock balance round %d: %-28s %7.1f ps, %6.1f ps early" $round $name $arrival $deficit]
    if { $deficit <= $tolerance } {
      continue
    }
    set count [expr { int($deficit / $pad_delay) }]
    if { $count == 0 } {
      continue
    }
    hrb_pad [$block findInst $name] $count $pad_master
    dict incr padded $name $count
    dict set added_now $name $count
    incr added $count
  }
  puts [format "Clock balance round %d: target %.1f ps, spread %.1f ps, %d pad buffers added" \
    $round $target $worst $added]
  if { $added == 0 } {
    break
  }
}
dict for {name count} $padded {
  puts "Clock branch $name: $count pad buffers"
}

# Trim the partition branches to their own latest with the smaller pad. A
# branch can stay up to one BUFx4f pad (17 ps) early, and u_bank7's pin
# stood 19.4 ps from the eight pins' mean at SS against the specification's
# 15 ps (run top-40).
estimate_parasitics -placement
set bank_arrivals [dict create]
foreach branch $branches {
  lassign $branch kind name
  if { $kind == "bank" } {
    dict set bank_arrivals $name [hrb_branch_arrival $kind [$block findInst $name] $bank_latency]
  }
}
set bank_latest [tcl::mathfunc::max {*}[dict values $bank_arrivals]]
set trim_master [[ord::get_db] findMaster $::env(HRB_PIN_PAD_BUFFER)]
dict for {name arrival} $bank_arrivals {
  set count [expr { int(($bank_latest - $arrival) / $::env(HRB_PIN_PAD_DELAY)) }]
  if { $count > 0 } {
    hrb_pad [$block findInst $name] $count $trim_master
  }
  puts [format "Clock branch %s: %.1f ps, %.1f ps before the latest partition branch, %d trim pads" \
    $name $arrival [expr { $bank_latest - $arrival }] $count]
}

# Pad the port registers that stand well ahead of the others, each at its
# own clock pin. They hang straight on a tree buffer or a root gate beside
# leaf gates, and so miss the gate's delay: u_miss_sampler/busy on its root
# gate came 106 ps early, and the response stations' valid registers 57 to
# 62 ps (run top-38).
estimate_parasitics -placement
set port_arrivals [dict create]
dict for {name clock_pin} $::hrb_port_pins {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 || [get_full_name [get_property $pin clocks]] ne $::env(HRB_TRUNK_CLOCK) } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { [string is double -strict $arrival] && abs($arrival) < 1e6 } {
    dict set port_arrivals $name $arrival
  }
}
set port_mean [expr { [tcl::mathop::+ {*}[dict values $port_arrivals]] / [dict size $port_arrivals] }]
set pin_pad_master [[ord::get_db] findMaster $::env(HRB_PIN_PAD_BUFFER)]
set pin_pads 0
set pin_padded 0
dict for {name arrival} $port_arrivals {
  set deficit [expr { $port_mean - $arrival - $::env(HRB_PORT_SKEW_TARGET) }]
  if { $deficit <= 0 } {
    continue
  }
  set count [expr { int(ceil($deficit / $::env(HRB_PIN_PAD_DELAY))) }]
  set iterm [dict get $::hrb_port_pins $name]
  set net [$iterm getNet]
  set location [[$iterm getInst] getLocation]
  $iterm disconnect
  for { set index 0 } { $index < $count } { incr index } {
    set pad [odb::dbInst_create $block $pin_pad_master "clkpad_${pin_padded}_$index"]
    set output [odb::dbNet_create $block "clkpad_${pin_padded}_${index}_net"]
    $output setSigType CLOCK
    [hrb_driver_input $pad] connect $net
    foreach pad_iterm [$pad getITerms] {
      if { [$pad_iterm isOutputSignal] } {
        $pad_iterm connect $output
      }
    }
    $pad setLocation {*}$location
    $pad setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
  incr pin_pads $count
  incr pin_padded
}
puts [format "Port registers: mean %.1f ps, %d padded at their clock pins with %d buffers" \
  $port_mean $pin_padded $pin_pads]
global_connect
