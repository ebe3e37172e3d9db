# Physical flow

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_NUM_BANKS ?= 8
HRB_ROOT := $(CURDIR)
OPENROAD ?= openroad

# Flops without a scan twin, and latches, are kept out of synthesis
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

FLOW_BANK_MODULES = hrb_sync hrb_reset_sync hrb_clock_gate hrb_bank_ingress hrb_probe_arb \
	hrb_remap_table hrb_tag_match hrb_row_store hrb_hit_counter \
	hrb_bank_maint hrb_bank_return hrb_bank
FLOW_BANK_RTL ?= $(foreach module,$(FLOW_BANK_MODULES),$(HRB_ROOT)/rtl/$(module).sv)
FLOW_BANK_SDC ?= $(HRB_ROOT)/constraints/hrb_bank_func.sdc
FLOW_TOP_RTL ?= $(filter-out $(HRB_ROOT)/rtl/hrb_bank.sv,$(sort $(wildcard $(HRB_ROOT)/rtl/*.sv)))
FLOW_TOP_SDC ?= $(HRB_ROOT)/constraints/hrb_top_func.sdc

FLOW_BANK_RESULTS = build/hrb_bank/results/asap7/hrb_bank/base
FLOW_TOP_RESULTS = build/hrb_top/results/asap7/hrb_top/base
FLOW_BANK_VIEWS = build/hrb_bank/views

FLOW_LIB = flow/lib/synth.tcl flow/lib/pins.tcl flow/lib/rows.tcl flow/lib/scan_swap.tcl flow/lib/scan_stitch.tcl flow/lib/supplies.tcl

flow_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(HRB_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(HRB_ROOT)/build/$(1) HRB_ROOT=$(HRB_ROOT) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(FLOW_DONT_USE)' HRB_NUM_BANKS=$(FLOW_NUM_BANKS) \
	VERILOG_FILES='$(2)' SDC_FILE=$(3)

# Run ORFS targets for one stage when the content of its inputs changed.
# $(1) level, $(2) stage, $(3) input files, $(4) config.mk section that ends
# the stage's settings, $(5) ORFS targets, $(6) result, $(7) RTL, $(8) SDC
define flow_stage
	@mkdir -p build/$(1)/stamps
	@hash=$$( { for file in $(3); do echo "== $${file#$(HRB_ROOT)/}"; cat $$file; done; \
	    awk '/^# $(4)$$/ { exit } { print }' flow/$(1)/config.mk; \
	    echo '$(FLOW_DONT_USE) $(FLOW_NUM_BANKS)'; } | sha256sum | cut -c1-16 ); \
	stamp=build/$(1)/stamps/$(2); \
	if [ -f $(6) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "[$(1)] $(2) is up to date ($$hash)"; \
	else \
	  echo "[$(1)] $(2) starts ($$hash)"; \
	  rm -f $$stamp; \
	  $(call flow_orfs,$(1),$(7),$(8)) $(5) && echo $$hash > $$stamp; \
	fi
endef

.PHONY: synth-bank floorplan-bank place-bank cts-bank route-bank fill-bank finish-bank abstract-bank report-bank
.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top trim-top finish-top report-top check-floorplan-top
.PHONY: ci-flow ci-checks-bad check-floorplan check-floorplan-bad report-bank picture-bank picture-top bus-slack-top bus-report-top
.PHONY: bump-sources-top

synth-bank:
	$(call flow_stage,hrb_bank,synth,$(FLOW_BANK_RTL) $(FLOW_BANK_SDC) flow/lib/synth.tcl,Floorplan,do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_BANK_RESULTS)/1_synth.odb,$(FLOW_BANK_RTL),$(FLOW_BANK_SDC))
	@cp $(FLOW_BANK_RESULTS)/1_2_yosys.v build/hrb_bank/synth.v
	@HRB_ODB=$(FLOW_BANK_RESULTS)/1_synth.odb $(OPENROAD) -exit -no_splash flow/lib/count_cells.tcl \
	  | grep -v '^OpenROAD\|^Features\|^This program\|^Components' | tee build/hrb_bank/synth_cells.txt

floorplan-bank: synth-bank
	$(call flow_stage,hrb_bank,floorplan,build/hrb_bank/stamps/synth $(FLOW_LIB) flow/hrb_bank/setup.tcl flow/hrb_bank/floorplan.tcl flow/hrb_bank/pdn.tcl,Placement,do-floorplan,$(FLOW_BANK_RESULTS)/2_floorplan.odb,$(FLOW_BANK_RTL),$(FLOW_BANK_SDC))

place-bank: floorplan-bank
	$(call flow_stage,hrb_bank,place,build/hrb_bank/stamps/floorplan $(FLOW_LIB),Clock tree,do-place do-3_6_place_repair_timing,$(FLOW_BANK_RESULTS)/3_6_place_repair_timing.odb,$(FLOW_BANK_RTL),$(FLOW_BANK_SDC))

# Placed database and reports of the partition
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_SLOW_LIBS = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
	$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)

# Clock tree, routing and GDS of the partition
FLOW_BANK_PLACE = build/hrb_bank/stamps/place flow/lib/post_cts.tcl flow/lib/sram_clocks.tcl flow/lib/split_gates.tcl flow/hrb_bank/clock.tcl

cts-bank: place-bank
	@cp $(FLOW_BANK_RESULTS)/3_6_place_repair_timing.odb $(FLOW_BANK_RESULTS)/3_place.odb
	$(call flow_stage,hrb_bank,cts,$(FLOW_BANK_PLACE),Routing,do-cts,$(FLOW_BANK_RESULTS)/4_cts.odb,$(FLOW_BANK_RTL),$(FLOW_BANK_SDC))

route-bank: cts-bank
	$(call flow_stage,hrb_bank,route,build/hrb_bank/stamps/cts flow/hrb_bank/fastroute.tcl,Finishing,do-5_1_grt do-5_2_route,$(FLOW_BANK_RESULTS)/5_2_route.odb,$(FLOW_BANK_RTL),$(FLOW_BANK_SDC))

# Fill cells go in as a stage of their own, so that a repair on the routed
# partition can come before them
fill-bank: route-bank
	$(call flow_stage,hrb_bank,fill,build/hrb_bank/stamps/route,End,do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_BANK_RESULTS)/5_route.odb,$(FLOW_BANK_RTL),$(FLOW_BANK_SDC))

finish-bank: eco-bank
	$(call flow_stage,hrb_bank,finish,build/hrb_bank/stamps/eco,End,do-finish do-gds,$(FLOW_BANK_RESULTS)/6_final.gds,$(FLOW_BANK_RTL),$(FLOW_BANK_SDC))
	@cp $(FLOW_BANK_RESULTS)/6_final.odb build/hrb_bank/final.odb
	@cp $(FLOW_BANK_RESULTS)/6_final.gds build/hrb_bank/final.gds
	@cp $(FLOW_BANK_RESULTS)/6_final.v build/hrb_bank/final.v

build/hrb_bank/placed.odb: place-bank
	@cp $(FLOW_BANK_RESULTS)/3_6_place_repair_timing.odb $@

# CI: the partition through placement, held to its constraints, macros, supplies and floorplan
ci-flow: place-bank
	@cp $(FLOW_BANK_RESULTS)/3_6_place_repair_timing.odb build/hrb_bank/placed.odb
	@echo "[hrb_bank] checking the placed partition"
	@set -o pipefail; HRB_ODB=build/hrb_bank/placed.odb HRB_SDC=$(FLOW_BANK_SDC) HRB_LIBS='$(FLOW_SLOW_LIBS)' \
	  PLATFORM_DIR=$(FLOW_PLATFORM) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) \
	  flow/lib/ci_checks.tcl 2>&1 | grep -v '^read_liberty\|STA-1212' | tee build/hrb_bank/ci_checks.log
	@! grep -E 'unconstrained endpoint|not found|no clock|Error|ERROR' \
	  build/hrb_bank/ci_checks.log || { echo "[hrb_bank] FAIL constraints"; exit 1; }
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad ci-checks-bad

# The CI checks must reject a placement and constraints with known faults
ci-checks-bad: build/hrb_bank/placed.odb
	@echo "[check] a partition with a moved macro and an unconnected ground pin must fail"
	@HRB_ODB=build/hrb_bank/placed.odb HRB_SDC=$(FLOW_BANK_SDC) HRB_LIBS='$(FLOW_SLOW_LIBS)' \
	  HRB_FAULT=tests/cases/ci_fault_layout.tcl PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/lib/ci_checks.tcl \
	  > build/hrb_bank/ci_fault_layout.log 2>&1; test $$? -ne 0
	@grep -E '^FAIL macros .* overlap' build/hrb_bank/ci_fault_layout.log
	@grep -E '^FAIL .* is rotated' build/hrb_bank/ci_fault_layout.log
	@grep -E '^FAIL .*/VSS is not on a GROUND net' build/hrb_bank/ci_fault_layout.log
	@echo "[check] constraints naming a missing port must fail"
	@HRB_ODB=build/hrb_bank/placed.odb HRB_SDC=tests/cases/ci_fault_constraints.sdc HRB_LIBS='$(FLOW_SLOW_LIBS)' \
	  PLATFORM_DIR=$(FLOW_PLATFORM) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/lib/ci_checks.tcl 2>&1 \
	  | grep -E 'not found|unconstrained endpoint' | head -5 | grep . 
	@echo "[check] both faults rejected as expected"

check-floorplan:
	@python3 scripts/check_floorplan.py hrb_bank $(FLOW_BANK_RESULTS)/2_1_floorplan.odb \
	  build/hrb_bank/placed.odb flow/hrb_bank/config.mk

# The check must reject a floorplan that breaks its targets
check-floorplan-bad:
	@echo "[check] a floorplan that breaks its targets must fail"
	@! python3 scripts/check_floorplan.py --facts tests/cases/floorplan_bad.json
	@echo "[check] rejected as expected"

# Timing, size and global-route overflow of the placed partition
report-bank: build/hrb_bank/placed.odb
	@mkdir -p build/hrb_bank/reports_flow
	@HRB_ODB=build/hrb_bank/placed.odb HRB_SDC=$(FLOW_BANK_SDC) HRB_LIBS='$(FLOW_SLOW_LIBS)' \
	  HRB_GLOBAL_ROUTE=1 HRB_CONGESTION=build/hrb_bank/reports_flow/congestion.rpt HRB_SETUP=flow/hrb_bank/setup.tcl \
	  PLATFORM_DIR=$(FLOW_PLATFORM) MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M5 \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/lib/report.tcl 2>&1 \
	  | grep -v '^read_liberty' > build/hrb_bank/reports_flow/placed.txt
	@grep '^summary' build/hrb_bank/reports_flow/placed.txt

# Partition views for the top, written from the placed partition one corner a session
FLOW_CORNER_LIBS_slow = $(FLOW_SLOW_LIBS)
FLOW_CORNER_LIBS_fast = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_FF_nldm_*.lib*) \
	$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_FF_nldm_*.lib*) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)
