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
			grep -E "^(FAIL|TOP TEST|lookups|operations|wake|handshake|reset|fill|fifo|late copy)" $(TOP_BUILD)/run$$banks.$$seed.log; \
			grep -q "^TOP TEST PASS" $(TOP_BUILD)/run$$banks.$$seed.log || exit 1; \
		done; \
	done

# Build the bench of top-test at eight banks on a copy of the top with one
# file edited, run seed 1 and expect a given failure. $(1) case, $(2) file,
# $(3) sed script, $(4) failure that the run must print
TOP_HOLD_BAD := $(TOP_BUILD)/hold_bad
comma := ,

define hold_reject
	@mkdir -p $(TOP_HOLD_BAD)/$(1)
	@sed $(3) $(2) > $(TOP_HOLD_BAD)/$(1)/$(notdir $(2))
	@! cmp -s $(2) $(TOP_HOLD_BAD)/$(1)/$(notdir $(2)) || { echo "ahb-hold-bad: FAIL, the $(1) edit did not apply"; exit 1; }
	@echo "ahb-hold-bad: building the top with $(1), 8 banks"
	@verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -DTEST_EIGHT -DTEST_BANKS=8 -Itests/top --Mdir $(TOP_HOLD_BAD)/$(1)/obj8 --top-module top_unit_tb \
	  $(TOP_TEST_MODELS) $(filter-out $(2),$(TOP_RTL)) $(TOP_HOLD_BAD)/$(1)/$(notdir $(2)) tests/top/top_unit_tb.sv \
	  > $(TOP_HOLD_BAD)/$(1)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(TOP_HOLD_BAD)/$(1)/build.log; echo "ahb-hold-bad: FAIL, the build failed"; exit 1; }
	@echo "ahb-hold-bad: $(1), 8 banks, seed 1"
	@$(TOP_HOLD_BAD)/$(1)/obj8/Vtop_unit_tb +verilator+seed+1 > $(TOP_HOLD_BAD)/$(1)/run8.1.log 2>&1; \
	  grep -m2 "^$(4)" $(TOP_HOLD_BAD)/$(1)/run8.1.log; grep -E "^(handshake|TOP TEST)" $(TOP_HOLD_BAD)/$(1)/run8.1.log
	@! grep -q "^TOP TEST PASS" $(TOP_HOLD_BAD)/$(1)/run8.1.log || { echo "ahb-hold-bad: FAIL, $(1) was accepted"; exit 1; }
	@grep -q "^$(4)" $(TOP_HOLD_BAD)/$(1)/run8.1.log || { echo "ahb-hold-bad: FAIL, $(1) failed without \"$(4)\""; exit 1; }
	@echo "ahb-hold-bad: $(1) rejected"
endef

.PHONY: ahb-hold-bad

# The payload check must fail on a top whose request synchronizer is a single
# flop, since the register block then takes the payload one edge sooner. The
# read data check must fail on a register block that acknowledges a list read
# at the edge at which the swap engine loads the entry, one edge before the
# read data is loaded, and on one that acknowledges a sampler read at the
# edge that takes it, one edge before its data is loaded.
ahb-hold-bad:
	$(call hold_reject,one_flop_sync,rtl/hrb_top.sv,'/hrb_sync u_req_sync (/$(comma)/);/c\  always_ff @(posedge clk) xfer_req_seen <= ~north_rst & xfer_req;',FAIL: payload)
	$(call hold_reject,early_list_ack,rtl/hrb_csr.sv,'s/if ((access & ~list_access & ~sample_access) | list_read_done | sample_read)/if ((access \& ~list_access \& ~sample_access) | list_read | sample_read)/',FAIL: rdata)
	$(call hold_reject,early_sample_ack,rtl/hrb_csr.sv,'s/if ((access & ~list_access & ~sample_access) | list_read_done | sample_read)/if ((access \& ~list_access) | list_read_done)/',FAIL: rdata)
	@echo "ahb-hold-bad: PASS, the three broken handshakes were rejected"

