# hrb_top functional mode

# Core and fabric clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 1666 [get_ports hclk]
foreach clock {clk hclk} {
  set_clock_uncertainty -setup 30 [get_clocks $clock]
  set_clock_uncertainty -hold 8 [get_clocks $clock]
}

# Scan shift is off in functional operation, so only the functional leg of
# each scan mux is timed. The flow sets HRB_SCAN_FREE and leaves scan_en
# free, so that repair buffers it, which a constant would hide, and repairs
# hold on the shift paths.
if {![info exists ::env(HRB_SCAN_FREE)]} {
  # Shift is off
  set_case_analysis 0 [get_ports scan_en]
}

# Test mode's reset bypass is off, so only the synchronized resets are timed
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port groups by interface
set lane_inputs [get_ports {lane_valid* lane_key* lane_tag*}]
set lane_outputs [get_ports lane_ready*]
set response_outputs [get_ports {rsp_valid* rsp_lane* rsp_tag* rsp_data*}]
set miss_inputs [get_ports miss_ready*]
set miss_outputs [get_ports {miss_valid* miss_key* miss_lane* miss_tag*}]
set fill_inputs [get_ports {fill_req_ready fill_valid fill_id* fill_data*}]
set fill_outputs [get_ports {fill_req_valid fill_req_key* fill_req_id* fill_ready}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp*}]

# Drive every input from a mid-size buffer. Set hrb_port_drivers to 0 to
# leave the drivers out.
if {![info exists ::hrb_port_drivers] || $::hrb_port_drivers} {
  set driven [get_ports {clk hclk rst_n hresetn scan_in*}]
  foreach group {lane_inputs miss_inputs fill_inputs ahb_inputs} {
    set driven [concat $driven [set $group]]
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $driven
}

# Output loads
set_load 5 [concat $lane_outputs $response_outputs $miss_outputs $fill_outputs]
set_load 10 [concat $ahb_outputs [get_ports scan_out*]]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Lookup lanes, west
set_input_delay {*}$core -max 400 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 400 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# Responses, south
set_output_delay {*}$core -max 400 $response_outputs
set_output_delay {*}$core -min 0 $response_outputs

# Miss ports, east
set_input_delay {*}$core -max 550 $miss_inputs
set_input_delay {*}$core -min 0 $miss_inputs
set_output_delay {*}$core -max 550 $miss_outputs
set_output_delay {*}$core -min 0 $miss_outputs

# Fill port, east
set_input_delay {*}$core -max 550 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 550 $fill_outputs
set_output_delay {*}$core -min 0 $fill_outputs

# AHB-Lite, north, on the fabric clock
set_input_delay {*}$fabric -max 750 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 750 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Register handshake between the clocks. The request, the acknowledge and
# each reset status cross through a two-flop synchronizer, and every path
# between the domains is bounded to one core cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Every other path from hclk into clk carries the address, write flag and
# write data, which leave on the hclk edge that raises the request. Every
# clk register takes them only at the second edge after the first one at
# which u_req_sync can see the request, so they get two core cycles less
# 300 ps for the uncertainty and the clock skew that the bound ignores (see
# Timing budgets, Resets and crossings). The bound names the synchronizers,
# not the payload flops, because the flow's scan swap replaces every
# payload flop and an exception on its pins would be lost.
set_max_delay 1700 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_pins {u_req_sync/*/D u_fabric_up_sync/*/D}]
# The two clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# The resets are asynchronous and reach the timer only at the synchronizers'
# clear pins. The assertion must get to the top's synchronizers and to every
# partition pin within 400 ps, which leaves each partition 600 ps of the core
# cycle. lane_ready, fill_ready and ahb_hreadyout then follow through each
# synchronizer's clear, within the port budget of their registered paths.
set_max_delay 400 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# ahb_hreadyout is forced high by the raw hresetn through one gate, so that
# path gets the reset's 400 ps plus the port's 750 ps output budget.
set_max_delay 1150 -ignore_clock_latency -from [get_ports hresetn] -to [get_ports ahb_hreadyout]
# Releases are synchronized, so the resets have no hold check.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# The scan pins carry nothing in functional mode, and the tester times them
# in shift. Every chain that is connected, to a partition or stitched by the
# flow, is bounded to one cycle so that its ends stay timed. The bound to the
# outputs starts at the last flop's clock pin, since the insertion delay of
# the strips' tree (about 550 ps) is no part of a chain's own delay.
set chain_inputs {}
set chain_outputs {}
foreach input [get_ports scan_in*] {
  if {[llength [get_fanout -flat -endpoints_only -from $input]]} {
    lappend chain_inputs $input
    lappend chain_outputs [get_ports [string map {scan_in scan_out} [get_full_name $input]]]
  }
}
if {[llength $chain_inputs]} {
  set_max_delay 1000 -from $chain_inputs
  set_max_delay 1000 -ignore_clock_latency -to $chain_outputs
}

# In the flow only, the chain inputs get shift mode's hold launch, at the
# mean clock arrival, so that hold repair sees them: with no input delay the
# flow left scan_in[51] into u_swap_engine/fill_buffer[1011]/SI unrepaired,
# and shift hold missed by 95.3 ps at SS and 50.2 ps at FF (run top-40).
# Every chain but the last starts on clk in shift; the last, on hclk. The
# launch is 50 ps early: on run 40's tree this constraint gave that path
# -5.4 ps at FF with placement parasitics, 45 ps better than sign-off found
# on the routed top.
if {[info exists ::env(HRB_SCAN_FREE)] && [llength $chain_inputs]} {
  set fabric_chain_input [get_ports "scan_in\[[expr {[llength [get_ports scan_in*]] - 1}]\]"]
  foreach input $chain_inputs {
    if {[get_full_name $input] eq [get_full_name $fabric_chain_input]} {
      set_input_delay {*}$fabric -min -50 $input
    } else {
      set_input_delay {*}$core -min -50 $input
    }
  }
}
