# dir_slice flow settings

SLICE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_FLOW := $(SLICE_ROOT)/flow/dir_slice
SLICE_VIEWS ?= $(SLICE_ROOT)/build/bank_views

export PLATFORM = asap7
export DESIGN_NAME = dir_slice
export DESIGN_NICKNAME = dir_slice

# Synthesis
# Sources, in the order of the design's file list, without the bank's own
# top, which comes from its Liberty view as a black box
SLICE_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_ROOT)/designs/dir_slice.json)
export VERILOG_FILES = $(addprefix $(SLICE_ROOT)/,$(filter-out rtl/dir_bank.sv,$(SLICE_FILES)))
export SDC_FILE = $(SLICE_ROOT)/constraints/dir_slice/func.sdc
export CORNER = WC
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/dir_bank.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/dir_bank_slow.lib
# The bank's GDS is merged with its library cells emptied (make slice-final
# writes that copy), so that every library cell comes once, from the kit's
# GDS of its Vt, and the bank is drawn as in its own GDS
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(SLICE_ROOT)/build/dir_slice/dir_bank_merge.gds

# Keep the units' names on their cells, which the hub's fence selects by
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ABC maps the counters' adders with carry lookahead. The stock adder map
# gives ripple chains of HAxp5, 1 ns long for the 32-bit counters.
export ADDER_MAP_FILE =

# The SDC states the A0 figures. Repair works to the B0 stepping's.
export REPAIR_STEPPING = B0

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dir_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/dir_bank_fast.lib

# Wires
export LAYER_PARASITICS_FILE = $(SLICE_FLOW)/wire_rc.tcl

# Floorplan
SLICE_OUTLINE := $(shell tclsh $(SLICE_FLOW)/plan.tcl $(SLICE_VIEWS)/dir_bank.lef 2>/dev/null)
export DIE_AREA = $(SLICE_OUTLINE)
export CORE_AREA = $(SLICE_OUTLINE)
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/banks.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW)/after_floorplan.tcl
export IO_CONSTRAINTS = $(SLICE_FLOW)/pins.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl

# No rows in the channels, which carry wires only, nor on the south edge
export MACRO_ROWS_HALO_X = 6.5
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = $(SLICE_FLOW)/edge_rows.tcl

# Placement
export PLACE_DENSITY = 0.60
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
# Keep the north pins clear of the M5 straps (S13's only shorts)
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW)/pin_straps.tcl
export SLICE_PIN_STRAP_CLEARANCE = 0.2
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/ports.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW)/after_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(SLICE_FLOW)/hub_members.tcl

# Buffer the scan enable's net first, which the function-mode SDC holds at 0
export PRE_RESIZE_TCL = $(SLICE_FLOW)/scan_enable.tcl

# Let the detailed placer move the buffers that repair leaves over the
# banks into the band
export DETAIL_PLACEMENT_ARGS = -max_displacement {8000 400}

# Place for wire length and routability only. The placer's timing-driven
# rounds ran repair_design on the unbuffered buses for 15 minutes.
export GPL_TIMING_DRIVEN = 0

# Clock tree
# The trunk runs along the band from the west pin to the middle, and
# binary trees of BUFx16f, one every 80 um at most, branch from there to
# the eight bank pins and to the 16 segments of the band, where each
# segment's registers and clock gates sit behind delay chains of their
# own. The tree builder makes the local trees below them. A bank's
# registers are clocked 311 ps behind its pin at the slow corner (the
# bank's tree in run B10), and the chains match the banks', the gated and
# the other registers. Nets whose estimate is over the B0 clock transition
# are split.
export SLICE_SDC = $(SLICE_ROOT)/constraints/dir_slice/func.sdc
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_R
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_TRUNK_SPACING = 80
export CLOCK_SEGMENTS = 16
# Clone a clock gate for each span of its registers along the band
export SLICE_GATE_CLONE_SPAN = 40
export BANK_CLOCK_INSERTION = 311
export CLOCK_SPLIT_SLEW = 50

# Routing
# The banks carry M6 and M7 only, so the top routes M2 to M7 over them.
# B2's route left 20 tracks of overflow after 10 congestion rounds and none
# after 11 more, so the router gets 30.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# Hold alone is repaired on the routed estimate. On B2's route, with no
# overflow, repair_design had repaired 42,000 of 51,000 nets after
# 35 minutes, each change routed again incrementally, and was stopped, so
# slew is repaired after the tree on the placement estimate instead
# (post_cts.tcl).
export SLICE_GRT_REPAIR = hold
export GRT_SETUP_SLACK_MARGIN = 20
export GRT_HOLD_SLACK_MARGIN = 10
# Bound the repair's passes. On S19, with the cap, it ended after one
# sweep of its 2,353 endpoints (25 minutes); without it, a first try went
# on past 2,700 iterations, the last 1,400 of them without gain.
export GRT_HOLD_MAX_ITERATIONS = 1500

# Bound the detailed router's rounds, so that a congested top ends with its
# violations reported within the stage's time limit
export DETAILED_ROUTE_END_ITERATION = 20

# Reports
# The final report's IR drop is left out: the hand-off's IR report is the
# flow's only analysis of the drop (flow/common/handoff_reports.tcl).
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
