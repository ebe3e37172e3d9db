# hrb_top floorplan

source $::env(HRB_ROOT)/flow/lib/pins.tcl
source $::env(HRB_ROOT)/flow/lib/rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Strips around the partition array and the channels between partitions. The
# channel is set a little under 12 um, since place_macro moves each partition
# onto the track grid by up to 14 nm. The west and north strips are wider
# than the plan's 12 um: at 14 and 12 um the lane ingress and the wires into
# the north pins of row 1 overflowed there in global routing (run top-13).
# The south and north strips went from 16 and 18 um to 22 and 26 um, since
# the response stations under column 0 and the swap engine above columns 2
# and 3 overflowed by about 240 and 290 there (trial top-18); with them, a
# trial global route left 2 in the strips (trial top-22).
set west_strip 24.0
set south_strip 22.0
set north_strip 26.0
set east_strip 30.0
set channel 11.95
set margin 1.08

# Find the partitions, in bank order
set banks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "hrb_bank" } {
    regexp {([0-9]+)$} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set count [llength $banks]
if { $count != 6 && $count != 8 } {
  utl::error FLW 940 "Expected 6 or 8 partitions, found $count."
}
set columns [expr { $count / 2 }]
set bank_master [[lindex $banks 0 1] getMaster]
set bank_w [expr { double([$bank_master getWidth]) / $dbu }]
set bank_h [expr { double([$bank_master getHeight]) / $dbu }]

# Size the die from the partitions before ORFS initializes it
if { [$block getRows] == "" } {
  set die_w [expr { 2 * $margin + $west_strip + $columns * $bank_w + ($columns - 1) * $channel + $east_strip }]
  set die_h [expr { 2 * $margin + $south_strip + 2 * $bank_h + $channel + $north_strip }]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_w $die_h]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $die_w - $margin }] [expr { $die_h - $margin }]]
  puts [format "Die %.3f x %.3f um (%.2f:1) for %d partitions of %.3f x %.3f um" \
    $die_w $die_h [expr { max($die_w, $die_h) / min($die_w, $die_h) }] $count $bank_w $bank_h]
  source $::env(HRB_ROOT)/flow/lib/scan_swap.tcl
  return
}

# Place the partitions in two rows, all R0, the first half of the banks in
# row 0, since each half shares one request row bus and one maintenance row
# bus. With bank 2c and 2c+1 in column c instead, every row bus net reached
# both rows and ran up the channels on M3 and M5 (run top-22).
set core [$block getCoreArea]
set x0 [expr { double([$core xMin]) / $dbu + $west_strip }]
set y0 [expr { double([$core yMin]) / $dbu + $south_strip }]
foreach entry $banks {
  lassign $entry index inst
  set column [expr { $index % $columns }]
  set row [expr { $index / $columns }]
  set x [expr { $x0 + $column * ($bank_w + $channel) }]
  set y [expr { $y0 + $row * ($bank_h + $channel) }]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "Partition %s at (%.3f %.3f)" [$inst getName] $x $y]
}

set array_right [expr { $x0 + $columns * $bank_w + ($columns - 1) * $channel }]
set array_top [expr { $y0 + 2 * $bank_h + $channel }]
for { set column 1 } { $column < $columns } { incr column } {
  set left [expr { $x0 + $column * ($bank_w + $channel) - $channel }]
  clear_channel $left $y0 [expr { $left + $channel }] $array_top
}
clear_channel $x0 [expr { $y0 + $bank_h }] $array_right [expr { $y0 + $bank_h + $channel }]

# Spread the strip logic that gathers where it joins both rows. The miss
# merge and the lane ingress packed the row channel's east and west mouths
# at 17.6 and 12.2 pins per um2, and the swap engine the north strip above
# the east columns at 18.2, while the strips beside each row stayed nearly
# empty. The detailed route left 1,611 of its 2,015 violations in those
# three places (run top-21). A soft blockage with a density limit takes away
# that share of the sites from global placement only, so the units spread
# along their strips, and the legalizer still uses every site.
proc spread_box { x0 y0 x1 y1 density } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr { int($x0 * $dbu) }] [expr { int($y0 * $dbu) }] \
    [expr { int($x1 * $dbu) }] [expr { int($y1 * $dbu) }]]
  $blockage setSoft
  $blockage setMaxDensity $density
  puts [format "Placement density held to %.0f%% in (%.1f %.1f) (%.1f %.1f)" $density $x0 $y0 $x1 $y1]
}
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set mouth_y [expr { $y0 + $bank_h + $channel / 2 }]
set mouth_reach 30.0
set spread_density 50.0
spread_box $core_x0 [expr { $mouth_y - $mouth_reach }] $x0 [expr { $mouth_y + $mouth_reach }] $spread_density
spread_box $array_right [expr { $mouth_y - $mouth_reach }] $core_x1 [expr { $mouth_y + $mouth_reach }] $spread_density
set east_columns_x [expr { $x0 + ($columns - 2) * ($bank_w + $channel) }]
spread_box $east_columns_x $array_top $array_right $core_y1 $spread_density

