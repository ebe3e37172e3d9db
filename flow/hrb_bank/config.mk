# hrb_bank partition

export PLATFORM       = asap7
export DESIGN_NAME    = hrb_bank
export DESIGN_NICKNAME = hrb_bank

HRB_FLOW = $(HRB_ROOT)/flow
HRB_BANK = $(HRB_FLOW)/hrb_bank

export VERILOG_FILES ?= $(sort $(wildcard $(HRB_ROOT)/rtl/*.sv))
export SDC_FILE      ?= $(HRB_ROOT)/constraints/hrb_bank_func.sdc
# Leave scan_en free in the flow (see the SDC)
export HRB_SCAN_FREE  = 1

# Synthesis
export CORNER          = WC
export ASAP7_USE_VT    = LVT SLVT
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT    = $(HRB_FLOW)/lib/synth.tcl
export HRB_CLOCK_GATE  = ICGx1_ASAP7_75t_L
export HRB_CLOCK_GATE_MIN_FLOPS = 16

export HRB_MACROS      = fakeram_256x128 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(HRB_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(HRB_MACROS),$(LIB_DIR)/$(m).lib)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION  = 53
# Six banks take wider partitions, near 1.6:1
export CORE_ASPECT_RATIO = $(if $(filter 6,$(HRB_NUM_BANKS)),1.6,2)
export CORE_MARGIN       = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export LAYER_PARASITICS_FILE = $(HRB_BANK)/setup.tcl
export PRE_FLOORPLAN_TCL   = $(HRB_FLOW)/lib/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HRB_BANK)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL           = $(HRB_BANK)/pdn.tcl

# Placement
export PLACE_DENSITY      = 0.50
export POST_GLOBAL_PLACE_TCL = $(HRB_FLOW)/lib/scan_stitch.tcl
export HRB_SCAN_MAX_LENGTH = 1000
export HRB_PORT_BUFFER    = BUFx2_ASAP7_75t_L
export TNS_END_PERCENT    = 100
# Repair slew to 80% of the limit: 8 pins ended at 369 ps against 320 ps after
# routing (run bank-16)
export SLEW_MARGIN        = 20
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(HRB_FLOW)/lib/supplies.tcl

# Clock tree
# Timing is repaired after the SDC is read again on the built tree
export PRE_CTS_TCL        = $(HRB_BANK)/clock.tcl
export HRB_GATE_FANOUT    = 24
# A leaf gate drives its registers without a buffer: at 41 by 34 um, 16
# registers saw 104 ps of clock slew at TT against 60 ps (run bank-17)
export HRB_GATE_SPAN      = 20
export HRB_GATE_MASTER    = ICGx4_ASAP7_75t_L
export HRB_ROOT_GATE_MASTER = ICGx5_ASAP7_75t_L
export HRB_HOLD_CELLS     = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(HRB_FLOW)/lib/post_cts.tcl
export HRB_CLOCK_PIN      = clk
export HRB_CLOCK_PIN_BUFFER = BUFx12f_ASAP7_75t_L
export HRB_OUTPUT_DRIVER  = BUFx16f_ASAP7_75t_L
export HRB_RESPONSE_DRIVER = BUFx12f_ASAP7_75t_L
export HRB_SDC_FILE       = $(SDC_FILE)
# Hold margin for the routed wires, in the SDC's unit, ps. It stood at 0.04,
# read as 40 ps but taken as 0.04 ps, and after routing 547 endpoints were
# under 5 ps of hold at some corner, down to -11.5 ps at FF (run bank-22);
# the ECO's delay cells for them did not route clean (run bank-23). At
# 15 ps, 4,220 endpoints missed and the repair stopped at its buffer limit
# (RSZ-0060) after 2,920 delay cells (run bank-24); the ECO keeps 5 ps on
# the extracted wires.
export HOLD_SLACK_MARGIN  = 6

# Routing
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(HRB_BANK)/fastroute.tcl

# Finishing
export GDS_ALLOW_EMPTY    = fake.*

