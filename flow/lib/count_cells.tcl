# Cell count of a level

read_db $::env(HRB_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cells 0
set slvt 0
set flops 0
set buffers 0
set macros 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  incr cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match *_SL $name] } {
    incr slvt
  }
  if { [regexp {^(S?DFF|SDF|DFFASR)} $name] } {
    incr flops
  }
  if { [regexp {^(BUF|INV|HB)} $name] } {
    incr buffers
  }
}
puts [format "cells %d" $cells]
puts [format "flops %d" $flops]
puts [format "buffers_inverters %d" $buffers]
puts [format "slvt %d (%.1f%%)" $slvt [expr { $cells ? 100.0 * $slvt / $cells : 0 }]]
puts [format "cell_area_um2 %.1f" $area]
puts [format "macros %d" $macros]