# Run the bench of top-test on a broken copy of one top file and expect one
# of its checks to fail. $(1) case, $(2) sed expression, $(3) FAIL line,
# $(4) file, rtl/hrb_top.sv when empty
top_reject_file = $(or $(4),rtl/hrb_top.sv)

define top_reject
	@mkdir -p $(TOP_BUILD)/$(1)
	@sed '$(2)' $(top_reject_file) > $(TOP_BUILD)/$(1)/$(notdir $(top_reject_file))
	@! cmp -s $(top_reject_file) $(TOP_BUILD)/$(1)/$(notdir $(top_reject_file)) || { echo "$(1): FAIL, the edit did not apply"; exit 1; }
	@echo "$(1): building the broken top, 8 banks"
	@verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -DTEST_EIGHT -DTEST_BANKS=8 -Itests/top --Mdir $(TOP_BUILD)/$(1)/obj8 --top-module top_unit_tb \
	  $(TOP_TEST_MODELS) $(filter-out $(top_reject_file),$(TOP_RTL)) $(TOP_BUILD)/$(1)/$(notdir $(top_reject_file)) tests/top/top_unit_tb.sv \
	  > $(TOP_BUILD)/$(1)/build.log 2>&1 \
	  || { grep -m5 '%Error' $(TOP_BUILD)/$(1)/build.log; echo "$(1): FAIL, the build failed"; exit 1; }
	@echo "$(1): 8 banks, seed 1"
	@$(TOP_BUILD)/$(1)/obj8/Vtop_unit_tb +verilator+seed+1 > $(TOP_BUILD)/$(1)/run8.1.log 2>&1; \
	  grep -m2 "^$(3)" $(TOP_BUILD)/$(1)/run8.1.log; grep -E "^(reset|fill|fifo|TOP TEST)" $(TOP_BUILD)/$(1)/run8.1.log
	@! grep -q "^TOP TEST PASS" $(TOP_BUILD)/$(1)/run8.1.log || { echo "$(1): FAIL, the broken top passed"; exit 1; }
	@grep -q "^$(3)" $(TOP_BUILD)/$(1)/run8.1.log || { echo "$(1): FAIL, the run failed without \"$(3)\""; exit 1; }
	@echo "$(1): PASS, the broken top was rejected"
endef

.PHONY: fill-reset-bad miss-fifo-bad banks-ready-bad fill-stray-bad

# fill_ready on the east strip's copy alone lets a fill return in while the
# swap engine's north copy, released one edge late, still holds it in reset
fill-reset-bad:
	$(call top_reject,fill-reset-bad,s/assign fill_ready = ~(fill_rst | east_hold\[1\]);/assign fill_ready = ~fill_rst;/,FAIL: fill return taken)

# A miss FIFO of two entries behind partitions with four return credits
# receives misses while full
miss-fifo-bad:
	$(call top_reject,miss-fifo-bad,s/localparam int RET_CREDITS = 4;/localparam int RET_CREDITS = 2;/,FAIL: miss in bank)

# A lane ingress that registers the OR of the bank_ready flags lets lanes in
# while the last bank still sweeps
banks-ready-bad:
	$(call top_reject,banks-ready-bad,s/banks_ready_q <= &bank_ready_copy;/banks_ready_q <= |bank_ready_copy;/,FAIL: lane handshake,rtl/hrb_lane_ingress.sv)

# A swap engine that takes every staged return, outstanding or not, installs
# the wrong rows that the bench offers for IDs with no request outstanding
fill-stray-bad:
	$(call top_reject,fill-stray-bad,s/assign fill_accept = fill_staged_valid & fill_outstanding\[fill_staged_id\];/assign fill_accept = fill_staged_valid;/,FAIL: partition model errors,rtl/hrb_swap_engine.sv)
