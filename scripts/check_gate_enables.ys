# Root clock gate enables and the late inputs

# The make target reads the RTL, with the partition as a black box, and runs
# this in its output folder. scan_mode is held low in functional mode, and the
# raw rst_n reaches an enable only through the reset synchronizers' test-mode
# bypass, so both are left out.
hierarchy -top hrb_top
proc
flatten
opt_clean
select -set partition_outputs t:hrb_bank %co1 t:hrb_bank %d

# lane
select -assert-count 1 w:u_lane_gate.enable
select -set cone w:u_lane_gate.enable %cie* %a
tee -q -o lane.inputs select -list @cone i:* %i i:scan_mode i:rst_n %u %d
tee -q -o lane.partitions select -list @cone @partition_outputs %i

# launch
select -assert-count 1 w:u_launch_gate.enable
select -set cone w:u_launch_gate.enable %cie* %a
tee -q -o launch.inputs select -list @cone i:* %i i:scan_mode i:rst_n %u %d
tee -q -o launch.partitions select -list @cone @partition_outputs %i

# station
select -assert-count 1 w:u_station_gate.enable
select -set cone w:u_station_gate.enable %cie* %a
tee -q -o station.inputs select -list @cone i:* %i i:scan_mode i:rst_n %u %d
tee -q -o station.partitions select -list @cone @partition_outputs %i

# merge
select -assert-count 1 w:u_merge_gate.enable
select -set cone w:u_merge_gate.enable %cie* %a
tee -q -o merge.inputs select -list @cone i:* %i i:scan_mode i:rst_n %u %d
tee -q -o merge.partitions select -list @cone @partition_outputs %i

# sampler
select -assert-count 1 w:u_sampler_gate.enable
select -set cone w:u_sampler_gate.enable %cie* %a
tee -q -o sampler.inputs select -list @cone i:* %i i:scan_mode i:rst_n %u %d
tee -q -o sampler.partitions select -list @cone @partition_outputs %i

# swap
select -assert-count 1 w:u_swap_gate.enable
select -set cone w:u_swap_gate.enable %cie* %a
tee -q -o swap.inputs select -list @cone i:* %i i:scan_mode i:rst_n %u %d
tee -q -o swap.partitions select -list @cone @partition_outputs %i

# fill
select -assert-count 1 w:u_fill_gate.enable
select -set cone w:u_fill_gate.enable %cie* %a
tee -q -o fill.inputs select -list @cone i:* %i i:scan_mode i:rst_n %u %d
tee -q -o fill.partitions select -list @cone @partition_outputs %i

# csr
select -assert-count 1 w:u_csr_gate.enable
select -set cone w:u_csr_gate.enable %cie* %a
tee -q -o csr.inputs select -list @cone i:* %i i:scan_mode i:rst_n %u %d
tee -q -o csr.partitions select -list @cone @partition_outputs %i

# response
select -assert-count 1 w:u_response_gate.enable
select -set cone w:u_response_gate.enable %cie* %a
tee -q -o response.inputs select -list @cone i:* %i i:scan_mode i:rst_n %u %d
tee -q -o response.partitions select -list @cone @partition_outputs %i

# return
select -assert-count 1 w:u_return_gate.enable
select -set cone w:u_return_gate.enable %cie* %a
tee -q -o return.inputs select -list @cone i:* %i i:scan_mode i:rst_n %u %d
tee -q -o return.partitions select -list @cone @partition_outputs %i
