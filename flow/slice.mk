# Physical flow of the slice top

ROOT ?= $(CURDIR)

# ORFS runs of dir_slice
# Every stage keeps its database under build/dir_slice, and make restarts
# from the first stage whose inputs changed, new bank views included. The
# run is pinned to six CPUs with six threads, apart from the bank's, and
# detailed routing to SLICE_ROUTE_CPUS with as many threads.
SLICE_WORK = $(ROOT)/build/dir_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/dir_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/dir_slice/base
SLICE_CPUS ?= 9-14
SLICE_THREADS ?= 6
SLICE_ROUTE_CPUS ?= 3-14
SLICE_ROUTE_THREADS ?= 12
SLICE_VIEWS = $(ROOT)/build/bank_views
SLICE_VIEW_FILES = dir_bank.lef dir_bank_slow.lib dir_bank_typical.lib dir_bank_fast.lib

# The platform's list, given on the command line because the platform sets
# it with a plain assignment. ICG and SDF cells come off it, and DFFHQx4,
# which has no scan twin, goes on. The HB hold cells stay on it up to
# placement, because repair_design otherwise strings them as repeaters on
# the buses. Hold repair after the tree must take them off again.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# From the tree on, hold repair takes the HB delay cells, which the list
# frees as the bank's does.
SLICE_DONT_USE_CLOCKED = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* DFFHQx4*

slice_orfs = taskset -c $(2) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile -f $(ROOT)/flow/dir_slice/stages.mk \
  DESIGN_CONFIG=$(ROOT)/flow/dir_slice/config.mk WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(3) DONT_USE_CELLS="$(1)"
SLICE_ORFS = $(call slice_orfs,$(SLICE_DONT_USE),$(SLICE_CPUS),$(SLICE_THREADS))
SLICE_ORFS_CLOCKED = $(call slice_orfs,$(SLICE_DONT_USE_CLOCKED),$(SLICE_CPUS),$(SLICE_THREADS))
SLICE_ORFS_ROUTE = $(call slice_orfs,$(SLICE_DONT_USE_CLOCKED),$(SLICE_ROUTE_CPUS),$(SLICE_ROUTE_THREADS))

.PHONY: slice-synth slice-floorplan slice-place slice-report slice-cts slice-groute slice-droute slice-final slice-all bank-abstract early-slice handoff-bank handoff-slice

define slice_synth
	@for view in $(SLICE_VIEW_FILES); do \
	  test -s $(SLICE_VIEWS)/$$view || { echo "slice: $(SLICE_VIEWS)/$$view is missing, run make bank-abstract"; exit 1; }; \
	done
	$(SLICE_ORFS) synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_WORK)/synth.v
	@awk '/ cells$$/ { count = $$1 } END { print "slice-synth: " count - 8 " cells in the top, without the eight banks" }' $(SLICE_REPORTS)/synth_stat.txt
endef

slice-synth:
	$(slice_synth)

slice-floorplan: slice-synth
	$(SLICE_ORFS) floorplan
	cp $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_WORK)/floorplan.odb