# Put a strong buffer behind each logic gate that drives a partition input.
# The OR of the lane and east wake registers drove each wake pin from a
# NAND2x1 with 1.1 ns of slew at the far partitions (-240 ps, run top-30),
# and the held net below leaves repair no other way to drive it.
set pin_buffers 0
foreach entry $banks {
  set inst [lindex $entry 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal]
           && [regexp {^(AND|NAND|OR|NOR|XOR|XNOR|AO|OA|MAJ)} [[[$driver getInst] getMaster] getName]] } {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        insert_buffer -buffer_cell $::env(HRB_PIN_BUFFER) -net [get_nets -of_objects [get_pins $pin]] \
          -buffer_name pin_driver
        incr pin_buffers

        # Hold the gate's own net as well, since the buffer is moved beside
        # the gate after global placement, and the placement's repair had
        # strung buffers along it toward the pin (run top-34)
        foreach buffer [[$iterm getNet] getITerms] {
          if { [$buffer isOutputSignal] } {
            [[[$buffer getInst] findITerm A] getNet] setDoNotTouch 1
          }
        }
      }
    }
  }
}
puts "Buffered $pin_buffers partition inputs driven by logic gates"

# Keep the buses to and from the partitions unrepeated, since no cell may sit over a
# partition or in a channel. Repair then sizes their drivers instead. Wide nets such
# as scan_en are left free, and so is the core reset, which must reach a
# synchronizer in every strip within its 400 ps bound: unrepeated, it took
# 460 ps to the east strip (run top-12).
set free_nets {}
foreach port {rst_n} {
  lappend free_nets [[$block findBTerm $port] getNet]
}
set held 0
foreach entry $banks {
  foreach iterm [[lindex $entry 1] getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [$net isDoNotTouch] || [lsearch $free_nets $net] >= 0 } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] <= 10 } {
      $net setDoNotTouch 1
      incr held
    }
  }
}
puts "Held $held partition nets unrepeated"

# Place the pins by interface edge, each bank's responses under its own column
set die [$block getDieArea]
set die_w [expr { double([$die dx]) / $dbu }]
place_edge_pins [ports_matching {lane_*}] west M4 0.05 0.95
place_edge_pins [ports_matching {miss_* fill_*}] east M4 0.05 0.95

# Put the clock port at the middle of the north edge, where the trunk's two
# halves start, with the core reset beside it, which must reach every strip
# within 400 ps, and the rest of the north pins on either side of them
set north [ports_matching {hclk hresetn ahb_* scan_*}]
set half [expr { [llength $north] / 2 }]
place_edge_pins [lrange $north 0 [expr { $half - 1 }]] north M5 0.05 0.48
place_edge_pins {clk rst_n} north M5 0.495 0.505
place_edge_pins [lrange $north $half end] north M5 0.52 0.95
for { set bank 0 } { $bank < $count } { incr bank } {
  set column [expr { $bank % $columns }]
  set half [expr { $bank / $columns }]
  set from [expr { ($x0 + $column * ($bank_w + $channel) + $half * $bank_w / 2) / $die_w }]
  set to [expr { $from + 0.5 * $bank_w / $die_w }]
  set ports [list "rsp_valid\[$bank\]"]
  foreach {bus width} {rsp_lane 3 rsp_tag 12 rsp_data 256} {
    for { set bit [expr { $bank * $width }] } { $bit < ($bank + 1) * $width } { incr bit } {
      lappend ports "$bus\[$bit\]"
    }
  }
  place_edge_pins $ports south M5 $from $to
}
