# hrb_top partition clock arrival trim

# The tree is balanced on placement estimates, and on the routed top the
# partition clock pins spread by up to 17.0 ps from their mean at SS
# (release 1.0: u_bank0 early, gen_upper.u_bank7 late), where the
# specification allows 15 ps. Each partition's branch below the trunk is its
# own, so the latest pin's private buffers are swapped from LVT to SLVT, the
# same footprint and pins, until it is within the target of the mean. The
# routes stay as they are.
read_db $::env(HRB_IN)
foreach lib $::env(HRB_LIBS) {
  read_liberty $lib
}
set block [ord::get_db_block]

# Name the branch drivers apart from their nets for the extraction, whose
# name map takes a net and a cell of one name as one object
set renamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match clk_bank_* $name] && [$block findNet $name] ne "NULL" } {
    $inst rename ${name}_driver
    lappend renamed $name
  }
}
puts "trim: [llength $renamed] branch drivers renamed for the extraction"

# Extract in a session of its own (see extract.tcl)
set work $::env(HRB_TRIM_DIR)
write_db $work/trim_in.odb
set ::env(HRB_ODB) $work/trim_in.odb
set ::env(HRB_SPEF) $work/trim_in.spef
exec openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(HRB_ROOT)/flow/lib/extract.tcl \
  > $work/extract.log 2>@1
read_spef $work/trim_in.spef
read_sdc $::env(HRB_SDC)
set_propagated_clock [all_clocks]

# Rising arrival at each partition clock pin
proc trim_arrivals {} {
  set arrivals [dict create]
  foreach cell [get_cells *] {
    if { [get_property $cell ref_name] eq "hrb_bank" } {
      set pin [get_pins "[get_full_name $cell]/clk"]
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Buffers that drive this pin alone, nearest first
proc trim_branch { pin_name } {
  set block [ord::get_db_block]
  set cells {}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" || [llength [$net getITerms]] != 2 } {
      break
    }
    set driver {}
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq {} || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] } {
      break
    }
    lappend cells $driver
    set iterm [$driver findITerm A]
  }
  return $cells
}

set target $::env(HRB_TRIM_TARGET)
set swaps 0
for { set step 0 } { $step < 40 } { incr step } {
  set arrivals [trim_arrivals]
  set mean 0.0
  dict for {pin arrival} $arrivals {
    set mean [expr { $mean + $arrival / [dict size $arrivals] }]
  }
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
  set offset [expr { [dict get $arrivals $latest] - $mean }]
  puts [format "trim: mean %.1f ps, latest %s %+.1f ps" $mean $latest $offset]
  if { $offset <= $target } {
    break
  }

  # Swap the nearest LVT buffer of its branch
  set swapped 0
  foreach inst [trim_branch $latest] {
    set master [[$inst getMaster] getName]
    if { [regsub {_L$} $master _SL faster] } {
      replace_cell [$inst getName] $faster
      puts "trim: [$inst getName] $master -> $faster"
      incr swaps
      set swapped 1
      break
    }
  }
  if { !$swapped } {
    puts "trim: no LVT buffer left on the branch of $latest"
    break
  }
}
dict for {pin arrival} [trim_arrivals] {
  puts [format "trim: %s arrival %.1f ps" $pin $arrival]
}
puts "trim: $swaps buffers swapped to SLVT"

# Give the drivers their names back and write the database
foreach name $renamed {
  [$block findInst ${name}_driver] rename $name
}
write_db $::env(HRB_OUT)
