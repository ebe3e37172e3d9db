# Constraint faults for the CI checks

source constraints/hrb_bank_func.sdc

# A budget on ports that do not exist
set_input_delay -clock clk -max 650 [get_ports lane_key*]
