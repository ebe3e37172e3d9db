include = "signoff/hrb_top.limits.toml"
design = "design.json"

[files]
synth = "build/hrb_top/synth.v"
odb = "build/hrb_top/final.odb"
gds = "build/hrb_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/hrb_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrb_top_shift.sdc"]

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

# the partition, hardened once and placed eight times
[[macro]]
name = "hrb_bank"
lef = "build/hrb_bank/views/hrb_bank.lef"
gds = "build/hrb_bank/final.gds"
lib = { slow = "build/hrb_bank/views/hrb_bank_slow.lib", fast = "build/hrb_bank/views/hrb_bank_fast.lib", typical = "build/hrb_bank/views/hrb_bank_typical.lib" }

# pins that the locked budgets leave out: clocks and resets, and the scan
# pins outside shift, which are bounded rather than budgeted
[[timing.port]]
name = ["clk", "hclk", "rst_n", "hresetn"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# in shift the tester times every other pin as it times the scan pins
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# scan flops and chains are added in the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# register handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave*req*"]
reason = "the fabric side's request, four-phase, through hrb_sync on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr*ack*"]
reason = "the core side's acknowledge, four-phase, through hrb_sync on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave*xfer_*"]
reason = "address, write flag and write data are held while the request is up, and the core side takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr*rdata*"]
reason = "read data is held while the acknowledge is up, and the fabric side takes it only on the synchronized acknowledge"

# each domain sees whether the other is out of reset
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset*stage2_n*", "u_fabric_reset*stage2_n*"]
reason = "reset status, a level, through hrb_sync in the other domain"

# raw resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["*u_bank*"]
reason = "each partition brings the raw reset through its own hrb_reset_sync, which the partition's own run checks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asserted asynchronously and released through hrb_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers, and the tester holds the resets steady while it shifts"

# power under the sustained workload: the bench's 3,000-cycle window of
# uniform lookups, which it marks with workload_start_ns and workload_end_ns
[power]
mode = "func"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
