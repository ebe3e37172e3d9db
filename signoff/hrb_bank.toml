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