FLOW_CORNER_LIBS_typical = $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_*.lib*) \
	$(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_*.lib*) \
	$(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_64x64,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)

# CI takes the views of the placed partition, and make signoff those of the
# routed one (FLOW_BANK_ABSTRACT=final)
FLOW_BANK_ABSTRACT ?= placed
FLOW_BANK_ABSTRACT_ODB = $(if $(filter final,$(FLOW_BANK_ABSTRACT)),build/hrb_bank/final.odb,build/hrb_bank/placed.odb)

abstract-bank: $(if $(filter final,$(FLOW_BANK_ABSTRACT)),finish-bank,place-bank)
	@mkdir -p $(FLOW_BANK_VIEWS)
	@[ $(FLOW_BANK_ABSTRACT) = final ] || cp $(FLOW_BANK_RESULTS)/3_6_place_repair_timing.odb build/hrb_bank/placed.odb
	@echo "[hrb_bank] views from $(FLOW_BANK_ABSTRACT_ODB)"
	@for corner in slow fast typical; do \
	  case $$corner in slow) libs='$(FLOW_CORNER_LIBS_slow)';; fast) libs='$(FLOW_CORNER_LIBS_fast)';; \
	    *) libs='$(FLOW_CORNER_LIBS_typical)';; esac; \
	  lef=; [ $$corner = slow ] && lef=$(FLOW_BANK_VIEWS)/hrb_bank.lef; \
	  env HRB_ODB=$(FLOW_BANK_ABSTRACT_ODB) HRB_ROUTED=$(if $(filter final,$(FLOW_BANK_ABSTRACT)),1,0) \
	    HRB_SDC=$(FLOW_BANK_SDC) HRB_LIBS="$$libs" HRB_CORNER=$$corner \
	    HRB_LIB_OUT=$(FLOW_BANK_VIEWS)/hrb_bank_$$corner.lib $${lef:+HRB_LEF_OUT=$$lef} \
	    PLATFORM_DIR=$(FLOW_PLATFORM) $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/lib/abstract.tcl \
	    > build/hrb_bank/views/$$corner.log 2>&1 || { tail -20 build/hrb_bank/views/$$corner.log; exit 1; }; \
	  tail -1 build/hrb_bank/views/$$corner.log; \
	done

