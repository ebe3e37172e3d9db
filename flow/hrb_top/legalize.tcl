# hrb_top cells left inside the partition array

source $::env(HRB_ROOT)/flow/hrb_top/reset_tree.tcl

# Home the cells that placement or repair left in the array, and the new
# buffers of the repair, again before the legalizer runs
source $::env(HRB_ROOT)/flow/hrb_top/home_cells.tcl
