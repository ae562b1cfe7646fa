# dir_bank flow settings

export DESIGN_NAME = dir_bank
export DESIGN_NICKNAME = dir_bank
export PLATFORM = asap7

CONFIG_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
ROOT ?= $(abspath $(CONFIG_DIR)/../..)
FLOW_DIR = $(ROOT)/flow/dir_bank
COMMON_DIR = $(ROOT)/flow/common
FAKERAM = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Sources, in the order of the design's file list
BANK_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/designs/dir_bank.json)
export VERILOG_FILES = $(addprefix $(ROOT)/,$(BANK_FILES))
export SDC_FILE = $(ROOT)/constraints/dir_bank/func.sdc

# The SDC states the A0 figures. Repair works to the B0 stepping's.
export REPAIR_STEPPING = B0

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(FAKERAM)

# Synthesis
# Synthesis maps at the slow corner. LVT gives the flops and clock buffers,
# RVT the rest where timing allows, and SLVT is left out so that the limit
# of 28% SLVT cells holds whatever repair does. The stock adder map (FAx1,
# HAxp5) and the generic ABC pass are slower than ABC's own mapping here.
# The slang reader takes the arrays of parameters that the RTL uses.
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ASAP7_USE_VT = LVT RVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Corners
# The SRAM's one typical view serves both corners, derated in the SDC.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(FAKERAM)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAKERAM)

# Outline
#
# Width. The six SRAMs (16.72 x 84 um) stand in one row as three pairs with
# their pin edges facing, and the pairs abut back to back. The tag pair's
# channel carries the tag check, compare and read-modify-write of eight
# ways; at 14.008 um like the others it overflowed on global route (run B7).
# The sharer channels are at the 11 um minimum and the tag channel takes the
# rest of the width, which stays a whole number of sites (0.054 um):
#
#   6 x 16.72 + 2 x 11.016 + 19.992 = 142.344 um
#
# Height. Measured on the placed bank of run B7 (PENDING_ENTRIES at 22,
# scan flops, port buffers and placement repair in):
#
#   standard cells    3934.5 um2
#   taps                92.8 um2
#   SRAMs           6 x 1404.48 = 8426.9 um2
#
# The clock tree and its repair added 9.4% to the cell area of B7, so 10% is
# allowed on top:
#
#   core   = (1.10 x 3934.5 + 92.8 + 8426.9) / 0.54 = 23792 um2
#   height = 23792 / 142.344 = 167.14 um, so 620 rows of 0.27 um, 167.4 um
#
# The outline must be derived again when PENDING_ENTRIES changes.
export SRAM_CHANNELS = 11.016 19.992 11.016
export DIE_AREA = 0 0 142.344 167.4
export CORE_AREA = 0 0 142.344 167.4

# Floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PRE_TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# The M5 straps, one pair of VSS and VDD per pitch, which the pins keep
# clear of (see pins.tcl): width, spacing, pitch and the first strap's
# centre, in um
export BANK_M5_STRAPS = 0.312 0.384 5.4 1.2
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(COMMON_DIR)/free_scan_enable.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export SCAN_CHAINS = 2

# Buffer the ports with a plain buffer. buffer_ports would take an HB delay
# cell, which the list of cells now allows for hold repair.
export BUFFER_PORTS_ARGS = -buffer_cell BUFx4f_ASAP7_75t_L

# Repair
# Hold inside a block reads a few ps worse in flat timing of the slice, so
# the bank repairs hold to 5 ps above the B0 uncertainty.
export HOLD_SLACK_MARGIN = 5

# Clock tree
# The SRAMs come off the clock net for the tree and go back on it after,
# 50 ps ahead of the registers. Repair after the tree is the hook's, with
# the sign-off constraints, which the hook reads from BANK_SDC because
# SDC_FILE is unset in that stage.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export BANK_SDC = $(ROOT)/constraints/dir_bank/func.sdc
# The tree builder left nets of up to 147 um to a dozen leaf buffers, which
# routed at 128 ps (run B10). Split each net whose estimate is over the B0
# clock transition.
export CLOCK_SPLIT_SLEW = 50
export CLOCK_SPLIT_BUFFER = BUFx16f_ASAP7_75t_L

# Routing
# With the tag channel at 19.992 um the placed bank routes globally without
# overflow (run B8). After the tree, five extra rounds left 177 gcells over,
# nets that crossed the SRAMs horizontally where M2 to M4 are blocked, and
# the incremental route of repair stopped on them (GRT-0232, run B9); 40
# rounds took a minute and left none. The stage then repairs setup and hold
# on the routed estimate.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 0
# Extraction after detailed routing read B9 11.4 ps worse in setup and
# 6.3 ps worse in hold than the routed estimate that its repair had met,
# so that repair keeps 20 ps and 10 ps in hand
export GRT_SETUP_SLACK_MARGIN = 20
export GRT_HOLD_SLACK_MARGIN = 10

# Reports
# The final report's IR drop is left out: the hand-off's IR report is the
# flow's only analysis of the drop (flow/common/handoff_reports.tcl).
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
