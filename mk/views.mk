# Hand-off views of both levels

VIEWS_DIR := build/views
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_THREADS ?= 4
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift

# Final database, GDS and netlist of each level, and the parasitics that
# sign-off extracted from it
VIEWS_BANK_ODB ?= build/hrb_bank/final.odb
VIEWS_BANK_GDS ?= build/hrb_bank/final.gds
VIEWS_BANK_NETLIST ?= build/hrb_bank/final.v
VIEWS_BANK_SPEF ?= build/signoff/hrb_bank/parasitics
VIEWS_TOP_ODB ?= build/hrb_top/final.odb
VIEWS_TOP_GDS ?= build/hrb_top/final.gds
VIEWS_TOP_NETLIST ?= build/hrb_top/final.v
VIEWS_TOP_SPEF ?= build/signoff/hrb_top/parasitics

# Cell libraries of a corner. The SRAMs have a typical view only, which
# stands in at every corner. The top takes the partition's own view.
VIEWS_CELLS_SS = $(FLOW_CORNER_LIBS_slow)
VIEWS_CELLS_TT = $(FLOW_CORNER_LIBS_typical)
VIEWS_CELLS_FF = $(FLOW_CORNER_LIBS_fast)
VIEWS_BANK_LIBS = $(VIEWS_CELLS_$(1))
VIEWS_TOP_LIBS = $(filter-out %fakeram_256x128.lib %fakeram7_64x256.lib %fakeregfile_64x64.lib,$(VIEWS_CELLS_$(1))) \
	$(VIEWS_DIR)/hrb_bank/hrb_bank_$(1).lib

# Settings that differ between the levels
VIEWS_BANK_PHYSICAL = HRB_SUPPLY_PIECES='4.4 5.0'
VIEWS_BANK_CLOCKS = clk 1000
VIEWS_TOP_CLOCKS = clk 1000 hclk 1666
# The fabric clock's ports: AHB-Lite and the last scan chain
VIEWS_TOP_FABRIC = ahb_* scan_in\[55\] scan_out\[55\]

# Run one step with its log in $(VIEWS_LOGS)/$(1).log and print its progress.
# $(2) command
define views_step
$(2) > $(VIEWS_LOGS)/$(1).log 2>&1 \
  || { grep -v '1212' $(VIEWS_LOGS)/$(1).log | tail -15; echo "views: FAIL in $(1), see $(VIEWS_LOGS)/$(1).log"; exit 1; }; \
  grep '^views:' $(VIEWS_LOGS)/$(1).log
endef

