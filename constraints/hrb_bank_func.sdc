# hrb_bank functional mode

# Core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in functional operation, so only the functional leg of
# each scan mux is timed. The flow sets HRB_SCAN_FREE and leaves scan_en
# free, so that repair buffers it, which a constant would hide, and repairs
# hold on the shift paths.
if {![info exists ::env(HRB_SCAN_FREE)]} {
  # Shift is off
  set_case_analysis 0 [get_ports scan_en]
}

# Test mode's reset bypass is off, so only the synchronized reset is timed
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port groups by edge
set west_inputs [get_ports {req_valid* req_key* req_tag* req_bank* req_bucket*}]
set west_outputs [get_ports credit*]
set south_outputs [get_ports {rsp_valid rsp_lane* rsp_tag* rsp_data*}]
set east_inputs [get_ports {maint_valid maint_op* maint_bucket* maint_way* maint_slot* maint_key* maint_data* ret_credit}]
set east_outputs [get_ports {maint_done ret_valid ret_kind ret_data*}]
set north_inputs [get_ports {wake bank_id*}]
set north_outputs [get_ports bank_ready]

# Drive every input like a top-level pin. Set hrb_port_drivers to 0 to
# leave the drivers out, as for writing the partition's timing views.
if {![info exists ::hrb_port_drivers] || $::hrb_port_drivers} {
  set driven [get_ports {clk rst_n scan_in*}]
  foreach group {west_inputs east_inputs north_inputs} {
    set driven [concat $driven [set $group]]
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $driven
}

# Load each output with its long wire to the top register
set_load 60 [concat $west_outputs $east_outputs $north_outputs [get_ports scan_out*]]
set_load 30 $south_outputs

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Request row bus and the lane credits, west
set_input_delay {*}$core -max 650 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 650 $west_outputs
set_output_delay {*}$core -min 0 $west_outputs

# Responses, south
set_output_delay {*}$core -max 650 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# Maintenance and return bus, east
set_input_delay {*}$core -max 650 $east_inputs
set_input_delay {*}$core -min 0 $east_inputs
set_output_delay {*}$core -max 650 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# Wake, strap and ready, north
set_input_delay {*}$core -max 650 $north_inputs
set_input_delay {*}$core -min 0 $north_inputs
set_output_delay {*}$core -max 650 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs

# The raw reset is asynchronous and reaches the timer only at the
# synchronizer's clear pins. The top brings it to the pin within 400 ps, which
# leaves 600 ps of the core cycle inside.
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
# Release is synchronized, so the reset has no hold check.
set_false_path -hold -from [get_ports rst_n]

# Scan chains, static in functional mode. They take the partition budget of
# the other pins so that the chain ends stay timed once the flow stitches them.
set_input_delay {*}$core -max 650 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 650 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
