# Lock-step check of the root clock gates

# The top before its root clock gates, rebuilt from git with every module
# renamed, so that both tops can share one simulation. The patches give the
# base the registered list read of the register block, which moves a list
# read's acknowledge by one clk edge, the swap engine's fill port register,
# which moves every fill return's buffer write by one edge, the two-entry
# miss ports, which take a grant while a port waits for miss_ready, and the
# registered ready flags with the lane ingress's copies of them, which raise
# lane_ready two edges later after reset, the swap list's registered read
# port, which moves a list read's acknowledge by one more edge and paces the
# walk, the register block's sampler read, acknowledged one edge later, and
# the AHB slave's address phase held over the fabric reset's release, which
# serves a transfer sampled in the synchronizer's window.
GATE_BASE := 044accb
GATE_BASE_PATCHES := tests/cases/gate_base_list_read.patch tests/cases/gate_base_fill_stage.patch \
	tests/cases/gate_base_miss_ports.patch tests/cases/gate_base_ready_stage.patch \
	tests/cases/gate_base_read_port.patch tests/cases/gate_base_sample_read.patch \
	tests/cases/gate_base_ahb_release.patch
GATE_BUILD := build/gate_equivalence
GATE_BANK_COUNTS ?= 8 6
GATE_SEEDS ?= 1 2 3 4
GATE_CYCLES ?= 200000
GATE_BASE_FILES = $(shell git show $(GATE_BASE):design.json | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))")
GATE_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
GATE_MODELS := $(sort $(wildcard rtl/models/*.sv)) tests/bank/ICGx1_ASAP7_75t_L.sv

.PHONY: gate-equivalence gate-equivalence-bad gate-equivalence-run

$(GATE_BUILD)/base_$(GATE_BASE).sv: $(GATE_BASE_PATCHES)
	@rm -rf $(GATE_BUILD)/base
	@mkdir -p $(GATE_BUILD)/base
	@[ -n "$(GATE_BASE_FILES)" ] || { echo "gate-equivalence: FAIL, no file list at $(GATE_BASE)"; exit 1; }
	@set -o pipefail; git archive $(GATE_BASE) $(GATE_BASE_FILES) | tar -x -C $(GATE_BUILD)/base
	@for patch in $(GATE_BASE_PATCHES); do \
	  patch -s -p1 -d $(GATE_BUILD)/base < $$patch \
	    || { echo "gate-equivalence: FAIL, $$patch did not apply"; exit 1; }; \
	done
	@set -o pipefail; (cd $(GATE_BUILD)/base && cat $(GATE_BASE_FILES)) | sed -E 's/\bhrb_/base_hrb_/g' > $@.tmp
	@mv $@.tmp $@
	@echo "gate-equivalence: base RTL of $(GATE_BASE) with $(GATE_BASE_PATCHES) in $@"

# Build the lock-step bench for each bank count. $(1) build folder, $(2) RTL
# of the gated top
define gate_build
	@mkdir -p $(1)
	@for banks in $(GATE_BANK_COUNTS); do \
	  echo "gate-equivalence: building $$banks banks in $(1)"; \
	  verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -O1 -CFLAGS -O1 -DGATE_BANKS=$$banks --Mdir $(1)/obj$$banks --top-module gate_equivalence_tb \
	    $(GATE_MODELS) $(GATE_BUILD)/base_$(GATE_BASE).sv $(2) tests/top/gate_equivalence_tb.sv > $(1)/build$$banks.log 2>&1 \
	    || { grep -m5 '%Error' $(1)/build$$banks.log; echo "gate-equivalence: FAIL, the build failed"; exit 1; }; \
	done
endef

# Every output of both tops compared at every edge, from the same stimulus
gate-equivalence: $(GATE_BUILD)/base_$(GATE_BASE).sv
	$(call gate_build,$(GATE_BUILD),$(GATE_RTL))
	@$(MAKE) --no-print-directory gate-equivalence-run GATE_RUN_DIR=$(GATE_BUILD)

# Run each seed at each bank count, and stop at the first failure
gate-equivalence-run:
	@for banks in $(GATE_BANK_COUNTS); do \
	  for seed in $(GATE_SEEDS); do \
	    echo "gate-equivalence: $$banks banks, seed $$seed"; \
	    $(GATE_RUN_DIR)/obj$$banks/Vgate_equivalence_tb +verilator+seed+$$seed +seed=$$seed +cycles=$(GATE_CYCLES) \
	      > $(GATE_RUN_DIR)/run$$banks.$$seed.log 2>&1; \
	    status=$$?; \
	    grep -E "^(gate-equivalence|  base|  gated|GATE)" $(GATE_RUN_DIR)/run$$banks.$$seed.log | tail -6; \
	    [ $$status -eq 0 ] && grep -q "^GATE EQUIVALENCE PASS" $(GATE_RUN_DIR)/run$$banks.$$seed.log || exit 1; \
	  done; \
	done

# Run the check on a top with one enable broken, and expect it to stop with a
# given message. $(1) case, $(2) sed expression, $(3) message, $(4) file that
# the expression edits
define gate_reject
	@mkdir -p $(GATE_BUILD)/bad/$(1)
	@sed "$(2)" $(4) > $(GATE_BUILD)/bad/$(1)/$(notdir $(4))
	@! cmp -s $(4) $(GATE_BUILD)/bad/$(1)/$(notdir $(4)) || { echo "gate-equivalence-bad: FAIL, the $(1) edit did not apply"; exit 1; }
	$(call gate_build,$(GATE_BUILD)/bad/$(1),$(filter-out $(4),$(GATE_RTL)) $(GATE_BUILD)/bad/$(1)/$(notdir $(4)))
	@echo "gate-equivalence-bad: $(1), 8 banks, seed 1"
	@if $(GATE_BUILD)/bad/$(1)/obj8/Vgate_equivalence_tb +verilator+seed+1 +seed=1 +cycles=$(GATE_CYCLES) \
	  > $(GATE_BUILD)/bad/$(1)/run8.1.log 2>&1; then \
	  echo "gate-equivalence-bad: FAIL, $(1) was accepted"; exit 1; \
	fi
	@grep -E "^(gate-equivalence: FAIL|  base|  gated)" $(GATE_BUILD)/bad/$(1)/run8.1.log
	@grep -q "$(3)" $(GATE_BUILD)/bad/$(1)/run8.1.log || { echo "gate-equivalence-bad: FAIL, $(1) stopped without \"$(3)\""; exit 1; }
	@echo "gate-equivalence-bad: $(1) rejected"
endef

# The check must stop on an output that differs when a register that takes
# a late input sits behind a root gate that does not open for it (the return
# stage behind the miss merge's gate, the lane skid, the sampler's table
# without the clear in its gate's enable), when a gate's enable misses the
# register that opens it a cycle ahead (row launch payload, fill buffers,
# maintenance launch payload, read result, the swap list's read port without
# the register request, the response and return stages without the lane
# credits, the return stage's hold two cycles short of a held miss), and
# when fill_ready stays low past its two cycles after a core
# reset, and on a lane gate that never closes
gate-equivalence-bad: GATE_BANK_COUNTS = 8
gate-equivalence-bad: $(GATE_BUILD)/base_$(GATE_BASE).sv
	$(call gate_reject,merge_stage_gated,s/posedge stage_clk/posedge clk/,differs,rtl/hrb_miss_merge.sv)
	$(call gate_reject,lane_skid_gated,s/always_ff @(posedge free_clk)/always_ff @(posedge clk)/,differs,rtl/hrb_lane_ingress.sv)
	$(call gate_reject,sampler_clear_gated,s/(rst | clear | seen)/(rst | seen)/,differs,rtl/hrb_miss_sampler.sv)
	$(call gate_reject,launch_without_wake,s/launch_gate_enable = lane_wake/launch_gate_enable = |row_req_valid/,differs,rtl/hrb_top.sv)
	$(call gate_reject,fill_without_busy,s/fill_active = busy | start | /fill_active = start | /,differs,rtl/hrb_swap_engine.sv)
	$(call gate_reject,fill_without_launch,s/fill_active = busy | start | stage_a_valid/fill_active = busy | start/,differs,rtl/hrb_swap_engine.sv)
	$(call gate_reject,response_without_credits,s/<= lookup_pending ? /<= 1'b0 ? /;s/response_wake <= lookup_pending | /response_wake <= /,differs,rtl/hrb_top.sv)
	$(call gate_reject,return_without_credits,s/return_trigger = lookup_pending_relay | /return_trigger = /,differs,rtl/hrb_top.sv)
	$(call gate_reject,return_hold_short,s/RETURN_HOLD = 6;/RETURN_HOLD = 2;/,differs,rtl/hrb_top.sv)
	$(call gate_reject,csr_without_read,s/ | mread_start | mread_busy;/ | mread_start;/,differs,rtl/hrb_csr.sv)
	$(call gate_reject,swap_without_request,s/swap_gate_enable = north_reset_open | xfer_req_seen | /swap_gate_enable = north_reset_open | /,differs,rtl/hrb_top.sv)
	$(call gate_reject,fill_ready_through_drain,s/(fill_rst | east_hold\[1\])/(fill_rst | east_hold[1] | fill_drain)/,fill_ready differs,rtl/hrb_top.sv)
	$(call gate_reject,lane_always_open,s/lane_gate_enable = west_reset_open | /lane_gate_enable = 1'b1 | /,still open,rtl/hrb_top.sv)
	@echo "gate-equivalence-bad: PASS, every broken enable was rejected"

# No root gate enable may have a combinational path from a top input or a
# partition output, since the gates' copies see the clock about 240 ps ahead
# of their registers. $(1) output folder, $(2) RTL
GATE_ENABLE_MODELS := rtl/models/fakeram_256x128.sv rtl/models/fakeram7_64x256.sv rtl/models/fakeregfile_64x64.sv \
	tests/bank/ICGx1_ASAP7_75t_L.sv
GATE_ENABLE_GATES := lane launch station merge sampler swap fill csr response return

define gate_enable_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@cd $(1) && yosys -q -l yosys.log \
	  -p "read_slang --top hrb_top --blackboxed-module hrb_bank $(abspath $(2) $(GATE_ENABLE_MODELS)); script $(abspath scripts/check_gate_enables.ys)" \
	  > /dev/null 2>&1 \
	  || { grep -m3 ERROR $(abspath $(1))/yosys.log; echo "check-gate-enables: FAIL, yosys stopped"; exit 1; }
	@failed=0; for gate in $(GATE_ENABLE_GATES); do \
	  late=$$(cat $(1)/$$gate.inputs $(1)/$$gate.partitions | sed 's|^hrb_top/||' | tr '\n' ' '); \
	  if [ -n "$$late" ]; then echo "check-gate-enables: u_$${gate}_gate takes $$late"; failed=1; \
	  else echo "check-gate-enables: u_$${gate}_gate, registers only"; fi; \
	done; [ $$failed -eq 0 ] || { echo "check-gate-enables: FAIL"; exit 1; }
endef

.PHONY: check-gate-enables check-gate-enables-bad

check-gate-enables:
	$(call gate_enable_run,$(GATE_BUILD)/enables,$(GATE_RTL))
	@echo "check-gate-enables: PASS"

# The check must fail on the enables of run top-23, with ret_valid and
# lane_valid as terms, and on the response and return stages' gates opened
# by the valids that they take
check-gate-enables-bad:
	@mkdir -p $(GATE_BUILD)/enables_bad
	@sed -e 's/merge_gate_enable = east_reset_open | /merge_gate_enable = east_reset_open | (|ret_valid) | /' \
	  -e 's/lane_gate_enable = west_reset_open | /lane_gate_enable = west_reset_open | (|lane_valid) | /' \
	  -e 's/response_gate_enable = south_reset_open | /response_gate_enable = south_reset_open | (|bank_rsp_valid) | /' \
	  -e 's/return_gate_enable = east_reset_open | /return_gate_enable = east_reset_open | (|ret_valid) | /' \
	  rtl/hrb_top.sv > $(GATE_BUILD)/enables_bad/hrb_top.sv
	@if $(MAKE) --no-print-directory check-gate-enables-run GATE_ENABLE_DIR=$(GATE_BUILD)/enables_bad/run \
	  GATE_ENABLE_RTL="$(filter-out rtl/hrb_top.sv,$(GATE_RTL)) $(GATE_BUILD)/enables_bad/hrb_top.sv"; then \
	  echo "check-gate-enables-bad: FAIL, the late terms were accepted"; exit 1; \
	fi
	@echo "check-gate-enables-bad: PASS, the late terms were rejected"

.PHONY: check-gate-enables-run
check-gate-enables-run:
	$(call gate_enable_run,$(GATE_ENABLE_DIR),$(GATE_ENABLE_RTL))