# Write and read back every view of one level. $(1) BANK or TOP, $(2) level
define views_level
	$(call check_inputs,views,$(VIEWS_$(1)_ODB) $(VIEWS_$(1)_GDS) $(VIEWS_$(1)_NETLIST) \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_$(1)_SPEF)/$(corner).spef $(filter $(VIEWS_DIR)/%,$(call VIEWS_$(1)_LIBS,$(corner)))))
	@rm -rf $(VIEWS_DIR)/$(2) $(VIEWS_LOGS)/$(2)
	@mkdir -p $(VIEWS_DIR)/$(2) $(VIEWS_LOGS)/$(2)

	@# copy the GDS and the parasitics of every corner
	@echo "views: $(2), copying $(VIEWS_$(1)_GDS) and the SPEF of $(VIEWS_CORNERS) from $(VIEWS_$(1)_SPEF)"
	@cp $(VIEWS_$(1)_GDS) $(VIEWS_DIR)/$(2)/$(2).gds
	@$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_$(1)_SPEF)/$(corner).spef $(VIEWS_DIR)/$(2)/$(2)_$(corner).spef;)

	@# write the abstract and both netlists
	@$(call views_step,$(2)/physical,env HRB_LEVEL=$(2) HRB_VIEWS=$(VIEWS_DIR)/$(2) HRB_ODB=$(VIEWS_$(1)_ODB) \
	  $(VIEWS_$(1)_PHYSICAL) $(OPENROAD) -exit -no_splash -threads $(VIEWS_THREADS) flow/lib/view_physical.tcl)
	@cmp -s $(VIEWS_DIR)/$(2)/$(2).v $(VIEWS_$(1)_NETLIST) \
	  || { echo "views: FAIL, $(VIEWS_DIR)/$(2)/$(2).v differs from $(VIEWS_$(1)_NETLIST)"; exit 1; }
	@echo "views: $(2), the netlist equals $(VIEWS_$(1)_NETLIST)"

	@# write the constraints of each mode on the slow corner's wires
	@$(foreach mode,$(VIEWS_MODES),$(call views_step,$(2)/sdc_$(mode),env -u HRB_SCAN_FREE HRB_LEVEL=$(2) HRB_MODE=$(mode) \
	  HRB_LIBS='$(call VIEWS_$(1)_LIBS,SS)' HRB_ODB=$(VIEWS_$(1)_ODB) HRB_SPEF=$(VIEWS_$(1)_SPEF)/SS.spef \
	  HRB_SDC=constraints/$(2)_$(mode).sdc HRB_OUT=$(VIEWS_DIR)/$(2)/$(2)_$(mode).sdc \
	  $(OPENROAD) -exit -no_splash -threads $(VIEWS_THREADS) flow/lib/view_sdc.tcl);)

	@# write the timing model of each corner in a session of its own
	@$(foreach corner,$(VIEWS_CORNERS),$(call views_step,$(2)/lib_$(corner),env -u HRB_SCAN_FREE HRB_LEVEL=$(2) HRB_CORNER=$(corner) \
	  HRB_LIBS='$(call VIEWS_$(1)_LIBS,$(corner))' HRB_ODB=$(VIEWS_$(1)_ODB) HRB_SPEF=$(VIEWS_$(1)_SPEF)/$(corner).spef \
	  HRB_SDC=constraints/$(2)_func.sdc HRB_OUT=$(VIEWS_DIR)/$(2)/$(2)_$(corner).lib \
	  $(OPENROAD) -exit -no_splash -threads $(VIEWS_THREADS) flow/lib/view_liberty.tcl);)

	@# read the abstract back against the netlist
	@$(call views_step,$(2)/check_lef,env HRB_LEVEL=$(2) HRB_TECH_LEF=$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  HRB_LEF=$(VIEWS_DIR)/$(2)/$(2).lef HRB_NETLIST=$(VIEWS_DIR)/$(2)/$(2).v $(OPENROAD) -exit -no_splash scripts/check_view_lef.tcl)

	@# read each timing model back, instanced once
	@$(foreach corner,$(VIEWS_CORNERS),$(call views_step,$(2)/check_lib_$(corner),env HRB_CHECK=liberty HRB_LEVEL=$(2) \
	  HRB_LABEL=$(corner) HRB_NETLIST=$(VIEWS_DIR)/$(2)/$(2).v HRB_LIB=$(VIEWS_DIR)/$(2)/$(2)_$(corner).lib \
	  HRB_WORK=$(VIEWS_LOGS)/$(2) HRB_CLOCKS='$(VIEWS_$(1)_CLOCKS)' HRB_FABRIC_PORTS='$(VIEWS_$(1)_FABRIC)' \
	  sta -no_splash -exit scripts/check_views.tcl);)

	@# time each mode's constraints on the netlist and the slow corner's wires
	@$(foreach mode,$(VIEWS_MODES),$(call views_step,$(2)/check_sdc_$(mode),env HRB_CHECK=sdc HRB_LEVEL=$(2) \
	  HRB_LABEL=$(mode) HRB_NETLIST=$(VIEWS_DIR)/$(2)/$(2).v HRB_LIBS='$(call VIEWS_$(1)_LIBS,SS)' \
	  HRB_SDC=$(VIEWS_DIR)/$(2)/$(2)_$(mode).sdc HRB_SPEF=$(VIEWS_DIR)/$(2)/$(2)_SS.spef \
	  sta -no_splash -exit scripts/check_views.tcl);)
	@echo "views: $(2) done, $$(ls $(VIEWS_DIR)/$(2) | wc -l) files in $(VIEWS_DIR)/$(2)"
