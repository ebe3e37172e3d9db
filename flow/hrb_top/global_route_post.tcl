# hrb_top after global routing

# Put the wide rule back on the partitions' clock branches
set block [ord::get_db_block]
foreach name $::hrb_wide_nets {
  assign_ndr -ndr hrb_clock_wide -net $name
}
puts "Wide rule back on [llength $::hrb_wide_nets] partition clock branches"

# Lay the long branches on M7
source $::env(HRB_ROOT)/flow/hrb_top/bank_clock_guides.tcl
