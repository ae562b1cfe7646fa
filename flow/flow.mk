# Physical flow of the partitions

ROOT ?= $(CURDIR)

# ORFS runs of dir_bank
# Every stage keeps its database under build/dir_bank, and make restarts
# from the first stage whose inputs changed. The run is pinned to eight CPUs
# with eight threads so that it repeats.
BANK_WORK = $(ROOT)/build/dir_bank
BANK_RESULTS = $(BANK_WORK)/results/asap7/dir_bank/base
BANK_CPUS ?= 0-7

# The platform's list, given on the command line because the platform sets
# it with a plain assignment. ICG cells come off it, and DFFHQx4, which has
# no scan twin, goes on. The HB delay cells stay on it up to placement,
# where repair_design would take them for buffers, and come off it for
# hold repair from the clock tree on.
BANK_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* SDF* DFFHQx4*
BANK_HOLD_CELLS = HB*_ASAP7*

bank_orfs = taskset -c $(BANK_CPUS) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/dir_bank/stages.mk \
  DESIGN_CONFIG=$(ROOT)/flow/dir_bank/config.mk WORK_HOME=$(BANK_WORK) \
  NUM_CORES=8 DONT_USE_CELLS="$(1)"
BANK_ORFS = $(call bank_orfs,$(BANK_DONT_USE) $(BANK_HOLD_CELLS))
BANK_ORFS_CLOCKED = $(call bank_orfs,$(BANK_DONT_USE))

# Stage of the checks and the early sign-off run: gpl or placed
BANK_STAGE ?= gpl
BANK_ODB = $(BANK_WORK)/$(BANK_STAGE).odb

.PHONY: bank-synth bank-floorplan bank-gpl bank-place bank-report bank-route bank-cts bank-groute bank-droute bank-final bank-clock bank-eco check-placed check-floorplan check-floorplan-bad early-bank

# Remove a stage's results after a change of its settings, so that make
# restarts there: bank-clean-synth, bank-clean-floorplan, bank-clean-place
bank-clean-%:
	$(BANK_ORFS) clean_$*

bank-synth:
	$(BANK_ORFS) synth
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_WORK)/synth.v
	@awk '/=== design hierarchy ===/ { found = 1 } found && / cells$$/ { print "bank-synth: " $$1 " cells, SRAMs included"; exit }' \
	  $(BANK_WORK)/reports/asap7/dir_bank/base/synth_stat.txt

bank-floorplan:
	$(BANK_ORFS) floorplan
	cp $(BANK_RESULTS)/2_floorplan.odb $(BANK_WORK)/floorplan.odb

bank-gpl:
	$(BANK_ORFS) 3_3_place_gp
	cp $(BANK_RESULTS)/3_3_place_gp.odb $(BANK_WORK)/gpl.odb