endef

.PHONY: views views-bank views-top views-bad

views: views-top
	@echo "views: PASS, both levels written and read back in $(VIEWS_DIR)"

views-bank:
	$(call views_level,BANK,hrb_bank)

# The top's models take the partition's
views-top: views-bank
	$(call views_level,TOP,hrb_top)

# Run a read-back check on a broken copy of one view, which it must reject.
# $(1) case, $(2) command
define views_reject
	@echo "views-bad: $(1)"
	@if $(2) > $(VIEWS_DIR)/bad/$(1).log 2>&1; then \
	  grep '^views:' $(VIEWS_DIR)/bad/$(1).log; echo "views-bad: FAIL, $(1) was accepted"; exit 1; \
	fi; grep '^views: FAIL' $(VIEWS_DIR)/bad/$(1).log | sed 's/^/  /' \
	  || { tail -5 $(VIEWS_DIR)/bad/$(1).log; echo "views-bad: FAIL, $(1) stopped without a FAIL line"; exit 1; }
endef

VIEWS_BAD_BANK = $(VIEWS_DIR)/hrb_bank

# The read-back checks must reject a partition abstract that has lost a
# pin, a model whose credit bus is renamed and constraints that name a
# missing port
views-bad:
	$(call check_inputs,views-bad,$(VIEWS_BAD_BANK)/hrb_bank.lef $(VIEWS_BAD_BANK)/hrb_bank.v \
	  $(VIEWS_BAD_BANK)/hrb_bank_SS.lib $(VIEWS_BAD_BANK)/hrb_bank_func.sdc $(VIEWS_BAD_BANK)/hrb_bank_SS.spef)
	@rm -rf $(VIEWS_DIR)/bad
	@mkdir -p $(VIEWS_DIR)/bad
	@sed -E 's/^(  PIN|  END) req_valid\[0\]$$/\1 req_valid_spare/' $(VIEWS_BAD_BANK)/hrb_bank.lef > $(VIEWS_DIR)/bad/hrb_bank.lef
	@sed 's/bus("credit")/bus("credits")/' $(VIEWS_BAD_BANK)/hrb_bank_SS.lib > $(VIEWS_DIR)/bad/hrb_bank_SS.lib
	@sed 's/get_ports {req_valid\[0\]}/get_ports {req_vld[0]}/' $(VIEWS_BAD_BANK)/hrb_bank_func.sdc > $(VIEWS_DIR)/bad/hrb_bank_func.sdc
	$(call views_reject,lef_pin_lost,env HRB_LEVEL=hrb_bank HRB_TECH_LEF=$(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	  HRB_LEF=$(VIEWS_DIR)/bad/hrb_bank.lef HRB_NETLIST=$(VIEWS_BAD_BANK)/hrb_bank.v $(OPENROAD) -exit -no_splash scripts/check_view_lef.tcl)
	$(call views_reject,model_bus_renamed,env HRB_CHECK=liberty HRB_LEVEL=hrb_bank HRB_LABEL=SS \
	  HRB_NETLIST=$(VIEWS_BAD_BANK)/hrb_bank.v HRB_LIB=$(VIEWS_DIR)/bad/hrb_bank_SS.lib HRB_WORK=$(VIEWS_DIR)/bad \
	  HRB_CLOCKS='$(VIEWS_BANK_CLOCKS)' sta -no_splash -exit scripts/check_views.tcl)
	$(call views_reject,sdc_port_missing,env HRB_CHECK=sdc HRB_LEVEL=hrb_bank HRB_LABEL=func \
	  HRB_NETLIST=$(VIEWS_BAD_BANK)/hrb_bank.v HRB_LIBS='$(call VIEWS_BANK_LIBS,SS)' \
	  HRB_SDC=$(VIEWS_DIR)/bad/hrb_bank_func.sdc HRB_SPEF=$(VIEWS_BAD_BANK)/hrb_bank_SS.spef \
	  sta -no_splash -exit scripts/check_views.tcl)
	@echo "views-bad: PASS, every broken view was rejected"