# Top level, with the partition as a hard macro
FLOW_TOP_INPUTS = $(FLOW_LIB) flow/hrb_top/setup.tcl flow/hrb_top/floorplan.tcl flow/hrb_top/pre_global_place.tcl flow/hrb_top/global_place_post.tcl flow/hrb_top/pdn.tcl flow/hrb_top/place.tcl flow/hrb_top/legalize.tcl flow/hrb_top/home_cells.tcl flow/hrb_top/reset_tree.tcl

synth-top: abstract-bank
	$(call flow_stage,hrb_top,synth,$(FLOW_TOP_RTL) $(FLOW_TOP_SDC) flow/lib/synth.tcl $(FLOW_BANK_VIEWS)/hrb_bank.lef $(FLOW_BANK_VIEWS)/hrb_bank_slow.lib,Floorplan,do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_TOP_RESULTS)/1_synth.odb,$(FLOW_TOP_RTL),$(FLOW_TOP_SDC))
	@cp $(FLOW_TOP_RESULTS)/1_2_yosys.v build/hrb_top/synth.v
	@HRB_ODB=$(FLOW_TOP_RESULTS)/1_synth.odb $(OPENROAD) -exit -no_splash flow/lib/count_cells.tcl \
	  | grep -v '^OpenROAD\|^Features\|^This program\|^Components' | tee build/hrb_top/synth_cells.txt

