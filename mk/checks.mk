# Project checks beside signoff

CHECK_BUILD := build/checks
CHECK_SIGNOFF := build/signoff
CHECK_THREADS ?= 4
export CHECK_THREADS

# Final views of both levels, as the signoff runs write them
CHECK_TOP_NETLIST ?= $(CHECK_SIGNOFF)/hrb_top/layout/final.v
CHECK_BANK_NETLIST ?= $(CHECK_SIGNOFF)/hrb_bank/layout/final.v
CHECK_TOP_PARASITICS ?= $(CHECK_SIGNOFF)/hrb_top/parasitics
CHECK_BANK_PARASITICS ?= $(CHECK_SIGNOFF)/hrb_bank/parasitics
CHECK_TOP_ODB ?= build/hrb_top/final.odb
CHECK_BANK_ODB ?= build/hrb_bank/final.odb

# Partition floorplan
CHECK_FLOORPLAN_ODB ?= build/hrb_bank/results/asap7/hrb_bank/base/2_1_floorplan.odb
CHECK_PLACED_ODB ?= build/hrb_bank/placed.odb

CHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CHECK_MODELS := $(sort $(wildcard rtl/models/*.sv))
CHECK_CELLS := $(CHECK_BUILD)/cells/asap7_cells.v

.PHONY: checks checks-bad check-xreset check-xreset-rtl check-xreset-netlist check-slvt check-utilization
.PHONY: check-scan check-scan-bank check-scan-top check-skew check-skew-bank check-skew-top check-flat
.PHONY: check-idle-power check-bank-clock check-latency-netlist check-latency-sdf checks-bad-latency

checks: check-xreset check-slvt check-utilization check-scan check-skew check-bank-clock check-flat check-idle-power \
  check-latency-netlist check-latency-sdf

# Stop with a FAIL line when an input file is missing. $(1) check, $(2) files
define check_inputs
	@for file in $(2); do \
	  [ -f $$file ] || { echo "$(1): FAIL, $$file does not exist"; exit 1; }; \
	done
endef

# Netlist of a placed level, for trial runs before the final views exist. The
# database is not a prerequisite, so that a trial never starts the flow.
.PHONY: check-always
$(CHECK_BUILD)/netlists/%_placed.v: check-always
	$(call check_inputs,netlist,build/$*/placed.odb)
	@mkdir -p $(dir $@)
	@echo "read_db build/$*/placed.odb; write_verilog $@" > $(CHECK_BUILD)/netlists/$*_write.tcl
	@$(OPENROAD) -exit -no_splash $(CHECK_BUILD)/netlists/$*_write.tcl > $(CHECK_BUILD)/netlists/$*_write.log 2>&1
	@echo "netlist: wrote $@ from build/$*/placed.odb"

# Four-state reset check. $(1) run name, $(2) sources
define xreset_run
	@mkdir -p $(CHECK_BUILD)/xreset
	@echo "check-xreset: $(1) build"
	@iverilog -g2012 -o $(CHECK_BUILD)/xreset/$(1).vvp -s checks_xreset_tb $(2) tests/cases/checks_xreset_tb.sv \
	  2>&1 | grep -v "sorry: constant selects" || true
	@timeout 1800 vvp -n $(CHECK_BUILD)/xreset/$(1).vvp > $(CHECK_BUILD)/xreset/$(1).log 2>&1; \
	  grep -E "^(xreset|check-xreset)" $(CHECK_BUILD)/xreset/$(1).log
	@grep -q "^check-xreset: PASS" $(CHECK_BUILD)/xreset/$(1).log || \
	  { echo "check-xreset: FAIL in the $(1) run"; exit 1; }
endef

check-xreset: check-xreset-rtl check-xreset-netlist

check-xreset-rtl:
	$(call xreset_run,rtl,$(CHECK_RTL) $(CHECK_MODELS) tests/bank/ICGx1_ASAP7_75t_L.sv)

check-xreset-netlist: $(filter $(CHECK_BUILD)/%,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	$(call check_inputs,check-xreset,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	@python3 scripts/cell_models.py $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	$(call xreset_run,netlist,$(CHECK_CELLS) $(CHECK_MODELS) $(CHECK_BANK_NETLIST) $(CHECK_TOP_NETLIST))

# SLVT share over both levels
check-slvt: $(filter $(CHECK_BUILD)/%,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	@python3 scripts/check_slvt.py $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)

# Starting utilization of the partition, measured as the floorplan check does
check-utilization:
	@python3 scripts/check_utilization.py $(CHECK_FLOORPLAN_ODB) $(CHECK_PLACED_ODB) flow/hrb_bank/config.mk

# Scan shift through every chain of each level
check-scan: check-scan-bank check-scan-top

check-scan-bank: $(filter $(CHECK_BUILD)/%,$(CHECK_BANK_NETLIST))
	$(call check_inputs,check-scan hrb_bank,$(CHECK_BANK_NETLIST))
	@python3 scripts/cell_models.py $(CHECK_CELLS) $(CHECK_BANK_NETLIST)
	@python3 scripts/check_scan.py hrb_bank $(CHECK_BUILD)/scan/hrb_bank $(CHECK_CELLS) $(CHECK_BANK_NETLIST)

check-scan-top: $(filter $(CHECK_BUILD)/%,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	$(call check_inputs,check-scan hrb_top,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	@python3 scripts/cell_models.py $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	@python3 scripts/check_scan.py hrb_top $(CHECK_BUILD)/scan/hrb_top $(CHECK_CELLS) \
	  $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)

# Clock skew and insertion at the port registers of each level
check-skew: check-skew-bank check-skew-top

check-skew-bank:
	@python3 scripts/check_skew.py hrb_bank $(CHECK_BUILD)/skew/hrb_bank $(CHECK_BANK_ODB) \
	  $(CHECK_BANK_PARASITICS) constraints/hrb_bank_func.sdc constraints/hrb_bank_shift.sdc

check-skew-top:
	@python3 scripts/check_skew.py hrb_top $(CHECK_BUILD)/skew/hrb_top $(CHECK_TOP_ODB) \
	  $(CHECK_TOP_PARASITICS) constraints/hrb_top_func.sdc constraints/hrb_top_shift.sdc

# Slew and arrival window at the partitions' clock pins on the routed top
CHECK_BANK_VIEWS ?= build/hrb_bank/views

check-bank-clock:
	@python3 scripts/check_bank_clock.py $(CHECK_BUILD)/bank_clock $(CHECK_TOP_ODB) $(CHECK_TOP_PARASITICS) \
	  constraints/hrb_top_func.sdc $(CHECK_BANK_VIEWS)

# Flat timing across both levels
check-flat:
	@python3 scripts/check_flat.py $(CHECK_BUILD)/flat $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) \
	  $(CHECK_TOP_PARASITICS) $(CHECK_BANK_PARASITICS) constraints/hrb_top_func.sdc constraints/hrb_top_shift.sdc

# Idle standard-cell power against the workload's, from the bench on the final netlists
check-idle-power: $(filter $(CHECK_BUILD)/%,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	$(call check_inputs,check-idle-power,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	@python3 scripts/cell_models.py $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	@python3 scripts/check_idle_power.py $(CHECK_BUILD)/power $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) \
	  $(CHECK_TOP_PARASITICS) $(CHECK_BANK_PARASITICS) constraints/hrb_top_func.sdc

# Hit latency of every bank from every lane on the final netlists, after the same bench on the RTL
check-latency-netlist: $(filter $(CHECK_BUILD)/%,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	$(call check_inputs,check-latency-netlist,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	@python3 scripts/cell_models.py $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	@python3 scripts/check_latency.py $(CHECK_BUILD)/latency $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)

# The same with delays at SS from both levels' parasitics (about 14 minutes, 10 of them in Icarus's SDF annotation)
check-latency-sdf: $(filter $(CHECK_BUILD)/%,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	$(call check_inputs,check-latency-sdf,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	@python3 scripts/cell_models.py $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST)
	@python3 scripts/check_latency.py $(CHECK_BUILD)/latency_sdf $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) \
	  $(CHECK_TOP_PARASITICS) $(CHECK_BANK_PARASITICS) constraints/hrb_top_func.sdc

# Bad inputs that each check must reject. $(1) name, $(2) command
define check_rejects
	@echo "checks-bad: $(1)"
	@if $(2) > $(CHECK_BUILD)/bad/$(1).log 2>&1; then \
	  cat $(CHECK_BUILD)/bad/$(1).log; echo "checks-bad: FAIL, $(1) was accepted"; exit 1; \
	fi; grep -E "FAIL|does not flush|reaches neither|clock domains" $(CHECK_BUILD)/bad/$(1).log | sed 's/^/  /' | tail -3
endef

CHECK_BAD_PLACED := $(CHECK_BUILD)/netlists/hrb_bank_placed.v

checks-bad: $(CHECK_BAD_PLACED)
	@mkdir -p $(CHECK_BUILD)/bad

	@# a response station whose out_valid flop has lost its reset
	@sed "/out_valid <= 1'b0;/d" rtl/hrb_rsp_station.sv > $(CHECK_BUILD)/bad/hrb_rsp_station.sv
	$(call check_rejects,xreset_lost_reset,$(MAKE) --no-print-directory check-xreset-rtl \
	  CHECK_BUILD=$(CHECK_BUILD)/bad CHECK_RTL="$(filter-out rtl/hrb_rsp_station.sv,$(CHECK_RTL)) $(CHECK_BUILD)/bad/hrb_rsp_station.sv")

	$(call check_rejects,slvt_share,python3 scripts/check_slvt.py tests/cases/checks_slvt_bad.v tests/cases/checks_slvt_bad.v)
	$(call check_rejects,utilization,python3 scripts/check_utilization.py --facts tests/cases/checks_utilization_bad.json)

	@# a chain cut at one scan input, a scan flop whose enable is tied low, and one on another clock
	@sed -E "0,/\.SI\([^)]*\)/s//.SI(1'b0)/" $(CHECK_BAD_PLACED) > $(CHECK_BUILD)/bad/scan_cut.v
	@sed -E "0,/\.SE\([^)]*\)/s//.SE(1'b0)/" $(CHECK_BAD_PLACED) > $(CHECK_BUILD)/bad/scan_enable.v
	@sed "0,/\.CLK(clk)/s//.CLK(wake)/" $(CHECK_BAD_PLACED) > $(CHECK_BUILD)/bad/scan_clock.v
	@python3 scripts/cell_models.py $(CHECK_CELLS) $(CHECK_BAD_PLACED) > /dev/null
	$(call check_rejects,scan_cut,python3 scripts/check_scan.py hrb_bank \
	  $(CHECK_BUILD)/bad/scan_cut $(CHECK_CELLS) $(CHECK_BUILD)/bad/scan_cut.v)
	$(call check_rejects,scan_enable,python3 scripts/check_scan.py hrb_bank \
	  $(CHECK_BUILD)/bad/scan_enable $(CHECK_CELLS) $(CHECK_BUILD)/bad/scan_enable.v)
	$(call check_rejects,scan_clock,python3 scripts/check_scan.py hrb_bank \
	  $(CHECK_BUILD)/bad/scan_clock $(CHECK_CELLS) $(CHECK_BUILD)/bad/scan_clock.v)

	$(call check_rejects,skew_unrouted,python3 scripts/check_skew.py hrb_bank $(CHECK_BUILD)/bad/skew \
	  $(CHECK_PLACED_ODB) $(CHECK_BUILD)/bad/no_parasitics constraints/hrb_bank_func.sdc constraints/hrb_bank_shift.sdc)
	$(call check_rejects,flat_unrouted,python3 scripts/check_flat.py $(CHECK_BUILD)/bad/flat build/hrb_top/synth.v \
	  build/hrb_bank/synth.v $(CHECK_BUILD)/bad/no_parasitics $(CHECK_BUILD)/bad/no_parasitics \
	  constraints/hrb_top_func.sdc constraints/hrb_top_shift.sdc)
	$(call check_rejects,idle_power_unrouted,python3 scripts/check_idle_power.py $(CHECK_BUILD)/bad/power $(CHECK_CELLS) \
	  build/hrb_top/synth.v build/hrb_bank/synth.v $(CHECK_BUILD)/bad/no_parasitics $(CHECK_BUILD)/bad/no_parasitics \
	  constraints/hrb_top_func.sdc)

	@# a partition clock branch with forty times its routed resistance, as on a thin layer
	@mkdir -p $(CHECK_BUILD)/bad/bank_clock_spef
	@for corner in SS TT FF; do \
	  python3 tests/cases/spef_scale_net.py $(CHECK_TOP_PARASITICS)/$$corner.spef \
	    $(CHECK_BUILD)/bad/bank_clock_spef/$$corner.spef clk_bank_u_bank2 40 || exit 1; \
	done
	$(call check_rejects,bank_clock_thin_branch,python3 scripts/check_bank_clock.py $(CHECK_BUILD)/bad/bank_clock \
	  $(CHECK_TOP_ODB) $(CHECK_BUILD)/bad/bank_clock_spef constraints/hrb_top_func.sdc $(CHECK_BANK_VIEWS))
	@$(MAKE) --no-print-directory checks-bad-latency
	@echo "checks-bad: PASS, every bad input was rejected"

# Latency cases on the final top netlist
checks-bad-latency: $(filter $(CHECK_BUILD)/%,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	$(call check_inputs,checks-bad latency,$(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST))
	@mkdir -p $(CHECK_BUILD)/bad

	@# bank 3's response valid delayed by one more register, and passed around its port register
	@sed -E '/gen_bank\[3\]\.u_rsp_station\/stage_valid\$$_SDFF_PP0_ /{:a;/;/!{N;ba};s/^(.*\.CLK\(([^)]*)\).*)\.D\(([^)]*)\)(.*)$$/\1.D(latency_extra_d)\4\n SDFHx1_ASAP7_75t_L latency_extra_reg (.CLK(\2), .D(\3), .QN(latency_extra_n), .SE(1'"'"'b0), .SI(1'"'"'b0));\n INVx1_ASAP7_75t_L latency_extra_inv (.A(latency_extra_n), .Y(latency_extra_d));/}' \
	  $(CHECK_TOP_NETLIST) > $(CHECK_BUILD)/bad/latency_extra_stage.v
	@sed -E '/gen_bank\[3\]\.u_rsp_station\/out_valid\$$_SDFF_PP0_ /{:a;/;/!{N;ba};s/^ *SDFHx1_ASAP7_75t_L (\S+ ) .*\.QN\(([^)]*)\).*\.D\(([^)]*)\).*$$/ INVx1_ASAP7_75t_L \1 (.A(\3), .Y(\2));/}' \
	  $(CHECK_TOP_NETLIST) > $(CHECK_BUILD)/bad/latency_bypass.v
	@[ "$$(grep -c 'latency_extra_reg' $(CHECK_BUILD)/bad/latency_extra_stage.v)" = 1 ] && \
	  [ "$$(grep -c 'INVx1_ASAP7_75t_L .gen_bank.3..u_rsp_station/out_valid' $(CHECK_BUILD)/bad/latency_bypass.v)" = 1 ] || \
	  { echo "checks-bad: FAIL, an edit of the top netlist for the latency cases did not apply"; exit 1; }
	@python3 scripts/cell_models.py $(CHECK_CELLS) $(CHECK_TOP_NETLIST) $(CHECK_BANK_NETLIST) > /dev/null
	$(call check_rejects,latency_extra_stage,python3 scripts/check_latency.py $(CHECK_BUILD)/bad/latency_extra_stage \
	  $(CHECK_CELLS) $(CHECK_BUILD)/bad/latency_extra_stage.v $(CHECK_BANK_NETLIST))
	$(call check_rejects,latency_bypass,python3 scripts/check_latency.py $(CHECK_BUILD)/bad/latency_bypass \
	  $(CHECK_CELLS) $(CHECK_BUILD)/bad/latency_bypass.v $(CHECK_BANK_NETLIST))
	$(call check_rejects,latency_extra_stage_sdf,python3 scripts/check_latency.py \
	  $(CHECK_BUILD)/bad/latency_extra_stage_sdf $(CHECK_CELLS) $(CHECK_BUILD)/bad/latency_extra_stage.v \
	  $(CHECK_BANK_NETLIST) $(CHECK_TOP_PARASITICS) $(CHECK_BANK_PARASITICS) constraints/hrb_top_func.sdc)