# Slow-corner setup, the worst paths, the buses, the scan chains and a
# picture of the top
define slice_report
	QT_QPA_PLATFORM=offscreen $(SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/dir_slice/report.tcl \
	  RUN_LOG_NAME_STEM=3_report REPORT_DIR=$(SLICE_WORK) REPORT_STAGE=$(SLICE_REPORT_STAGE)
endef
SLICE_REPORT_STAGE ?= 3_6_place_repaired

# Setup repair follows detailed placement and writes placed.odb. The repair
# is bounded to 30 minutes.
slice-place: slice-floorplan
	$(SLICE_ORFS) place
	timeout 30m $(SLICE_ORFS) run RUN_SCRIPT=$(ROOT)/flow/dir_slice/repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair
	cp $(SLICE_RESULTS)/3_6_place_repaired.odb $(SLICE_WORK)/placed.odb
	$(slice_report)

slice-report:
	$(slice_report)

# Clock tree, global route, detailed route and the GDS. The tree and the
# global route are scripts of their own and always run again; the detailed
# route and the GDS are ORFS's stages, with nets renamed apart from
# instances ahead of the final report.
slice-cts:
	timeout 60m $(SLICE_ORFS_CLOCKED) run RUN_SCRIPT=$(ROOT)/flow/dir_slice/cts.tcl RUN_LOG_NAME_STEM=4_1_cts
	cp $(SLICE_RESULTS)/4_1_cts.odb $(SLICE_RESULTS)/4_cts.odb

slice-groute:
	timeout 180m $(SLICE_ORFS_CLOCKED) run RUN_SCRIPT=$(ROOT)/flow/dir_slice/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

slice-droute:
	timeout 150m $(SLICE_ORFS_ROUTE) route

slice-final:
	timeout 60m $(SLICE_ORFS_CLOCKED) $(SLICE_RESULTS)/6_1_fill.odb
	NAMES_ODB=$(SLICE_RESULTS)/6_1_fill.odb taskset -c $(SLICE_CPUS) openroad -exit -no_init -no_splash -threads 1 $(ROOT)/flow/dir_slice/net_names.tcl
	$(PYTHON_EXE) $(ROOT)/scripts/gds_uniquify.py $(SLICE_BANK_WORK)/final.gds $(SLICE_WORK)/dir_bank_merge.gds dir_bank --empty-library
	timeout 60m $(SLICE_ORFS_CLOCKED) finish
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_WORK)/final.odb
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/final.gds

slice-all: slice-place
	$(MAKE) --no-print-directory slice-cts
	$(MAKE) --no-print-directory slice-groute
	$(MAKE) --no-print-directory slice-droute
	$(MAKE) --no-print-directory slice-final

# Views of the bank for the top
#
# Each corner's Liberty is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output. The
# source is the bank's furthest stage that is not older than its floorplan,
# the placed database after its setup repair ahead of ORFS's own.
SLICE_BANK_WORK = $(ROOT)/build/dir_bank
SLICE_BANK_RESULTS = $(SLICE_BANK_WORK)/results/asap7/dir_bank/base
SLICE_BANK_STAGES = 6:$(SLICE_BANK_RESULTS)/6_final.odb \
  5:$(SLICE_BANK_RESULTS)/5_route.odb 4:$(SLICE_BANK_RESULTS)/4_cts.odb \
  3:$(SLICE_BANK_WORK)/placed.odb 3:$(SLICE_BANK_RESULTS)/3_place.odb \
  3:$(SLICE_BANK_RESULTS)/3_3_place_gp.odb 2:$(SLICE_BANK_RESULTS)/2_floorplan.odb
SLICE_BANK_VIEWS = taskset -c $(SLICE_CPUS) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/dir_bank/config.mk \
  WORK_HOME=$(SLICE_VIEWS) NUM_CORES=6 REPAIR_STEPPING= run \
  RUN_SCRIPT=$(ROOT)/flow/common/views.tcl \
  VIEW_SDC=$(ROOT)/constraints/dir_bank/func.sdc VIEW_DIR=$(SLICE_VIEWS) \
  VIEW_TYPICAL_MACROS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

