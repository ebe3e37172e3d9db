# hrb_top scan shift mode

# Shift clocks from the tester
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
foreach clock {clk hclk} {
  set_clock_uncertainty -setup 30 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Shift holds every scan mux on the chain and opens every clock gate. Test
# mode hands each reset pin straight to its registers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port groups. The last chain holds the fabric clock's flops, since the
# stitcher gives the larger domain the lower chain numbers.
set fabric_chain [expr {[llength [get_ports scan_in*]] - 1}]
set fabric_scan_inputs [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_outputs [get_ports "scan_out\[$fabric_chain\]"]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set core_inputs [get_ports {lane_valid* lane_key* lane_tag* miss_ready* fill_req_ready fill_valid fill_id* fill_data*}]
set core_outputs [get_ports {lane_ready* rsp_* miss_valid* miss_key* miss_lane* miss_tag* fill_req_valid fill_req_key* fill_req_id* fill_ready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp*}]

# Drive every input from a mid-size buffer. Set hrb_port_drivers to 0 to
# leave the drivers out.
if {![info exists ::hrb_port_drivers] || $::hrb_port_drivers} {
  set driven [get_ports {clk hclk rst_n hresetn scan_in*}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $driven $core_inputs $ahb_inputs]
}

# Output loads
set_load 5 $core_outputs
set_load 10 [concat $ahb_outputs [get_ports scan_out*]]

# Tester budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Scan chains
set_input_delay {*}$core -max 2500 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 2500 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 2500 $fabric_scan_inputs
set_input_delay {*}$fabric -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric -max 2500 $fabric_scan_outputs
set_output_delay {*}$fabric -min 0 $fabric_scan_outputs

# Functional pins, held or strobed by the tester like the scan pins
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 2500 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2500 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# The chains stay within one clock, and the tester's two clocks have no
# fixed phase, so the functional paths between them are bounded as in
# functional mode.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The register handshake's held payload keeps its functional bound of two
# core cycles less 300 ps, and the synchronizers one core cycle.
set_max_delay 1700 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_req_sync/*/D u_fabric_up_sync/*/D}]
# A hold check between unrelated clocks means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The tester holds both resets during shift and changes them only between
# shift sequences. Test mode passes them to every register and clock gate
# enable, within 4 ns of the 10 ns shift cycle as in the partition, and the
# core reset keeps its 400 ps to the partition pins. One core cycle was too
# tight for the strips' reset copies, whose test bypass takes rst_n round the
# die to the root gates' enables (run top-35: 1,428 ps to u_station_gate).
set_max_delay 4000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_max_delay 400 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins *u_bank*/rst_n]
# ahb_hreadyout follows the raw hresetn through one gate, and in test mode
# lane_ready and fill_ready follow the raw rst_n through each strip's reset
# synchronizer bypass: the reset's cycle plus the tester's 2,500 ps strobe.
set_max_delay 3500 -ignore_clock_latency -from [get_ports hresetn] -to [get_ports ahb_hreadyout]
set_max_delay 3500 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {lane_ready* fill_ready}]
# A reset has no hold check against the shift clocks.
set_false_path -hold -from [get_ports {rst_n hresetn}]
