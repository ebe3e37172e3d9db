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