define bank_abstract
	@mkdir -p $(SLICE_VIEWS)
	rm -f $(addprefix $(SLICE_VIEWS)/,$(SLICE_VIEW_FILES))
	@floorplan=$(SLICE_BANK_RESULTS)/2_floorplan.odb; \
	test -s $$floorplan || { echo "bank-abstract: $$floorplan is missing, run make bank-floorplan"; exit 1; }; \
	for candidate in $(SLICE_BANK_STAGES); do \
	  stage=$${candidate%%:*}; odb=$${candidate#*:}; \
	  if [ -s $$odb ] && [ ! $$odb -ot $$floorplan ]; then break; fi; \
	done; \
	echo "bank-abstract: views from $$odb, stage $$stage"; \
	$(SLICE_BANK_VIEWS) RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow VIEW_LEF=1 VIEW_ODB=$$odb VIEW_STAGE=$$stage && \
	$(SLICE_BANK_VIEWS) RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical VIEW_LEF=0 VIEW_ODB=$$odb VIEW_STAGE=$$stage && \
	$(SLICE_BANK_VIEWS) RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast VIEW_LEF=0 VIEW_ODB=$$odb VIEW_STAGE=$$stage
	@for view in $(SLICE_VIEW_FILES); do \
	  test -s $(SLICE_VIEWS)/$$view || { echo "bank-abstract: $$view was not written"; exit 1; }; \
	done
	@echo "bank-abstract: $$(grep -m1 SIZE $(SLICE_VIEWS)/dir_bank.lef | tr -s ' ')"
endef

bank-abstract:
	$(bank_abstract)

# Constraints and taps of the top before routing, from the synthesized
# netlist where CI does not place the top, or from SLICE_EARLY
SLICE_EARLY ?= $(SLICE_WORK)/synth.v

early-slice:
ifeq ($(SLICE_EARLY),$(SLICE_WORK)/synth.v)
	$(bank_abstract)
	$(slice_synth)
endif
	signoff run signoff/dir_slice.toml --early $(SLICE_EARLY) --out $(SLICE_WORK)/early

# Hand-off views of each routed level in build/handoff: GDS, abstract,
# Liberty at each corner, netlist, SPEF and the flow's final constraints.
# The bank's abstract and Liberty are the top's own views of it.
HANDOFF = $(ROOT)/build/handoff
define handoff_copy
	@mkdir -p $(HANDOFF)/$(1)
	@for pair in $(2); do \
	  source=$${pair%%:*}; target=$${pair#*:}; \
	  test -s $$source || { echo "handoff $(1): $$source is missing"; exit 1; }; \
	  cp $$source $(HANDOFF)/$(1)/$$target; \
	done
	@echo "handoff $(1): $$(ls $(HANDOFF)/$(1) | tr '\n' ' ')"
endef

handoff-bank:
	$(call handoff_copy,dir_bank,$(SLICE_BANK_WORK)/final.gds:dir_bank.gds \
	  $(SLICE_BANK_RESULTS)/6_final.v:dir_bank.v $(SLICE_BANK_RESULTS)/6_final.spef:dir_bank.spef \
	  $(SLICE_BANK_RESULTS)/6_final.sdc:dir_bank.sdc $(addprefix $(SLICE_VIEWS)/,$(foreach view,$(SLICE_VIEW_FILES),$(view):$(view))))

SLICE_TOP_VIEWS = $(SLICE_ORFS_CLOCKED) REPAIR_STEPPING= run RUN_SCRIPT=$(ROOT)/flow/common/views.tcl \
  VIEW_SDC=$(ROOT)/constraints/dir_slice/func.sdc VIEW_DIR=$(HANDOFF)/dir_slice \
  VIEW_TYPICAL_MACROS=$(SLICE_VIEWS)/dir_bank_typical.lib VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_STAGE=6

handoff-slice:
	@test -s $(SLICE_RESULTS)/6_final.odb || { echo "handoff-slice: $(SLICE_RESULTS)/6_final.odb is missing, route the top first"; exit 1; }
	@mkdir -p $(HANDOFF)/dir_slice
	$(SLICE_TOP_VIEWS) RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow VIEW_LEF=1
	$(SLICE_TOP_VIEWS) RUN_LOG_NAME_STEM=views_typical VIEW_CORNER=typical VIEW_LEF=0
	$(SLICE_TOP_VIEWS) RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast VIEW_LEF=0
	$(call handoff_copy,dir_slice,$(SLICE_WORK)/final.gds:dir_slice.gds \
	  $(SLICE_RESULTS)/6_final.v:dir_slice.v $(SLICE_RESULTS)/6_final.spef:dir_slice.spef \
	  $(SLICE_RESULTS)/6_final.sdc:dir_slice.sdc)
