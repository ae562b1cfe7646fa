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

.PHONY: pin-order-test check-outline check-outline-bad slice-congestion slice-synth slice-floorplan slice-place slice-report slice-cts slice-groute slice-droute slice-final slice-repair slice-all bank-abstract early-slice handoff-bank handoff-slice

# The recorded order of the link pins (flow/dir_slice/pin_order.txt) against
# the RTL's ports, and a bad order, which must fail
pin-order-test:
	python3 $(ROOT)/scripts/pin_order.py check $(ROOT)/flow/dir_slice/pin_order.txt $(ROOT)/rtl/dir_slice.sv
	@if python3 $(ROOT)/scripts/pin_order.py check $(ROOT)/tests/cases/pin_order_bad.txt $(ROOT)/rtl/dir_slice.sv; then \
	  echo "pin-order-test: the bad order passed"; exit 1; else echo "pin-order-test: the bad order failed, as it must"; fi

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
	taskset -c $(SLICE_ROUTE_CPUS) python3 $(ROOT)/scripts/route_gate.py --design dir_slice \
	  --log $(SLICE_WORK)/logs/asap7/dir_slice/base/5_1_grt.log --odb $(SLICE_RESULTS)/5_1_grt.odb
	timeout 150m $(SLICE_ORFS_ROUTE) route

slice-final:
	timeout 60m $(SLICE_ORFS_CLOCKED) $(SLICE_RESULTS)/6_1_fill.odb
	NAMES_ODB=$(SLICE_RESULTS)/6_1_fill.odb taskset -c $(SLICE_CPUS) openroad -exit -no_init -no_splash -threads 1 $(ROOT)/flow/dir_slice/net_names.tcl
	$(PYTHON_EXE) $(ROOT)/scripts/gds_uniquify.py $(SLICE_BANK_WORK)/final.gds $(SLICE_WORK)/dir_bank_merge.gds dir_bank --empty-library
	timeout 60m $(SLICE_ORFS_CLOCKED) finish
	cp $(SLICE_RESULTS)/6_final.odb $(SLICE_WORK)/final.odb
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_WORK)/final.gds

# Repair of the routed top
# The A0 limits' hold and slew misses that are left on the routed layout
# are repaired on its extracted parasitics (flow/eco/eco.tcl, the B0 ECO's
# script), routed again and written as the variant "repaired", whose final
# database and GDS then stand for the top. On S19's extraction OpenROAD's
# timing read sign-off's figures exactly. The repair reads the A0 limits
# (REPAIR_STEPPING empty): repairing to the B0 figures here would upsize
# some 12,000 drivers of S19, as the B0 ECO found. Hold is repaired 15 ps
# over the A0 uncertainty and slew 10% under the limit, as margin for the
# new route, since the repair estimates the nets it changes from their
# placement. The core chains' scan outputs get their shift-mode hold
# check. Setup is reported and not repaired, since the repairs at
# placement, tree and global route already worked on it. The clock tree is left alone, since repairing its
# trunk's transitions made the hub registers' clock 131 ps later (setup
# -494.0 ps), and test_mode's net is freed for the slew repair. The round
# routes every signal net again from the guides (ECO_ROUTE_ALL), since the
# incremental route stopped at a blocked pin (DRT-1231); one round,
# because each takes about an hour.
SLICE_REPAIR_RESULTS = $(SLICE_WORK)/results/asap7/dir_slice/repaired
SLICE_REPAIR_CPUS ?= $(SLICE_ROUTE_CPUS)
SLICE_REPAIR_THREADS ?= $(SLICE_ROUTE_THREADS)
SLICE_REPAIR = $(call slice_orfs,$(SLICE_DONT_USE_CLOCKED),$(SLICE_REPAIR_CPUS),$(SLICE_REPAIR_THREADS)) FLOW_VARIANT=repaired
SLICE_SCAN_OUTPUTS = $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,scan_out[$(chain)])

