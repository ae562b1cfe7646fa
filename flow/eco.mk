# B0 ECO of both routed levels

ROOT ?= $(CURDIR)

# Each level's B0 results stand in a folder of their own beside the A0
# ones, which the ECO only reads: build/dir_bank_b0 and build/dir_slice_b0
B0_WORK ?= $(ROOT)/build
B0_CPUS ?= 0-5
B0_THREADS ?= 6
B0_BANK_ODB ?= $(ROOT)/build/dir_bank/results/asap7/dir_bank/clock/6_final.odb
B0_BANK_SPEF ?= $(ROOT)/build/dir_bank/results/asap7/dir_bank/clock/6_final.spef
B0_SLICE_ODB ?= $(ROOT)/build/dir_slice/results/asap7/dir_slice/repaired/6_final.odb
B0_SLICE_SPEF ?= $(ROOT)/build/dir_slice/results/asap7/dir_slice/repaired/6_final.spef
# A stage can go on from a round's checkpoint, eco_roundN.odb with its
# eco_roundN.spef in the B0 results, in place of the A0 database
B0_BANK_INPUT ?= $(B0_BANK_ODB)
B0_SLICE_INPUT ?= $(B0_SLICE_ODB)
B0_BANK_TIMEOUT ?= 240m
B0_SLICE_TIMEOUT ?= 240m

