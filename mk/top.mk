# Top unit tests

TOP_RTL := rtl/hrb_sync.sv rtl/hrb_reset_sync.sv rtl/hrb_clock_gate.sv rtl/hrb_hash.sv \
	rtl/hrb_lane_ingress.sv rtl/hrb_rsp_station.sv rtl/hrb_miss_merge.sv \
	rtl/hrb_miss_sampler.sv rtl/hrb_swap_engine.sv rtl/hrb_ahb_slave.sv rtl/hrb_csr.sv \
	rtl/hrb_top.sv
TOP_TEST_MODELS := tests/top/top_test_pkg.sv tests/top/bank_model.sv tests/bank/ICGx1_ASAP7_75t_L.sv
TOP_TEST_FILES := $(TOP_TEST_MODELS) tests/top/top_unit_tb.sv tests/top/top_unit_cases.svh
TOP_BUILD := build/top
TOP_SEEDS ?= 1 2 3

.PHONY: top-lint top-test

# Lint with the partition's RTL, at both bank counts
top-lint:
	@for banks in 8 6; do \
		echo "top-lint: verilator, $$banks banks"; \
		verilator --lint-only -Wall tests/bank/lint.vlt -GNUM_BANKS=$$banks --top-module hrb_top \
			$(TOP_RTL) $(filter-out $(TOP_RTL),$(BANK_RTL)) $(BANK_MODELS) || exit 1; \
		echo "top-lint: read_slang, $$banks banks"; \
		yosys -q -p "read_slang -G NUM_BANKS=$$banks --top hrb_top $(TOP_RTL) $(filter-out $(TOP_RTL),$(BANK_RTL)) $(BANK_MODELS)" || exit 1; \
	done

$(TOP_BUILD)/obj%/Vtop_unit_tb: $(TOP_RTL) $(TOP_TEST_FILES)
	@mkdir -p $(TOP_BUILD)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		$(if $(filter 8,$*),-DTEST_EIGHT) -DTEST_BANKS=$* -Itests/top \
		--Mdir $(TOP_BUILD)/obj$* --top-module top_unit_tb \
		$(TOP_TEST_MODELS) $(TOP_RTL) tests/top/top_unit_tb.sv

# Registers over AHB, lookups, misses, sampler, swap lists and both resets against a partition model
top-test: top-lint $(TOP_BUILD)/obj8/Vtop_unit_tb $(TOP_BUILD)/obj6/Vtop_unit_tb
	@for banks in 8 6; do \
		for seed in $(TOP_SEEDS); do \
			echo "top-test: $$banks banks, seed $$seed"; \
			$(TOP_BUILD)/obj$$banks/Vtop_unit_tb +verilator+seed+$$seed > $(TOP_BUILD)/run$$banks.$$seed.log 2>&1; \
			grep -E "^(FAIL|TOP TEST|lookups|operations|wake|handshake|reset|late copy)" $(TOP_BUILD)/run$$banks.$$seed.log; \
			grep -q "^TOP TEST PASS" $(TOP_BUILD)/run$$banks.$$seed.log || exit 1; \
		done; \
	done

# The payload check must fail on a top whose request synchronizer is a single
# flop, since the register block then takes the payload one edge sooner
TOP_HOLD_BAD := $(TOP_BUILD)/hold_bad

.PHONY: ahb-hold-bad

