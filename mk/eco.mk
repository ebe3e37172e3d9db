# ECO on the routed partition

.PHONY: eco-bank

ECO_BANK_DIR = build/hrb_bank/eco
ECO_BANK_INPUTS = build/hrb_bank/stamps/fill flow/hrb_bank/eco.tcl flow/lib/extract.tcl flow/hrb_bank/fastroute.tcl \
	flow/hrb_bank/setup.tcl flow/hrb_bank/config.mk $(FLOW_BANK_SDC) /opt/signoff/sdc.tcl
ECO_BANK_SETTING = $(shell sed -n 's/^export $(1) *= *//p' flow/hrb_bank/config.mk)

# Repair the filled partition on its extracted wires, and hand it to the
# finishing stage as 5_route.odb. The copy is made on every call, because
# the fill stage writes 5_route.odb as well.
eco-bank: fill-bank
	@mkdir -p $(ECO_BANK_DIR) build/hrb_bank/stamps
	@hash=$$( { for file in $(ECO_BANK_INPUTS); do echo "== $$file"; cat $$file; done; \
	    echo '$(FLOW_DONT_USE)'; } | sha256sum | cut -c1-16 ); \
	stamp=build/hrb_bank/stamps/eco; \
	if [ -f $(FLOW_BANK_RESULTS)/5_4_eco.odb ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "[hrb_bank] eco is up to date ($$hash)"; \
	else \
	  echo "[hrb_bank] eco starts ($$hash)"; \
	  rm -f $$stamp $(FLOW_BANK_RESULTS)/5_4_eco.odb; \
	  set -o pipefail; \
	  HRB_ODB=$(FLOW_BANK_RESULTS)/5_3_fillcell.odb HRB_SPEF=$(ECO_BANK_DIR)/before.spef PLATFORM_DIR=$(FLOW_PLATFORM) \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/lib/extract.tcl > $(ECO_BANK_DIR)/extract.log 2>&1 \
	    || { tail -20 $(ECO_BANK_DIR)/extract.log; exit 1; }; \
	  env -u HRB_SCAN_FREE HRB_ROOT=$(HRB_ROOT) PLATFORM_DIR=$(FLOW_PLATFORM) HRB_ECO_DIR=$(ECO_BANK_DIR) \
	    HRB_ECO_IN=$(FLOW_BANK_RESULTS)/5_3_fillcell.odb HRB_ECO_SPEF=$(ECO_BANK_DIR)/before.spef \
	    HRB_ECO_OUT=$(FLOW_BANK_RESULTS)/5_4_eco.odb \
	    HRB_SDC=$(FLOW_BANK_SDC) HRB_LIBS_SLOW='$(FLOW_CORNER_LIBS_slow)' HRB_LIBS_FAST='$(FLOW_CORNER_LIBS_fast)' \
	    HRB_LIBS_TYPICAL='$(FLOW_CORNER_LIBS_typical)' HRB_DONT_USE='$(FLOW_DONT_USE)' \
	    HRB_HOLD_CELLS='$(call ECO_BANK_SETTING,HRB_HOLD_CELLS)' \
	    MIN_ROUTING_LAYER=$(call ECO_BANK_SETTING,MIN_ROUTING_LAYER) \
	    MAX_ROUTING_LAYER=$(call ECO_BANK_SETTING,MAX_ROUTING_LAYER) \
	    MIN_CLK_ROUTING_LAYER=$(call ECO_BANK_SETTING,MIN_CLK_ROUTING_LAYER) \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/hrb_bank/eco.tcl 2>&1 \
	    | grep --line-buffered -v 'ORD-2056\|_ASAP7_75t_R$$\|STA-1140' | tee $(ECO_BANK_DIR)/eco.log \
	    | grep --line-buffered '^ECO\|ERROR\|Error' \
	  && echo $$hash > $$stamp; \
	fi
	@cp $(FLOW_BANK_RESULTS)/5_4_eco.odb $(FLOW_BANK_RESULTS)/5_route.odb
	@cp $(FLOW_BANK_RESULTS)/5_1_grt.sdc $(FLOW_BANK_RESULTS)/5_route.sdc

# ECO on the routed top

.PHONY: eco-top

ECO_TOP_DIR = build/hrb_top/eco
ECO_TOP_INPUTS = build/hrb_top/stamps/route flow/hrb_top/eco.tcl flow/lib/extract.tcl flow/hrb_top/fastroute.tcl \
	flow/hrb_top/setup.tcl flow/hrb_top/config.mk $(FLOW_TOP_SDC) /opt/signoff/sdc.tcl \
	$(FLOW_BANK_VIEWS)/hrb_bank_slow.lib $(FLOW_BANK_VIEWS)/hrb_bank_fast.lib
ECO_TOP_SETTING = $(shell sed -n 's/^export $(1) *= *//p' flow/hrb_top/config.mk)
ECO_TOP_LIBS = $(filter-out %fakeram_256x128.lib %fakeram7_64x256.lib %fakeregfile_64x64.lib,$(FLOW_CORNER_LIBS_$(1))) \
	$(FLOW_BANK_VIEWS)/hrb_bank_$(1).lib

# Settings of the top's ECO session. $(1) folder, $(2) database written
eco_top_env = env -u HRB_SCAN_FREE HRB_ROOT=$(HRB_ROOT) PLATFORM_DIR=$(FLOW_PLATFORM) HRB_ECO_DIR=$(1) \
	HRB_ECO_IN=$(FLOW_TOP_RESULTS)/5_3_fillcell.odb HRB_ECO_OUT=$(2) HRB_SDC=$(FLOW_TOP_SDC) \
	HRB_LIBS_SLOW='$(call ECO_TOP_LIBS,slow)' HRB_LIBS_FAST='$(call ECO_TOP_LIBS,fast)' \
	HRB_DONT_USE='$(FLOW_DONT_USE)' HRB_HOLD_CELLS='$(call ECO_TOP_SETTING,HRB_HOLD_CELLS)' \
	MIN_ROUTING_LAYER=$(call ECO_TOP_SETTING,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call ECO_TOP_SETTING,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call ECO_TOP_SETTING,MIN_CLK_ROUTING_LAYER)

# Delay the launch side of the held buses' hold misses on the filled top, and
# hand it to the finishing stage as 5_route.odb, as eco-bank does
eco-top: route-top
	@mkdir -p $(ECO_TOP_DIR) build/hrb_top/stamps
	@hash=$$( { for file in $(ECO_TOP_INPUTS); do echo "== $$file"; cat $$file; done; \
	    echo '$(FLOW_DONT_USE)'; } | sha256sum | cut -c1-16 ); \
	stamp=build/hrb_top/stamps/eco; \
	if [ -f $(FLOW_TOP_RESULTS)/5_4_eco.odb ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "[hrb_top] eco is up to date ($$hash)"; \
	else \
	  echo "[hrb_top] eco starts ($$hash)"; \
	  rm -f $$stamp $(FLOW_TOP_RESULTS)/5_4_eco.odb; \
	  set -o pipefail; \
	  $(call eco_top_env,$(ECO_TOP_DIR),$(FLOW_TOP_RESULTS)/5_4_eco.odb) \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/hrb_top/eco.tcl 2>&1 \
	    | grep --line-buffered -v 'ORD-2056\|_ASAP7_75t_R$$\|STA-1140' | tee $(ECO_TOP_DIR)/eco.log \
	    | grep --line-buffered '^ECO\|ERROR\|Error' \
	  && echo $$hash > $$stamp; \
	fi
	@cp $(FLOW_TOP_RESULTS)/5_4_eco.odb $(FLOW_TOP_RESULTS)/5_route.odb
	@cp $(FLOW_TOP_RESULTS)/5_1_grt.sdc $(FLOW_TOP_RESULTS)/5_route.sdc

# The stage must stop on a delay cell moved into the channel between the
# partition rows (about ten minutes on the routed top)
.PHONY: eco-top-bad
eco-top-bad:
	@mkdir -p build/hrb_top/eco_bad
	@echo "[check] a delay cell inside the partition array must stop the top's ECO"
	@! $(call eco_top_env,build/hrb_top/eco_bad,build/hrb_top/eco_bad/eco.odb) HRB_FAULT=tests/cases/eco_top_fault.tcl \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/hrb_top/eco.tcl > build/hrb_top/eco_bad/eco.log 2>&1
	@grep 'FLW-0921' build/hrb_top/eco_bad/eco.log
	@echo "[check] rejected as expected"