# Repair settings
# Repair estimates the nets it changes from their placement, which read
# the bank's longest clock net at 81.7 ps against 92.8 ps extracted, so it
# aims below the B0 limits: 10% under the data limit and 2 ps under the
# clock limit. Each round ends extracted, and the next starts from there.
# With 5% the bank's first round left two data pins at 80.9 ps. With 10%
# it left none but missed setup by 0.9 ps, and the next two rounds took
# about 35 minutes of detailed routing each on three threads.
B0_BUDGET ?= $(STEPPING_BUDGET)
B0_ROUNDS ?= 3
B0_SETUP_MARGIN ?= 10
B0_HOLD_MARGIN ?= 3
B0_SLEW_MARGIN ?= 10
B0_CLOCK_MARGIN ?= 2
B0_ROUTE_END_ITERATION ?= 64
# 1 stops a stage unrouted once it is over the budget; 0 routes it anyway,
# for the record, and make still fails at the stage's final count
B0_BUDGET_STOP ?= 1
B0_CHANGES = python3 $(ROOT)/scripts/eco_changes.py
B0_SETTINGS = ECO_BUDGET=$(B0_BUDGET) ECO_ROUNDS=$(B0_ROUNDS) ECO_SETUP_MARGIN=$(B0_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(B0_HOLD_MARGIN) ECO_SLEW_MARGIN=$(B0_SLEW_MARGIN) ECO_CLOCK_MARGIN=$(B0_CLOCK_MARGIN) \
  ECO_ROUTE_END_ITERATION=$(B0_ROUTE_END_ITERATION) ECO_BUDGET_STOP=$(B0_BUDGET_STOP) ECO_CHANGES=$(ROOT)/scripts/eco_changes.py

.PHONY: eco-bank eco-bank-views eco-slice eco-changes-test

# ORFS runs of the B0 bank, in a flow variant of its own
BANK_B0_WORK = $(B0_WORK)/dir_bank_b0
BANK_B0_RESULTS = $(BANK_B0_WORK)/results/asap7/dir_bank/b0
BANK_B0_VIEWS = $(BANK_B0_WORK)/views
BANK_B0 = taskset -c $(B0_CPUS) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/dir_bank/stages.mk \
  DESIGN_CONFIG=$(ROOT)/flow/dir_bank/config.mk WORK_HOME=$(BANK_B0_WORK) FLOW_VARIANT=b0 \
  NUM_CORES=$(B0_THREADS) DONT_USE_CELLS="$(BANK_DONT_USE)"

# Repair, route and fill the routed A0 bank, then report, stream and count
# as ORFS's final stage does
eco-bank:
	@test -s $(B0_BANK_ODB) || { echo "eco-bank: no routed A0 database $(B0_BANK_ODB)"; exit 1; }
	@mkdir -p $(BANK_B0_RESULTS)
	rm -f $(BANK_B0_RESULTS)/6_1_fill.odb $(BANK_B0_RESULTS)/6_final.odb $(BANK_B0_WORK)/final.odb $(BANK_B0_WORK)/final.gds
	timeout $(B0_BANK_TIMEOUT) $(BANK_B0) run RUN_SCRIPT=$(ROOT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco $(B0_SETTINGS) \
	  ECO_START_ODB=$(B0_BANK_ODB) ECO_INPUT_ODB=$(B0_BANK_INPUT) \
	  ECO_INPUT_SPEF=$(if $(filter $(B0_BANK_ODB),$(B0_BANK_INPUT)),$(B0_BANK_SPEF),$(basename $(B0_BANK_INPUT)).spef) \
	  ECO_SDC=$(ROOT)/constraints/dir_bank/func_b0.sdc \
	  ECO_CLOCK_PORT_BUFFER=BUFx16f_ASAP7_75t_L
	timeout 30m $(BANK_B0) do-6_report
	timeout 30m $(BANK_B0) do-gds
	cp $(BANK_B0_RESULTS)/6_1_fill.sdc $(BANK_B0_RESULTS)/6_final.sdc
	cp $(BANK_B0_RESULTS)/6_final.odb $(BANK_B0_WORK)/final.odb
	$(BANK_GDS_UNIQUIFY) $(BANK_B0_RESULTS)/6_final.gds $(BANK_B0_WORK)/final.gds dir_bank
	taskset -c $(B0_CPUS) $(B0_CHANGES) $(B0_BANK_ODB) $(BANK_B0_RESULTS)/6_final.odb --budget $(B0_BUDGET) \
	  --report $(BANK_B0_WORK)/changes.rpt
	$(eco_bank_views)

# Views of the B0 bank for the top's ECO, a corner a session
BANK_B0_VIEW_RUN = taskset -c $(B0_CPUS) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/dir_bank/config.mk \
  WORK_HOME=$(BANK_B0_VIEWS) NUM_CORES=$(B0_THREADS) REPAIR_STEPPING= run \
  RUN_SCRIPT=$(ROOT)/flow/common/views.tcl VIEW_SDC=$(ROOT)/constraints/dir_bank/func_b0.sdc \
  VIEW_DIR=$(BANK_B0_VIEWS) VIEW_TYPICAL_MACROS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  VIEW_ODB=$(BANK_B0_RESULTS)/6_final.odb VIEW_STAGE=6

define eco_bank_views
	@test -s $(BANK_B0_RESULTS)/6_final.spef || { echo "eco-bank-views: no B0 bank in $(BANK_B0_RESULTS), run make eco-bank"; exit 1; }
	@mkdir -p $(BANK_B0_VIEWS)
	rm -f $(addprefix $(BANK_B0_VIEWS)/,$(SLICE_VIEW_FILES))
	$(BANK_B0_VIEW_RUN) RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow VIEW_LEF=1
	$(BANK_B0_VIEW_RUN) RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical VIEW_LEF=0
	$(BANK_B0_VIEW_RUN) RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast VIEW_LEF=0
	@for view in $(SLICE_VIEW_FILES); do \
	  test -s $(BANK_B0_VIEWS)/$$view || { echo "eco-bank-views: $$view was not written"; exit 1; }; \
	done
endef

eco-bank-views:
	$(eco_bank_views)

# The top's ECO: one capped round
# The top's full repair to the B0 figures is over the budget (12.71% of
# S22R's cells after upsizing alone, 17.41% placed in run S22B), nearly
# all of it for the slew of the band's buses against 80 ps. So the top's
# round is capped (ECO_CELL_CAP in flow/eco/eco.tcl) at B0_SLICE_CAP
# percent of the A0 cells. The drivers of the slowest data pins are
# upsized, slowest first, until the cap less B0_SLICE_RESERVE cells; a
# driver with a pin under B0_SLICE_SETUP_FLOOR ps of setup slack is left
# alone, since in trial D0 the upsizing without that floor took setup from
# -357.4 to -405.0 ps at placement. repair_design then buffers the nets
# still over B0_SLICE_DESIGN_SLEW ps (the A0 limit) and no other, and hold
# is repaired, with the scan outputs' shift-mode hold check that the
# repair stage has too, and the input ports' hold step at a setup floor of
# 10 ps, as in the repair stage's trial S19T. The slew left over 80 ps,
# setup (whose repair took 1.59% of the cells in S22B, more than the cap
# leaves) and the clock transitions (whose repair made the hub registers'
# clock 131 ps later) are reported, not repaired. Hold is repaired 10 ps over the B0
# uncertainty, as margin for routing every net again, from a global route
# of every net (ECO_GLOBAL_ROUTE=full). The top's round runs on the route's
# CPUs and thread count. The trials are in runs/slice_signoff.rst.
B0_SLICE_CAP ?= 4.6
B0_SLICE_RESERVE ?= 500
B0_SLICE_DESIGN_SLEW ?= 120
B0_SLICE_SETUP_FLOOR ?= 0
B0_SLICE_CPUS ?= $(SLICE_ROUTE_CPUS)
B0_SLICE_THREADS ?= $(SLICE_ROUTE_THREADS)
B0_SLICE_SETTINGS = ECO_BUDGET=$(B0_BUDGET) ECO_ROUNDS=1 ECO_CELL_CAP=$(B0_SLICE_CAP) \
  ECO_CAP_RESERVE=$(B0_SLICE_RESERVE) ECO_CAP_DESIGN_SLEW=$(B0_SLICE_DESIGN_SLEW) \
  ECO_CAP_SETUP_FLOOR=$(B0_SLICE_SETUP_FLOOR) ECO_SETUP_REPAIR=0 ECO_CLOCK_REPAIR=0 \
  ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=10 ECO_PORT_HOLD_FLOOR=10 ECO_SLEW_MARGIN=$(B0_SLEW_MARGIN) \
  ECO_CLOCK_MARGIN=$(B0_CLOCK_MARGIN) ECO_ROUTE_END_ITERATION=$(B0_ROUTE_END_ITERATION) \
  ECO_BUDGET_STOP=$(B0_BUDGET_STOP) ECO_CHANGES=$(ROOT)/scripts/eco_changes.py \
  ECO_SCAN_OUTPUTS="$(SLICE_SCAN_OUTPUTS)"

# ORFS runs of the B0 top, on the B0 bank's views and GDS
SLICE_B0_WORK = $(B0_WORK)/dir_slice_b0
SLICE_B0_RESULTS = $(SLICE_B0_WORK)/results/asap7/dir_slice/b0
SLICE_B0 = taskset -c $(B0_SLICE_CPUS) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/dir_slice/stages.mk \
  DESIGN_CONFIG=$(ROOT)/flow/dir_slice/config.mk WORK_HOME=$(SLICE_B0_WORK) FLOW_VARIANT=b0 \
  NUM_CORES=$(B0_SLICE_THREADS) DONT_USE_CELLS="$(SLICE_DONT_USE_CLOCKED)" SLICE_VIEWS=$(BANK_B0_VIEWS) \
  ADDITIONAL_GDS="$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
  $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds $(SLICE_B0_WORK)/dir_bank_merge.gds"

# Repair, route and fill the routed A0 top, with nets renamed apart from
# instances ahead of the final report as make slice-final does. Each round
# routes every signal net again from the guides, as make slice-repair does
# (its incremental route stopped at a blocked pin, DRT-1231).
eco-slice:
	@test -s $(B0_SLICE_ODB) || { echo "eco-slice: no routed A0 database $(B0_SLICE_ODB)"; exit 1; }
	@for view in $(SLICE_VIEW_FILES); do \
	  test -s $(BANK_B0_VIEWS)/$$view || { echo "eco-slice: $(BANK_B0_VIEWS)/$$view is missing, run make eco-bank"; exit 1; }; \
	done
	@test -s $(BANK_B0_WORK)/final.gds || { echo "eco-slice: no B0 bank GDS $(BANK_B0_WORK)/final.gds, run make eco-bank"; exit 1; }
	@mkdir -p $(SLICE_B0_RESULTS)
	rm -f $(SLICE_B0_RESULTS)/6_1_fill.odb $(SLICE_B0_RESULTS)/6_final.odb $(SLICE_B0_WORK)/final.odb $(SLICE_B0_WORK)/final.gds
	$(PYTHON_EXE) $(ROOT)/scripts/gds_uniquify.py $(BANK_B0_WORK)/final.gds $(SLICE_B0_WORK)/dir_bank_merge.gds dir_bank --empty-library
	timeout $(B0_SLICE_TIMEOUT) $(SLICE_B0) run RUN_SCRIPT=$(ROOT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco $(B0_SLICE_SETTINGS) \
	  ECO_START_ODB=$(B0_SLICE_ODB) ECO_INPUT_ODB=$(B0_SLICE_INPUT) \
	  ECO_INPUT_SPEF=$(if $(filter $(B0_SLICE_ODB),$(B0_SLICE_INPUT)),$(B0_SLICE_SPEF),$(basename $(B0_SLICE_INPUT)).spef) \
	  ECO_SDC=$(ROOT)/constraints/dir_slice/func_b0.sdc \
	  ECO_CLOCK_PORT_BUFFER=BUFx16f_ASAP7_75t_R ECO_ROUTE_ALL=1 ECO_GLOBAL_ROUTE=full
	NAMES_ODB=$(SLICE_B0_RESULTS)/6_1_fill.odb taskset -c $(B0_SLICE_CPUS) openroad -exit -no_init -no_splash -threads 1 $(ROOT)/flow/dir_slice/net_names.tcl
	timeout 60m $(SLICE_B0) do-6_report
	timeout 60m $(SLICE_B0) do-gds
	cp $(SLICE_B0_RESULTS)/6_1_fill.sdc $(SLICE_B0_RESULTS)/6_final.sdc
	cp $(SLICE_B0_RESULTS)/6_final.odb $(SLICE_B0_WORK)/final.odb
	cp $(SLICE_B0_RESULTS)/6_final.gds $(SLICE_B0_WORK)/final.gds
	taskset -c $(B0_SLICE_CPUS) $(B0_CHANGES) $(B0_SLICE_ODB) $(SLICE_B0_RESULTS)/6_final.odb --budget $(B0_BUDGET) \
	  --report $(SLICE_B0_WORK)/changes.rpt

# Run the change count on its written cases: over the budget, a line it
# cannot read and a missing list must fail, a change at the budget passes
B0_CASES = $(ROOT)/tests/cases
B0_TEST_WORK ?= $(B0_WORK)/eco_changes_test

define eco_changes_case
	@echo "eco-changes-test: $(1)"
	@if $(B0_CHANGES) $(B0_CASES)/eco_changes_a0.tsv $(2) >$(B0_TEST_WORK)/$(1).log 2>&1; then \
	  result=pass; else result=fail; fi; \
	tail -n 1 $(B0_TEST_WORK)/$(1).log; \
	if [ $$result != $(3) ]; then echo "eco-changes-test: $(1) should $(3) and did not"; exit 1; fi; \
	grep -q -- "$(4)" $(B0_TEST_WORK)/$(1).log || { echo "eco-changes-test: $(1) did not say '$(4)'"; exit 1; }
endef

eco-changes-test:
	@mkdir -p $(B0_TEST_WORK)
	$(call eco_changes_case,over,$(B0_CASES)/eco_changes_over.tsv,fail,over the 5% budget)
	$(call eco_changes_case,unparsed,$(B0_CASES)/eco_changes_unparsed.tsv,fail,line 7 is not a cell)
	$(call eco_changes_case,missing,$(B0_CASES)/eco_changes_missing.tsv,fail,missing input)
	$(call eco_changes_case,within,$(B0_CASES)/eco_changes_within.tsv,pass,within the 5% budget)
	@echo "eco-changes-test: every case ends as it should"

# Sign-off runs of the B0 levels, each in its own folder. The top's
# configuration reads the bank's run from build/signoff/dir_bank_b0.
.PHONY: signoff-bank-b0 signoff-slice-b0

signoff-bank-b0:
	signoff run signoff/dir_bank_b0.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dir_bank_b0

signoff-slice-b0:
	signoff run signoff/dir_slice_b0.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dir_slice_b0