slice-repair:
	@test -s $(SLICE_RESULTS)/6_final.spef || { echo "slice-repair: no routed top in $(SLICE_RESULTS), run make slice-final"; exit 1; }
	@mkdir -p $(SLICE_REPAIR_RESULTS)
	rm -f $(SLICE_REPAIR_RESULTS)/6_1_fill.odb $(SLICE_REPAIR_RESULTS)/6_final.odb
	timeout 240m $(SLICE_REPAIR) run RUN_SCRIPT=$(ROOT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_repair \
	  REPAIR_STEPPING= ECO_BUDGET=100 ECO_ROUNDS=1 ECO_SETUP_REPAIR=0 ECO_CLOCK_REPAIR=0 ECO_FREE_CASE=test_mode \
	  ECO_SETUP_MARGIN=0 ECO_HOLD_MARGIN=15 \
	  ECO_SLEW_MARGIN=10 ECO_CLOCK_MARGIN=2 ECO_ROUTE_END_ITERATION=64 ECO_CHANGES=$(ROOT)/scripts/eco_changes.py \
	  ECO_START_ODB=$(SLICE_RESULTS)/6_final.odb ECO_INPUT_ODB=$(SLICE_RESULTS)/6_final.odb \
	  ECO_INPUT_SPEF=$(SLICE_RESULTS)/6_final.spef ECO_SDC=$(ROOT)/constraints/dir_slice/func.sdc \
	  ECO_CLOCK_PORT_BUFFER=BUFx16f_ASAP7_75t_R ECO_SCAN_OUTPUTS="$(SLICE_SCAN_OUTPUTS)" ECO_ROUTE_ALL=1
	NAMES_ODB=$(SLICE_REPAIR_RESULTS)/6_1_fill.odb taskset -c $(SLICE_REPAIR_CPUS) openroad -exit -no_init -no_splash -threads 1 $(ROOT)/flow/dir_slice/net_names.tcl
	timeout 60m $(SLICE_REPAIR) REPAIR_STEPPING= do-6_report
	timeout 60m $(SLICE_REPAIR) do-gds
	cp $(SLICE_REPAIR_RESULTS)/6_1_fill.sdc $(SLICE_REPAIR_RESULTS)/6_final.sdc
	cp $(SLICE_REPAIR_RESULTS)/6_final.odb $(SLICE_WORK)/final.odb
	cp $(SLICE_REPAIR_RESULTS)/6_final.gds $(SLICE_WORK)/final.gds

slice-all: slice-place
	$(MAKE) --no-print-directory slice-cts
	$(MAKE) --no-print-directory slice-groute
	$(MAKE) --no-print-directory slice-droute
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory slice-repair

# Views of the bank for the top
#
# Each corner's Liberty is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output. The
# source is the bank's furthest stage that is not older than its floorplan,
# the placed database after its setup repair ahead of ORFS's own.
SLICE_BANK_WORK = $(ROOT)/build/dir_bank
SLICE_BANK_RESULTS = $(SLICE_BANK_WORK)/results/asap7/dir_bank/base
SLICE_BANK_STAGES = 6:$(SLICE_BANK_WORK)/results/asap7/dir_bank/clock/6_final.odb 6:$(SLICE_BANK_RESULTS)/6_final.odb \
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

# Congestion of the top's global route by net class, region and direction
slice-congestion:
	CLASSES_ODB=$(SLICE_RESULTS)/5_1_grt.odb CLASSES_REPORT=$(SLICE_REPORTS)/congestion.rpt \
	  taskset -c $(SLICE_CPUS) openroad -exit -no_init -no_splash -threads 1 $(ROOT)/flow/dir_slice/congestion_classes.tcl

# Outline of the strip from the bank's abstract, and the same check on a
# bank 22.6 um taller than its outline, which must fail it
check-outline:
	tclsh scripts/check_outline.tcl $(SLICE_VIEWS)/dir_bank.lef

check-outline-bad:
	@if tclsh scripts/check_outline.tcl tests/cases/outline_tall_bank.lef >$(SLICE_WORK)/check_outline_bad.log 2>&1; then \
	  echo "check-outline-bad: the check passed a bad input"; exit 1; \
	fi
	@grep -q "check_outline: FAIL slice area" $(SLICE_WORK)/check_outline_bad.log || { echo "check-outline-bad: the slice's area was not failed"; exit 1; }
	@grep -q "targets missed" $(SLICE_WORK)/check_outline_bad.log || { echo "check-outline-bad: the check did not finish"; exit 1; }
	@if tclsh scripts/check_outline.tcl tests/cases/missing.lef >/dev/null 2>&1; then \
	  echo "check-outline-bad: the check passed a missing abstract"; exit 1; \
	fi
	@echo "check-outline-bad: the bad abstract and a missing one fail the check as they should"

# Hand-off views of a revision's routed levels in build/handoff/REVISION/LEVEL
# A0 is read from build/dir_bank and build/dir_slice, B0 from the ECO's
# build/dir_bank_b0 and build/dir_slice_b0 in its flow variant b0, timed
# with the _b0 constraints. The top reads the bank's views of its own
# revision, so make handoff-bank comes first.
HANDOFF = $(ROOT)/build/handoff
HANDOFF_REVISION ?= A0
HANDOFF_DIR = $(HANDOFF)/$(HANDOFF_REVISION)
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SUFFIX_A0 =
HANDOFF_SUFFIX_B0 = _b0
HANDOFF_VARIANT_A0_dir_bank = clock
HANDOFF_VARIANT_A0_dir_slice = repaired
HANDOFF_VARIANT_B0_dir_bank = b0
HANDOFF_VARIANT_B0_dir_slice = b0
HANDOFF_CPUS ?= $(SLICE_CPUS)
HANDOFF_THREADS ?= $(SLICE_THREADS)
HANDOFF_LIST ?= $(ROOT)/runs/handoff_views.rst

# Runs of the A0 views, B0's named on the command line
HANDOFF_BANK_RUN_A0 = B13
HANDOFF_SLICE_RUN_A0 = S22R
HANDOFF_BANK_RUN ?= $(HANDOFF_BANK_RUN_$(HANDOFF_REVISION))
HANDOFF_SLICE_RUN ?= $(HANDOFF_SLICE_RUN_$(HANDOFF_REVISION))

# SLVT joins the Vt list so that a swap of the B0 ECO finds its Liberty.
# The IR drop adds to each SRAM the 3 mW that the IR budget assumes, and
# reads the workload's activity from the revision's sign-off run.
HANDOFF_VTS = LVT RVT SLVT
HANDOFF_SRAM_MW = 3
HANDOFF_SIGNOFF_A0_dir_bank ?= $(ROOT)/build/signoff/dir_bank
HANDOFF_SIGNOFF_A0_dir_slice ?= $(ROOT)/build/signoff/dir_slice
HANDOFF_SIGNOFF_B0_dir_bank ?= $(ROOT)/build/signoff/dir_bank_b0
HANDOFF_SIGNOFF_B0_dir_slice ?= $(ROOT)/build/signoff/dir_slice_b0
handoff_activity = $(HANDOFF_SIGNOFF_$(HANDOFF_REVISION)_$(1))/activity/activity.tcl
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

# Routed results of one level: work folder, results folder, and the
# constraints of a mode
handoff_work = $(ROOT)/build/$(1)$(HANDOFF_SUFFIX_$(HANDOFF_REVISION))
handoff_results = $(call handoff_work,$(1))/results/asap7/$(1)/$(HANDOFF_VARIANT_$(HANDOFF_REVISION)_$(1))
handoff_sdc = $(ROOT)/constraints/$(1)/$(2)$(HANDOFF_SUFFIX_$(HANDOFF_REVISION)).sdc

# One ORFS session of a level: level, run name
handoff_orfs = taskset -c $(HANDOFF_CPUS) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(HANDOFF_WORK)/$(1) NUM_CORES=$(HANDOFF_THREADS) \
  REPAIR_STEPPING=$(HANDOFF_REVISION) ASAP7_USE_VT="$(HANDOFF_VTS)" \
  SLICE_VIEWS=$(HANDOFF_DIR)/dir_bank HANDOFF_REVISION=$(HANDOFF_REVISION) \
  HANDOFF_RUN=$(2) run

# Check the revision, the run's name and the routed database
define handoff_check
	@case "$(HANDOFF_REVISION)" in A0|B0) ;; *) echo "handoff: HANDOFF_REVISION is $(HANDOFF_REVISION), not A0 or B0"; exit 1;; esac
	@test -n "$(2)" || { echo "handoff $(1): name the run of $(HANDOFF_REVISION) (HANDOFF_BANK_RUN, HANDOFF_SLICE_RUN)"; exit 1; }
	@test -s $(call handoff_results,$(1))/6_final.odb || { echo "handoff $(1): $(call handoff_results,$(1))/6_final.odb is missing, route $(HANDOFF_REVISION) first"; exit 1; }
	@test -s $(call handoff_activity,$(1)) || { echo "handoff $(1): $(call handoff_activity,$(1)) is missing, run the revision's sign-off first"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	@rm -f $(HANDOFF_DIR)/$(1)/*
endef

# Liberty of each corner in a session of its own, the abstract with the
# slow one, then timing of each mode and corner, the IR drop last: level,
# run name, typical macro view, extra settings
define handoff_sessions
	@echo "handoff $(1): $(HANDOFF_REVISION) views of run $(2) from $(call handoff_results,$(1))"
	for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_orfs,$(1),$(2)) RUN_SCRIPT=$(ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VIEW_SDC=$(call handoff_sdc,$(1),func) VIEW_DIR=$(HANDOFF_DIR)/$(1) VIEW_TYPICAL_MACROS=$(3) \
	    VIEW_ODB=$(call handoff_results,$(1))/6_final.odb VIEW_STAGE=6 VIEW_CORNER=$$corner \
	    VIEW_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_orfs,$(1),$(2)) RUN_SCRIPT=$(ROOT)/flow/common/handoff_reports.tcl \
	      RUN_LOG_NAME_STEM=reports_$${mode}_$$corner HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_SDC=$(call handoff_sdc,$(1),$${mode}) HANDOFF_VIEWS=$(HANDOFF_DIR)/$(1) \
	      HANDOFF_ODB=$(call handoff_results,$(1))/6_final.odb HANDOFF_SPEF=$(call handoff_results,$(1))/6_final.spef \
	      HANDOFF_TYPICAL_MACROS=$(3) HANDOFF_SRAM_MW=$(HANDOFF_SRAM_MW) HANDOFF_ACTIVITY=$(call handoff_activity,$(1)) $(4) || exit 1; \
	  done; \
	done
endef

# Copy the layout's own files: level, pairs of source and view
define handoff_copy
	@for pair in $(2); do \
	  source=$${pair%%:*}; target=$${pair#*:}; \
	  test -s $$source || { echo "handoff $(1): $$source is missing"; exit 1; }; \
	  cp $$source $(HANDOFF_DIR)/$(1)/$$target; \
	done
endef

# Note where the views came from, then list every revision's views
define handoff_list
	@{ echo "revision $(HANDOFF_REVISION)"; echo "level $(1)"; echo "run $(2)"; \
	  echo "database $(patsubst $(ROOT)/%,%,$(call handoff_results,$(1)))/6_final.odb"; \
	  echo "flow $$(git -C $(ROOT) rev-parse --short HEAD)$$(git -C $(ROOT) status --porcelain --untracked-files=no | grep -q . && echo ' (work tree)')"; \
	} > $(HANDOFF_DIR)/$(1)/source.txt
	python3 $(ROOT)/scripts/handoff_views.py $(HANDOFF) $(HANDOFF_LIST)
	@echo "handoff $(1): $$(ls $(HANDOFF_DIR)/$(1) | wc -l) files in $(HANDOFF_DIR)/$(1)"
endef

.PHONY: handoff

handoff:
	$(MAKE) --no-print-directory handoff-bank
	$(MAKE) --no-print-directory handoff-slice

handoff-bank:
	$(call handoff_check,dir_bank,$(HANDOFF_BANK_RUN))
	$(call handoff_sessions,dir_bank,$(HANDOFF_BANK_RUN),$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib)
	$(call handoff_copy,dir_bank,$(call handoff_work,dir_bank)/final.gds:dir_bank.gds \
	  $(call handoff_results,dir_bank)/6_final.v:dir_bank.v $(call handoff_results,dir_bank)/6_final.spef:dir_bank.spef)
	$(call handoff_list,dir_bank,$(HANDOFF_BANK_RUN))

# The top's IR drop draws each bank's power from the bank's own hand-off
handoff-slice:
	@for view in dir_bank.lef dir_bank_slow.lib dir_bank_typical.lib dir_bank_fast.lib dir_bank_power.txt; do \
	  test -s $(HANDOFF_DIR)/dir_bank/$$view || { echo "handoff dir_slice: $(HANDOFF_DIR)/dir_bank/$$view is missing, run make handoff-bank first"; exit 1; }; \
	done
	$(call handoff_check,dir_slice,$(HANDOFF_SLICE_RUN))
	$(call handoff_sessions,dir_slice,$(HANDOFF_SLICE_RUN),$(HANDOFF_DIR)/dir_bank/dir_bank_typical.lib,HANDOFF_BANK_MW=$$(awk '{ print $$1; exit }' $(HANDOFF_DIR)/dir_bank/dir_bank_power.txt))
	$(call handoff_copy,dir_slice,$(call handoff_work,dir_slice)/final.gds:dir_slice.gds \
	  $(call handoff_results,dir_slice)/6_final.v:dir_slice.v $(call handoff_results,dir_slice)/6_final.spef:dir_slice.spef)
	$(call handoff_list,dir_slice,$(HANDOFF_SLICE_RUN))
