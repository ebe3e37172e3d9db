# hrb_bank partition: the specification's limits
kind = "block"
kit = "asap7"

# twice the partition's estimate of 24,000 cells
cells = 48000

[limits]
# the top takes 1.7% of the 2.5% per rail
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for IR, estimates from the requirements
[power.macro_mw]
fakeram_256x128 = 5.0
fakeram7_64x256 = 4.0
fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: the partition at the specification's 53% starting
# utilization (81.6 by 161.1 um, 13,108.5 um2 measured), which closure keeps
[[goal]]
figure = "die_area_um2"
max = 13200