# Setup repair follows detailed placement and writes placed.odb, which then
# stands in for ORFS's 3_place.odb as the clock tree's input. The repair is
# bounded to 30 minutes.
bank-place:
	$(BANK_ORFS) place
	cp $(BANK_RESULTS)/2_floorplan.odb $(BANK_WORK)/floorplan.odb
	cp $(BANK_RESULTS)/3_3_place_gp.odb $(BANK_WORK)/gpl.odb
	timeout 30m $(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/repair_place.tcl RUN_LOG_NAME_STEM=3_6_place_repair \
	  REPAIR_INPUT_ODB=$(BANK_RESULTS)/3_5_place_dp.odb REPAIR_OUTPUT_ODB=$(BANK_WORK)/placed.odb REPORT_DIR=$(BANK_WORK)
	cp $(BANK_WORK)/placed.odb $(BANK_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory bank-report

# Slow-corner setup, the worst paths and a picture of the placed bank
bank-report:
	$(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_place.tcl RUN_LOG_NAME_STEM=3_report \
	  REPORT_ODB=$(BANK_WORK)/placed.odb REPORT_DIR=$(BANK_WORK)

# Global route of the placed bank, with the congestion in the SRAM pin channels
bank-route:
	timeout 30m $(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/route_global.tcl RUN_LOG_NAME_STEM=3_route \
	  ROUTE_ODB=$(BANK_WORK)/placed.odb REPORT_DIR=$(BANK_WORK)

# Clock tree, then setup and hold repair, from placed.odb
bank-cts:
	timeout 60m $(BANK_ORFS_CLOCKED) cts

# Global route, detailed route and the GDS. Each stage keeps its database
# in the results folder, and make restarts from the first one whose inputs
# changed.
bank-groute:
	timeout 60m $(BANK_ORFS_CLOCKED) run RUN_SCRIPT=$(ROOT)/flow/dir_bank/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

bank-droute:
	taskset -c $(BANK_CPUS) python3 $(ROOT)/scripts/route_gate.py --design dir_bank \
	  --log $(BANK_WORK)/logs/asap7/dir_bank/base/5_1_grt.log --odb $(BANK_RESULTS)/5_1_grt.odb
	timeout 120m $(BANK_ORFS_CLOCKED) route

# The bank's GDS keeps its via cells apart from the top's, which the router
# names alike, so that the top's merge leaves the bank drawn as its own GDS
PYTHON_EXE ?= python3
BANK_GDS_UNIQUIFY = $(PYTHON_EXE) $(ROOT)/scripts/gds_uniquify.py

bank-final:
	timeout 45m $(BANK_ORFS_CLOCKED) finish
	cp $(BANK_RESULTS)/1_2_yosys.v $(BANK_WORK)/synth.v

# Clock transition repair of the routed bank, against the A0 figures
# The tree's split step (flow/common/clock_split.tcl) runs before the SRAMs
# are hung on the tree (flow/dir_bank/post_cts.tcl), and the hook-up can
# put SRAM delay buffers on a leaf net that the split has passed: routed,
# such a net can be over the SDC's 70 ps on clock paths. This stage runs
# the ECO script (flow/eco/eco.tcl) on the routed database with func.sdc
# at the A0 figures (REPAIR_STEPPING empty) and repairs the tree's
# transitions alone: no upsizing, no transition repair of data nets, no
# setup repair, hold repair with no margin, and an incremental route of
# the nets it touches, in up to three rounds, each extracted and timed. It
# targets 2 ps under the limit on the placement estimate of the nets it
# changes, and a round that leaves a pin over starts the next from its
# extraction. Its database, in the flow variant clock, stands for the A0
# bank: final.odb and final.gds, the top's views, the B0 ECO, the
# hand-off views and the bank's own checks all read it.
BANK_A0_RESULTS = $(BANK_WORK)/results/asap7/dir_bank/clock
BANK_CLOCK = $(BANK_ORFS_CLOCKED) FLOW_VARIANT=clock REPAIR_STEPPING=
BANK_CLOCK_BUDGET ?= 5
BANK_CLOCK_SETTINGS = ECO_BUDGET=$(BANK_CLOCK_BUDGET) ECO_ROUNDS=3 ECO_SETUP_REPAIR=0 ECO_DESIGN_REPAIR=0 \
  ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=0 ECO_SLEW_MARGIN=10 ECO_CLOCK_MARGIN=2 ECO_ROUTE_END_ITERATION=64 \
  ECO_CHANGES=$(ROOT)/scripts/eco_changes.py ECO_CLOCK_PORT_BUFFER=BUFx16f_ASAP7_75t_L

bank-clock:
	@test -s $(BANK_RESULTS)/6_final.spef || { echo "bank-clock: no routed bank in $(BANK_RESULTS), run make bank-final"; exit 1; }
	@mkdir -p $(BANK_A0_RESULTS)
	rm -f $(BANK_A0_RESULTS)/6_1_fill.odb $(BANK_A0_RESULTS)/6_final.odb $(BANK_WORK)/final.odb $(BANK_WORK)/final.gds
	timeout 90m $(BANK_CLOCK) run RUN_SCRIPT=$(ROOT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_clock $(BANK_CLOCK_SETTINGS) \
	  ECO_START_ODB=$(BANK_RESULTS)/6_final.odb ECO_INPUT_ODB=$(BANK_RESULTS)/6_final.odb \
	  ECO_INPUT_SPEF=$(BANK_RESULTS)/6_final.spef ECO_SDC=$(ROOT)/constraints/dir_bank/func.sdc
	timeout 30m $(BANK_CLOCK) do-6_report
	timeout 30m $(BANK_CLOCK) do-gds
	cp $(BANK_A0_RESULTS)/6_1_fill.sdc $(BANK_A0_RESULTS)/6_final.sdc
	cp $(BANK_A0_RESULTS)/6_final.odb $(BANK_WORK)/final.odb
	$(BANK_GDS_UNIQUIFY) $(BANK_A0_RESULTS)/6_final.gds $(BANK_WORK)/final.gds dir_bank
	taskset -c $(BANK_CPUS) python3 $(ROOT)/scripts/eco_changes.py $(BANK_RESULTS)/6_final.odb $(BANK_A0_RESULTS)/6_final.odb \
	  --budget $(BANK_CLOCK_BUDGET) --report $(BANK_WORK)/clock_changes.rpt

# Slew ECO on the routed bank
# Drivers of nets over the slew target are swapped for their faster-Vt twin
# of the same footprint. Only implant layers change, so the routed wires
# stand, and the eco variant reports and streams the filled database again
# without a new route. SLVT joins the Vt list of this variant so that its
# LEF, Liberty and GDS are read. Note that a swap gains only 1 to 3 ps on a
# clock-tree net whose slew is set by its wire.
#
# The target is 110 ps. On B10 the stage's slews from 6_final.spef matched
# sign-off's extraction within 0.01 ps at SS and FF, so extraction needs no
# margin, and 110 ps picks the same four drivers there as 119 ps would.
BANK_ECO_RESULTS = $(BANK_WORK)/results/asap7/dir_bank/eco
BANK_ECO_CORES ?= 8
ECO_SLEW_TARGET ?= 110
# The specification's slew limit
ECO_SLEW_LIMIT ?= 120
ECO_ROUNDS ?= 4
ECO_TIMING_LOSS ?= 5
BANK_ECO = $(BANK_ORFS_CLOCKED) NUM_CORES=$(BANK_ECO_CORES) FLOW_VARIANT=eco ASAP7_USE_VT="LVT RVT SLVT"

bank-eco:
	timeout 30m $(BANK_ECO) run RUN_SCRIPT=$(ROOT)/flow/dir_bank/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_INPUT_ODB=$(BANK_RESULTS)/6_1_fill.odb ECO_INPUT_SDC=$(BANK_RESULTS)/6_1_fill.sdc \
	  ECO_INPUT_SPEF=$(BANK_RESULTS)/6_final.spef ECO_FAST_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_ROUNDS=$(ECO_ROUNDS) ECO_TIMING_LOSS=$(ECO_TIMING_LOSS)
	cp $(BANK_ECO_RESULTS)/6_1_fill.sdc $(BANK_ECO_RESULTS)/6_final.sdc
	timeout 20m $(BANK_ECO) do-6_report
	timeout 20m $(BANK_ECO) do-gds
	cp $(BANK_ECO_RESULTS)/6_final.odb $(BANK_WORK)/final.odb
	$(BANK_GDS_UNIQUIFY) $(BANK_ECO_RESULTS)/6_final.gds $(BANK_WORK)/final.gds dir_bank

# Constraints, macros and supplies of the placed bank, one mode at a time
check-placed:
	for mode in func shift; do \
	  $(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode \
	    CHECK_ODB=$(BANK_ODB) CHECK_SDC=$(ROOT)/constraints/dir_bank/$$mode.sdc || exit 1; \
	done

# Floorplan and scan targets of the placed bank
check-floorplan:
	$(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(BANK_ODB)

# The same check on a bad input: settings that the placed bank does not
# follow (equal 14.008 um channels, routing up to M6). It passes only when
# the check reports missed targets, not when it cannot run.
check-floorplan-bad:
	@if $(BANK_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    CHECK_ODB=$(BANK_ODB) SRAM_CHANNELS="14.008 14.008 14.008" MAX_ROUTING_LAYER=M6 >$(BANK_WORK)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a bad input"; exit 1; \
	fi
	@grep -c "check_floorplan: FAIL pin channel" $(BANK_WORK)/check_floorplan_bad.log | grep -qx 3 || { echo "check-floorplan-bad: the three channels were not failed"; exit 1; }
	@grep -q "check_floorplan: FAIL routing layers" $(BANK_WORK)/check_floorplan_bad.log || { echo "check-floorplan-bad: the routing layers were not failed"; exit 1; }
	@grep -q "targets missed" $(BANK_WORK)/check_floorplan_bad.log || { echo "check-floorplan-bad: the check did not finish"; exit 1; }
	@echo "check-floorplan-bad: the bad settings fail the check as they should"

early-bank:
	signoff run signoff/dir_bank.toml --early $(BANK_ODB) --out $(BANK_WORK)/early
