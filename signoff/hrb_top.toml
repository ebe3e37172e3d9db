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