floorplan-top: synth-top
	$(call flow_stage,hrb_top,floorplan,build/hrb_top/stamps/synth $(FLOW_TOP_INPUTS),Placement,do-floorplan,$(FLOW_TOP_RESULTS)/2_floorplan.odb,$(FLOW_TOP_RTL),$(FLOW_TOP_SDC))

place-top: floorplan-top
	$(call flow_stage,hrb_top,place,build/hrb_top/stamps/floorplan $(FLOW_TOP_INPUTS),Clock tree,do-place,$(FLOW_TOP_RESULTS)/3_place.odb,$(FLOW_TOP_RTL),$(FLOW_TOP_SDC))
	@cp $(FLOW_TOP_RESULTS)/3_place.odb build/hrb_top/placed.odb

# Long buses of the top: slack through each bus at the slow corner, on the
# placed top with ideal clocks, and lengths and layers on the routed top
bus-slack-top:
	@HRB_ODB=build/hrb_top/placed.odb HRB_SDC=$(FLOW_TOP_SDC) HRB_CLOCK_TREE=0 \
	  HRB_LIBS='$(filter-out %fakeram_256x128.lib %fakeram7_64x256.lib %fakeregfile_64x64.lib,$(FLOW_SLOW_LIBS)) $(FLOW_BANK_VIEWS)/hrb_bank_slow.lib' \
	  HRB_SETUP=flow/hrb_top/setup.tcl PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) scripts/bus_slack.tcl 2>&1 | grep '^bus:'

