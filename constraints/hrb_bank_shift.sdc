# hrb_bank scan shift mode

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift holds every scan mux on the chain and opens every clock gate. Test
# mode hands the reset pin straight to the registers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drive every input like a top-level pin. Set hrb_port_drivers to 0 to
# leave the drivers out, as for writing the partition's timing views.
if {![info exists ::hrb_port_drivers] || $::hrb_port_drivers} {
  set driven [get_ports {clk rst_n}]
  foreach group {west_inputs east_inputs north_inputs scan_inputs} {
    set driven [concat $driven [set $group]]
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $driven
}

# Load each output with its long wire to the top
set_load 60 [concat $west_outputs $east_outputs $north_outputs $scan_outputs]
set_load 30 $south_outputs

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Scan chains, from and to the top's scan pins
set_input_delay {*}$core -max 4000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 4000 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Functional pins keep their wires and top registers in shift
set functional_inputs [concat $west_inputs $east_inputs $north_inputs]
set functional_outputs [concat $west_outputs $south_outputs $east_outputs $north_outputs]
set_input_delay {*}$core -max 650 $functional_inputs
set_input_delay {*}$core -min 0 $functional_inputs
set_output_delay {*}$core -max 650 $functional_outputs
set_output_delay {*}$core -min 0 $functional_outputs

# The tester holds the reset during shift and changes it only between shift
# sequences. Test mode passes it to every register, within the scan pins'
# 4 ns of the 10 ns shift cycle.
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n]
# A reset has no hold check against the shift clock.
set_false_path -hold -from [get_ports rst_n]
