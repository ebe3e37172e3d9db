include = "signoff/hrb_bank.limits.toml"
design = "designs/hrb_bank.json"

[files]
synth = "build/hrb_bank/synth.v"
odb = "build/hrb_bank/final.odb"
gds = "build/hrb_bank/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hrb_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrb_bank_shift.sdc"]

# macros with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# partition budgets: 650 ps outside for the top register and its long wire,
# 350 ps inside for a register at the pin (derived in the specification)
[[timing.port]]
name = ["req_*", "credit", "maint_*", "ret_*", "wake", "bank_id", "bank_ready"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 60

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.65]
load_ff = 30

# scan chains run from and to the top's scan pins; static in func, where
# they take the other pins' budget so that the stitched chain ends stay timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 60

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 60

[[timing.port]]
name = ["clk", "rst_n", "scan_*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 60

# scan flops and chains are added in the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# raw reset into the partition's own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through hrb_reset_sync"

# in test mode the synchronizer passes the pin straight through
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizer, and the tester holds the reset steady while it shifts"

# power under the sustained workload: the bench's 3,000-cycle window of
# uniform lookups, which it marks with workload_start_ns and workload_end_ns
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