# Inside slack of the partition's pin groups at SS and FF, for the timing
# budgets document
partition-pin-slack:
	@for corner in SS FF; do \
	  case $$corner in SS) libs='$(FLOW_CORNER_LIBS_slow)';; *) libs='$(FLOW_CORNER_LIBS_fast)';; esac; \
	  HRB_CORNER=$$corner HRB_LIBS="$$libs" HRB_ODB=build/hrb_bank/final.odb HRB_SDC=$(FLOW_BANK_SDC) \
	    HRB_SPEF=build/signoff/hrb_bank/parasitics/$$corner.spef \
	    $(OPENROAD) -exit -no_splash -threads 2 scripts/partition_pin_slack.tcl \
	    > build/hrb_bank/pin_slack_$$corner.log 2>&1 || { tail -3 build/hrb_bank/pin_slack_$$corner.log; exit 1; }; \
	  grep '^inside:' build/hrb_bank/pin_slack_$$corner.log; \
	done

bus-report-top:
	@HRB_ODB=build/hrb_top/final.odb $(OPENROAD) -exit -no_splash scripts/bus_report.tcl > build/hrb_top/bus_report.log 2>&1
	@python3 scripts/bus_report.py build/hrb_top/bus_report.log

# Layout pictures of the routed levels, for runs/
FLOW_LAYERS = $(FLOW_PLATFORM)/KLayout/asap7.lyp
PYTHON_EXE ?= python3

picture-bank:
	$(PYTHON_EXE) scripts/layout_picture.py build/hrb_bank/final.gds $(FLOW_LAYERS) runs/hrb_bank_routed.png 400

picture-top:
	$(PYTHON_EXE) scripts/layout_picture.py build/hrb_top/final.gds $(FLOW_LAYERS) runs/hrb_top_routed.png 640 "M6 M7"
	$(PYTHON_EXE) scripts/clock_picture.py $(FLOW_TOP_RESULTS)/6_final.def runs/hrb_top_clock.png 480

# Clock tree, routing and GDS of the top
FLOW_TOP_PLACE = build/hrb_top/stamps/place flow/lib/post_cts.tcl flow/lib/split_gates.tcl flow/hrb_top/clock.tcl \
	flow/hrb_top/trunk.tcl flow/hrb_top/balance.tcl flow/hrb_top/post_cts.tcl flow/hrb_top/launch_hold.tcl

cts-top: place-top
	$(call flow_stage,hrb_top,cts,$(FLOW_TOP_PLACE),Routing,do-cts,$(FLOW_TOP_RESULTS)/4_cts.odb,$(FLOW_TOP_RTL),$(FLOW_TOP_SDC))

# Global routing of the top runs in a session of its own (global_route.tcl)
FLOW_TOP_GRT = build/hrb_top/stamps/cts flow/hrb_top/global_route.tcl flow/hrb_top/fastroute.tcl \
	flow/hrb_top/global_route_post.tcl flow/hrb_top/bank_clock_guides.tcl flow/hrb_top/setup.tcl \
	flow/hrb_top/grt_repair.tcl
FLOW_TOP_GRT_ITERATIONS ?= 20
# Slew and capacitance repair on the global routes (grt_repair.tcl), to a
# margin that covers sign-off's extraction (a third more slew than the
# global routes' estimate on run top-42)
FLOW_TOP_GRT_REPAIR ?= 1
FLOW_TOP_GRT_MARGINS = HRB_GRT_SLEW_MARGIN=35 HRB_GRT_CAP_MARGIN=20
FLOW_TOP_LIBS_slow = $(filter-out %fakeram_256x128.lib %fakeram7_64x256.lib %fakeregfile_64x64.lib,$(FLOW_SLOW_LIBS)) $(FLOW_BANK_VIEWS)/hrb_bank_slow.lib
FLOW_TOP_LIBS_fast = $(filter-out %fakeram_256x128.lib %fakeram7_64x256.lib %fakeregfile_64x64.lib,$(FLOW_CORNER_LIBS_fast)) $(FLOW_BANK_VIEWS)/hrb_bank_fast.lib
FLOW_TOP_SETTING = $(shell sed -n 's/^export $(1) *= *//p' flow/hrb_top/config.mk)

