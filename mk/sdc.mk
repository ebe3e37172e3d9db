# Constraint checks before routing

SDC_BANK_PLACED = build/hrb_bank/results/asap7/hrb_bank/base/3_6_place_repair_timing.odb
SDC_TOP_PLACED = build/hrb_top/results/asap7/hrb_top/base/3_6_place_repair_timing.odb

# Take the placed database where there is one, else the synthesized netlist
SDC_EARLY_BANK ?= $(firstword $(wildcard $(SDC_BANK_PLACED)) build/hrb_bank/synth.v)
SDC_EARLY_TOP ?= $(firstword $(wildcard $(SDC_TOP_PLACED)) build/hrb_top/synth.v)

# Cores for each run; signoff takes every core when this is empty
SDC_EARLY_JOBS ?=
sdc_jobs = $(if $(SDC_EARLY_JOBS),-j $(SDC_EARLY_JOBS))

.PHONY: sdc-early sdc-early-bank sdc-early-top

sdc-early: sdc-early-bank sdc-early-top

sdc-early-bank:
	@echo "[sdc] hrb_bank early check on $(SDC_EARLY_BANK)"
	signoff run signoff/hrb_bank.toml --early $(SDC_EARLY_BANK) $(sdc_jobs) --out build/signoff/hrb_bank.early

sdc-early-top:
	@echo "[sdc] hrb_top early check on $(SDC_EARLY_TOP)"
	signoff run signoff/hrb_top.toml --early $(SDC_EARLY_TOP) $(sdc_jobs) --out build/signoff/hrb_top.early
