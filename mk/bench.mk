# top-level testbench

# threads of each simulation build and sign-off bench run
SIM_THREADS ?= 4

.PHONY: bench bench-six

# every run of the bench through sign-off, on the RTL
bench:
	signoff run signoff/hrb_top.toml -j $(SIM_THREADS) --only design,bench --out build/signoff/bench

# the workload run with six banks, built directly with Verilator
bench-six:
	SIM_THREADS=$(SIM_THREADS) tb/bench_six.sh

# The top-level bench inside a white-box wrapper that watches every
# partition's root gate and each lane's row launch registers. Sign-off runs
# it without HRB_RTL_PROBES, whose checks need the RTL's hierarchy.
POWER_BUILD := build/power
POWER_RUNS := basic core_reset miss_stall workload
POWER_FILES := tb/hrb_top_tb.sv tests/top/gate_probe.sv tests/top/hrb_top_power_tb.sv
BENCH_RTL = $(shell jq -r '.files[]' design.json)

# Build the wrapper in $(1) on the RTL with $(2) replaced by $(3)
define power_build
	@mkdir -p $(1)
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module hrb_top_power_tb -DHRB_RTL_PROBES -j $(SIM_THREADS) -O1 -CFLAGS -O1 \
	  --Mdir $(1)/obj -o bench tests/bank/ICGx1_ASAP7_75t_L.sv rtl/models/*.sv \
	  $(filter-out $(2),$(BENCH_RTL)) $(3) $(POWER_FILES) > $(1)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(1)/build.log; echo "bench-power: FAIL, the build in $(1) failed"; exit 1; }
endef

.PHONY: bench-power bench-power-bad

bench-power: $(POWER_FILES)
	@echo "bench-power: building the wrapper on the RTL"
	$(call power_build,$(POWER_BUILD)/rtl,,)
	@for run in $(POWER_RUNS); do \
		$(POWER_BUILD)/rtl/obj/bench +test=$$run +seed=1 +period_ns=1.0 > $(POWER_BUILD)/rtl/$$run.log 2>&1; \
		grep -E "gate closed|launch registers|ERROR|BENCH" $(POWER_BUILD)/rtl/$$run.log | sed "s/^/bench-power: $$run: /"; \
		grep -v '^- ' $(POWER_BUILD)/rtl/$$run.log | tail -n 1 | grep -q '^BENCH PASS$$' \
		  || { echo "bench-power: FAIL, $$run did not pass"; exit 1; }; \
	done
	@echo "bench-power: PASS, every run passed with the gate and launch checks"

# Run the wrapper on a copy of the RTL with one file edited and expect a
# given check to fail. $(1) case, $(2) file, $(3) sed expression, $(4) run,
# $(5) failure that the run must print
define power_reject
	@mkdir -p $(POWER_BUILD)/$(1)
	@sed '$(3)' $(2) > $(POWER_BUILD)/$(1)/$(notdir $(2))
	@! cmp -s $(2) $(POWER_BUILD)/$(1)/$(notdir $(2)) || { echo "$(1): FAIL, the edit did not apply"; exit 1; }
	@echo "$(1): building the wrapper on the edited RTL"
	$(call power_build,$(POWER_BUILD)/$(1),$(2),$(POWER_BUILD)/$(1)/$(notdir $(2)))
	@echo "$(1): +test=$(4)"
	@$(POWER_BUILD)/$(1)/obj/bench +test=$(4) +seed=1 +period_ns=1.0 > $(POWER_BUILD)/$(1)/run.log 2>&1; \
	  grep -m2 "$(5)" $(POWER_BUILD)/$(1)/run.log; grep "^BENCH" $(POWER_BUILD)/$(1)/run.log
	@! grep -q "^BENCH PASS" $(POWER_BUILD)/$(1)/run.log || { echo "$(1): FAIL, the edited RTL passed"; exit 1; }
	@grep -q "$(5)" $(POWER_BUILD)/$(1)/run.log || { echo "$(1): FAIL, the run failed without \"$(5)\""; exit 1; }
	@echo "$(1): PASS, the edited RTL was rejected"
endef

# The first three cases are the mutants that the bench alone lets through,
# kept to the partition or lane that the mutant names where the edit allows
# it. The fourth drops the registered wake from the partitions' enable. A
# run without lookups must fail, because the launch check then judged nothing.
bench-power-bad: bench-power
	$(call power_reject,wake-held-bad,rtl/hrb_bank.sv,s/^    wake_q <= wake;/    wake_q <= (bank_id == 3'"'"'d0) | wake;/,basic,FAIL: partition 0 gate open)
	$(call power_reject,arb-busy-bad,rtl/hrb_probe_arb.sv,s/|| e3_read_remap || e3_read_count;/|| e3_read_remap || !e3_read_count;/,basic,FAIL: partition 2 gate open)
	$(call power_reject,row-launch-bad,rtl/hrb_lane_ingress.sv,s/assign row_launch = launch\[lane\] & (row == target_row\[0\]);/assign row_launch = launch[lane] \& ((row == target_row[0]) | (lane == 4 \&\& target_row == 0));/,basic,FAIL: lane 4 launch register of row 0 load 1)
	$(call power_reject,wake-dropped-bad,rtl/hrb_bank.sv,s/assign clock_enable = wake_q || busy/assign clock_enable = busy/,basic,FAIL: partition 0 gate closed at an edge)
	@echo "no-launch-bad: +test=reset_sweep on the RTL, which sends no lookups"
	@$(POWER_BUILD)/rtl/obj/bench +test=reset_sweep +period_ns=1.0 > $(POWER_BUILD)/rtl/no_launch.log 2>&1; \
	  grep "^BENCH FAIL" $(POWER_BUILD)/rtl/no_launch.log \
	  || { echo "no-launch-bad: FAIL, a run without launches passed the launch check"; exit 1; }
	@echo "no-launch-bad: PASS, the run without launches was rejected"
	@echo "bench-power-bad: PASS, all four edits and the run without launches were rejected"