grt-top: cts-top
	@hash=$$( { for file in $(FLOW_TOP_GRT); do echo "== $$file"; cat $$file; done; \
	    echo '$(FLOW_TOP_GRT_ITERATIONS) $(FLOW_TOP_GRT_REPAIR) $(FLOW_TOP_GRT_MARGINS) $(FLOW_DONT_USE)'; \
	    echo '$(call FLOW_TOP_SETTING,HRB_HOLD_CELLS) $(call FLOW_TOP_SETTING,HOLD_SLACK_MARGIN)'; } | sha256sum | cut -c1-16 ); \
	stamp=build/hrb_top/stamps/grt; \
	if [ -f $(FLOW_TOP_RESULTS)/5_1_grt.odb ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "[hrb_top] grt is up to date ($$hash)"; \
	else \
	  echo "[hrb_top] grt starts ($$hash)"; \
	  rm -f $$stamp $(FLOW_TOP_RESULTS)/5_1_grt.odb; \
	  mkdir -p build/hrb_top/reports_flow; \
	  HRB_ROOT=$(HRB_ROOT) PLATFORM_DIR=$(FLOW_PLATFORM) HRB_IN=$(FLOW_TOP_RESULTS)/4_cts.odb \
	    HRB_OUT=$(FLOW_TOP_RESULTS)/5_1_grt.odb HRB_SDC=$(FLOW_TOP_RESULTS)/4_cts.sdc \
	    HRB_LIBS_SLOW='$(FLOW_TOP_LIBS_slow)' HRB_LIBS_FAST='$(FLOW_TOP_LIBS_fast)' \
	    HRB_HOLD_CELLS='$(call FLOW_TOP_SETTING,HRB_HOLD_CELLS)' HOLD_SLACK_MARGIN='$(call FLOW_TOP_SETTING,HOLD_SLACK_MARGIN)' \
	    HRB_GRT_REPAIR=$(FLOW_TOP_GRT_REPAIR) $(FLOW_TOP_GRT_MARGINS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    HRB_GRT_REPAIR_REPORT=build/hrb_top/reports_flow/grt_repair \
	    HRB_CONGESTION=build/hrb_top/reports_flow/congestion.rpt HRB_GRT_ITERATIONS=$(FLOW_TOP_GRT_ITERATIONS) \
	    MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/hrb_top/global_route.tcl \
	    > build/hrb_top/grt.log 2>&1 || { tail -20 build/hrb_top/grt.log; exit 1; }; \
	  cp $(FLOW_TOP_RESULTS)/4_cts.sdc $(FLOW_TOP_RESULTS)/5_1_grt.sdc; \
	  grep -A12 'Final congestion report' build/hrb_top/grt.log | grep Total; \
	  echo $$hash > $$stamp; \
	fi

route-top: grt-top
	$(call flow_stage,hrb_top,route,build/hrb_top/stamps/grt flow/hrb_top/size_drivers.tcl,Finishing,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_TOP_RESULTS)/5_route.odb,$(FLOW_TOP_RTL),$(FLOW_TOP_SDC))

# Partition clock arrival trim on the routed top (trim.tcl), into 5_route.odb
FLOW_TOP_TRIM_TARGET ?= 6

trim-top: route-top
	@hash=$$( { for file in build/hrb_top/stamps/route flow/hrb_top/trim.tcl flow/lib/extract.tcl $(FLOW_TOP_SDC); do \
	    echo "== $$file"; cat $$file; done; echo '$(FLOW_TOP_TRIM_TARGET) $(FLOW_TOP_LIBS_slow)'; } | sha256sum | cut -c1-16 ); \
	stamp=build/hrb_top/stamps/trim; \
	if [ -f $(FLOW_TOP_RESULTS)/5_4_trim.odb ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "[hrb_top] trim is up to date ($$hash)"; \
	else \
	  echo "[hrb_top] trim starts ($$hash)"; \
	  rm -f $$stamp $(FLOW_TOP_RESULTS)/5_4_trim.odb; \
	  mkdir -p build/hrb_top/trim; \
	  HRB_ROOT=$(HRB_ROOT) PLATFORM_DIR=$(FLOW_PLATFORM) NUM_CORES=$(NUM_CORES) \
	    HRB_IN=$(FLOW_TOP_RESULTS)/5_3_fillcell.odb HRB_OUT=$(FLOW_TOP_RESULTS)/5_4_trim.odb \
	    HRB_LIBS='$(FLOW_TOP_LIBS_slow)' HRB_SDC=$(FLOW_TOP_SDC) HRB_TRIM_DIR=build/hrb_top/trim \
	    HRB_TRIM_TARGET=$(FLOW_TOP_TRIM_TARGET) \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/hrb_top/trim.tcl \
	    > build/hrb_top/trim.log 2>&1 || { tail -20 build/hrb_top/trim.log; exit 1; }; \
	  grep -E '^trim: .*(swapped|latest)' build/hrb_top/trim.log | tail -3; \
	  cp $(FLOW_TOP_RESULTS)/5_4_trim.odb $(FLOW_TOP_RESULTS)/5_route.odb; \
	  echo $$hash > $$stamp; \
	fi

finish-top: trim-top
	$(call flow_stage,hrb_top,finish,build/hrb_top/stamps/trim flow/hrb_top/final.tcl build/hrb_bank/final.gds,End,do-finish do-gds,$(FLOW_TOP_RESULTS)/6_final.gds,$(FLOW_TOP_RTL),$(FLOW_TOP_SDC))
	@cp $(FLOW_TOP_RESULTS)/6_final.odb build/hrb_top/final.odb
	@cp $(FLOW_TOP_RESULTS)/6_final.gds build/hrb_top/final.gds
	@cp $(FLOW_TOP_RESULTS)/6_final.v build/hrb_top/final.v

# Timing and size of the placed top, with the partition's slow view
report-top:
	@mkdir -p build/hrb_top/reports_flow
	@HRB_ODB=build/hrb_top/placed.odb HRB_SDC=$(FLOW_TOP_SDC) \
	  HRB_LIBS='$(filter-out %fakeram_256x128.lib %fakeram7_64x256.lib %fakeregfile_64x64.lib,$(FLOW_SLOW_LIBS)) $(FLOW_BANK_VIEWS)/hrb_bank_slow.lib' \
	  HRB_GLOBAL_ROUTE=0 HRB_SETUP=flow/hrb_top/setup.tcl PLATFORM_DIR=$(FLOW_PLATFORM) \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/lib/report.tcl 2>&1 \
	  | grep -v '^read_liberty' > build/hrb_top/reports_flow/placed.txt
	@grep '^summary' build/hrb_top/reports_flow/placed.txt

check-floorplan-top:
	@python3 scripts/check_floorplan.py hrb_top $(FLOW_TOP_RESULTS)/2_1_floorplan.odb \
	  build/hrb_top/placed.odb flow/hrb_top/config.mk

# Feed points of the top's mesh for signoff/hrb_top.toml: a bump grid of 50 um
# a rail and 16 um pads, printed for pasting under [power]
bump-sources-top:
	@HRB_ODB=$(FLOW_TOP_RESULTS)/2_floorplan.odb HRB_BUMP_PITCH=50 HRB_BUMP_PAD=16 \
	  $(OPENROAD) -exit -no_splash scripts/bump_sources.tcl | grep -E '^(sources|  \[|\])'