ahb-hold-bad:
	@mkdir -p $(TOP_HOLD_BAD)
	@sed '/hrb_sync u_req_sync (/,/);/c\  always_ff @(posedge clk) xfer_req_seen <= ~north_rst & xfer_req;' \
	  rtl/hrb_top.sv > $(TOP_HOLD_BAD)/hrb_top.sv
	@! cmp -s rtl/hrb_top.sv $(TOP_HOLD_BAD)/hrb_top.sv || { echo "ahb-hold-bad: FAIL, the edit did not apply"; exit 1; }
	@echo "ahb-hold-bad: building the top with a one-flop u_req_sync, 8 banks"
	@verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -DTEST_EIGHT -DTEST_BANKS=8 -Itests/top --Mdir $(TOP_HOLD_BAD)/obj8 --top-module top_unit_tb \
	  $(TOP_TEST_MODELS) $(filter-out rtl/hrb_top.sv,$(TOP_RTL)) $(TOP_HOLD_BAD)/hrb_top.sv tests/top/top_unit_tb.sv \
	  > $(TOP_HOLD_BAD)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(TOP_HOLD_BAD)/build.log; echo "ahb-hold-bad: FAIL, the build failed"; exit 1; }
	@echo "ahb-hold-bad: 8 banks, seed 1"
	@$(TOP_HOLD_BAD)/obj8/Vtop_unit_tb +verilator+seed+1 > $(TOP_HOLD_BAD)/run8.1.log 2>&1; \
	  grep -m2 "^FAIL: payload" $(TOP_HOLD_BAD)/run8.1.log; grep -E "^(handshake|TOP TEST)" $(TOP_HOLD_BAD)/run8.1.log
	@! grep -q "^TOP TEST PASS" $(TOP_HOLD_BAD)/run8.1.log || { echo "ahb-hold-bad: FAIL, the one-flop synchronizer was accepted"; exit 1; }
	@grep -q "^FAIL: payload" $(TOP_HOLD_BAD)/run8.1.log || { echo "ahb-hold-bad: FAIL, the run failed without a payload miss"; exit 1; }
	@echo "ahb-hold-bad: PASS, the one-flop synchronizer was rejected"

# The reset check of the late-copy runs must fail on a top whose fill_ready
# follows the east strip's copy alone, since the swap engine's north copy can
# then hold it in reset while a fill return is taken
TOP_FILL_BAD := $(TOP_BUILD)/fill_reset_bad

.PHONY: fill-reset-bad

fill-reset-bad:
	@mkdir -p $(TOP_FILL_BAD)
	@sed 's/assign fill_ready = ~(fill_rst | east_hold\[1\]);/assign fill_ready = ~fill_rst;/' \
	  rtl/hrb_top.sv > $(TOP_FILL_BAD)/hrb_top.sv
	@! cmp -s rtl/hrb_top.sv $(TOP_FILL_BAD)/hrb_top.sv || { echo "fill-reset-bad: FAIL, the edit did not apply"; exit 1; }
	@echo "fill-reset-bad: building the top with fill_ready on the east copy alone, 8 banks"
	@verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -DTEST_EIGHT -DTEST_BANKS=8 -Itests/top --Mdir $(TOP_FILL_BAD)/obj8 --top-module top_unit_tb \
	  $(TOP_TEST_MODELS) $(filter-out rtl/hrb_top.sv,$(TOP_RTL)) $(TOP_FILL_BAD)/hrb_top.sv tests/top/top_unit_tb.sv \
	  > $(TOP_FILL_BAD)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(TOP_FILL_BAD)/build.log; echo "fill-reset-bad: FAIL, the build failed"; exit 1; }
	@echo "fill-reset-bad: 8 banks, seed 1"
	@$(TOP_FILL_BAD)/obj8/Vtop_unit_tb +verilator+seed+1 > $(TOP_FILL_BAD)/run8.1.log 2>&1; \
	  grep -m2 "^FAIL: fill return taken" $(TOP_FILL_BAD)/run8.1.log; grep -E "^(reset|TOP TEST)" $(TOP_FILL_BAD)/run8.1.log
	@! grep -q "^TOP TEST PASS" $(TOP_FILL_BAD)/run8.1.log || { echo "fill-reset-bad: FAIL, the early fill_ready was accepted"; exit 1; }
	@grep -q "^FAIL: fill return taken" $(TOP_FILL_BAD)/run8.1.log || { echo "fill-reset-bad: FAIL, the run failed without a fill return in reset"; exit 1; }
	@echo "fill-reset-bad: PASS, the early fill_ready was rejected"
