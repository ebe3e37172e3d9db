# hrb_top, with the partitions as hard macros

export PLATFORM        = asap7
export DESIGN_NAME     = hrb_top
export DESIGN_NICKNAME = hrb_top

HRB_FLOW = $(HRB_ROOT)/flow
HRB_TOP = $(HRB_FLOW)/hrb_top
HRB_VIEWS = $(HRB_ROOT)/build/hrb_bank/views

export VERILOG_FILES ?= $(sort $(wildcard $(HRB_ROOT)/rtl/*.sv))
export SDC_FILE      ?= $(HRB_ROOT)/constraints/hrb_top_func.sdc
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
export SYNTH_BLACKBOXES = hrb_bank
export VERILOG_TOP_PARAMS = NUM_BANKS $(HRB_NUM_BANKS)
export HRB_CLOCK_GATE  = ICGx1_ASAP7_75t_L
export HRB_CLOCK_GATE_MIN_FLOPS = 16

export ADDITIONAL_LEFS = $(HRB_VIEWS)/hrb_bank.lef
export ADDITIONAL_LIBS = $(HRB_VIEWS)/hrb_bank_slow.lib

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(HRB_VIEWS)/hrb_bank_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(HRB_VIEWS)/hrb_bank_fast.lib

# Floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(HRB_TOP)/setup.tcl
export PRE_FLOORPLAN_TCL   = $(HRB_TOP)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(HRB_TOP)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL           = $(HRB_TOP)/pdn.tcl
# Driver of a partition input that a logic gate drives
export HRB_PIN_BUFFER    = BUFx16f_ASAP7_75t_L

# Placement
export PLACE_DENSITY      = 0.60
export DETAIL_PLACEMENT_ARGS = -max_displacement {100 60}
export PRE_DETAIL_PLACE_TCL = $(HRB_TOP)/legalize.tcl
export HRB_RESET_STEP    = 100
export PRE_GLOBAL_PLACE_TCL = $(HRB_TOP)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(HRB_TOP)/global_place_post.tcl
export HRB_SCAN_MAX_LENGTH = 1000
export HRB_PORT_BUFFER    = BUFx2_ASAP7_75t_L
export HRB_SCAN_EXCLUDE   = *_sync/*
export HRB_SCAN_ORDER     = ring
export TNS_END_PERCENT    = 100
export POST_DETAIL_PLACE_TCL = $(HRB_TOP)/place.tcl

# Clock tree
# The tree is a trunk of the project's own along the strips, with a tree from
# the tree builder under each region, padded to the latest branch after it
# (trunk.tcl, balance.tcl). Timing is repaired after the SDC is read again.
export PRE_CTS_TCL        = $(HRB_TOP)/clock.tcl
# Sixteen registers a leaf gate: at 24, the swap list's gates gave 66.1 ps of
# clock pin slew at TT against 60 ps, and the fill request registers behind
# one came 54 ps after the port registers' mean (run top-38)
export HRB_GATE_FANOUT    = 16
# A leaf gate drives its registers without a buffer: at 41 by 34 um, 16
# registers saw 104 ps of clock slew at TT against 60 ps (run bank-17)
export HRB_GATE_SPAN      = 20
export HRB_GATE_MASTER    = ICGx4_ASAP7_75t_L
export HRB_ROOT_GATE_MASTER = ICGx5_ASAP7_75t_L
# The return stage's gate drives registers only, but it must stop the tree
# at the root in idle like the gates above leaf gates
export HRB_ROOT_GATES     = *u_return_gate*u_icg
export HRB_TRUNK_CLOCK    = clk
export HRB_TRUNK_STEP     = 100
export HRB_TRUNK_BUFFER   = BUFx16f_ASAP7_75t_L
export HRB_REGION_LENGTH  = 60
export HRB_REGION_BUFFER  = BUFx8_ASAP7_75t_L
export HRB_BANK_BUFFER    = BUFx24_ASAP7_75t_L
export HRB_BANK_WIDE_REACH = 40
export HRB_PAD_BUFFER     = BUFx4f_ASAP7_75t_L
export HRB_PAD_DELAY      = 25
export HRB_BALANCE_TOLERANCE = 6
# Port registers more than this far ahead of their mean get pad buffers at
# their own clock pins, in ps; sign-off allows 50 (5% of the period, ASAP7)
export HRB_PORT_SKEW_TARGET = 15
export HRB_PIN_PAD_BUFFER = BUFx2_ASAP7_75t_L
export HRB_PIN_PAD_DELAY  = 12
# Clock the partitions this much later than the strips' registers, in ps,
# which the request row bus needs (see balance.tcl)
export HRB_BANK_CLOCK_OFFSET = 120
export HRB_HOLD_CELLS     = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL       = $(HRB_TOP)/post_cts.tcl
export HRB_SDC_FILE       = $(SDC_FILE)
# Hold margin in the SDC's unit, ps, for the wires that routing adds. On run
# top-38, routing took up to 37.7 ps of hold from the top's own registers at
# FF against the placed estimate; with 12 ps, 4 of 23,636 endpoints would
# have missed, by at most 13.6 ps, against 41 with the 6 ps it had
# (run top-40).
export HOLD_SLACK_MARGIN  = 12
# Hold margin in ps for strip registers at the end of a held net from a
# partition. The top's trunk is mostly wire and the partitions' trees are
# mostly cells, so at FF the partitions' registers gain on the strips'. The
# response station registers behind u_bank2 went from 12 ps or more after
# the tree to -36.7 ps in flat timing at FF (run top-40).
export HRB_CAPTURE_HOLD_MARGIN = 50
# The held bus nets are dont_touch, and the repair after the tree stopped on
# one (ODB-0372, disconnecting u_miss_merge/_10791_/A from ret_valid[1], run
# top-21) when it cloned a gate or swapped its pins there
export SKIP_GATE_CLONING  = 1
export SKIP_PIN_SWAP      = 1

# Routing
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(HRB_TOP)/fastroute.tcl
# Detailed routing starts with the global router's overflow left at the side
# pins (about 5,000 after 15 iterations in run top-12). On a trial of run 11's
# placement the detailed router took that from 39,201 violations to 9,224 in
# its first two passes (runs/top-13-route.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(HRB_TOP)/global_route_post.tcl
# The drivers of nets over 100 um take the strongest inverter or buffer
export PRE_DETAIL_ROUTE_TCL = $(HRB_TOP)/size_drivers.tcl
export HRB_LONG_NET = 100
# The detailed router stops after 40 iterations, so that the top reaches
# its GDS and sign-off with whatever violations are left. With no overflow
# its violations went 35,807, 7,716, 6,935, 1,485 and then down by about a
# fifth an iteration at two minutes each, to 369 after nine (run top-28 at
# eight threads, about 80 minutes).
export DETAILED_ROUTE_END_ITERATION = 40
export SKIP_INCREMENTAL_REPAIR = 1

# Finishing
export PRE_FINAL_REPORT_TCL = $(HRB_TOP)/final.tcl
export ADDITIONAL_GDS     = $(HRB_ROOT)/build/hrb_bank/final.gds
export GDS_ALLOW_EMPTY    = fake.*
