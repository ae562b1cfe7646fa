# Own implementation checks

OWN_WORK ?= $(BUILD)/own_checks
OWN_THREADS ?= 2
OWN_CHECKS = python3 scripts/own_checks.py

# Final results of both levels: the routed bank after its clock repair
# (make bank-clock), and the routed top after its repair (make slice-repair)
OWN_BANK_RESULTS = $(BUILD)/dir_bank/results/asap7/dir_bank/clock
OWN_SLICE_RESULTS = $(BUILD)/dir_slice/results/asap7/dir_slice/repaired
OWN_BANK_ODB ?= $(OWN_BANK_RESULTS)/6_final.odb
OWN_BANK_NETLIST ?= $(OWN_BANK_RESULTS)/6_final.v
OWN_BANK_SPEF ?= $(OWN_BANK_RESULTS)/6_final.spef
OWN_TOP_ODB ?= $(OWN_SLICE_RESULTS)/6_final.odb
OWN_TOP_NETLIST ?= $(OWN_SLICE_RESULTS)/6_final.v
OWN_TOP_SPEF ?= $(OWN_SLICE_RESULTS)/6_final.spef

# Liberty of each corner, every Vt, and the SRAM's one view
OWN_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
OWN_VTS = R L SL
OWN_LIB_NAMES = AO_*_211120.lib.gz INVBUF_*_220122.lib.gz OA_*_211120.lib.gz SEQ_*_220123.lib SIMPLE_*_211120.lib.gz
own_libs = $(foreach vt,$(OWN_VTS),$(foreach name,$(OWN_LIB_NAMES),$(OWN_LIB_DIR)/asap7sc7p5t_$(subst *,$(vt)VT_$(1)_nldm,$(name))))
OWN_SLOW_LIBS ?= $(call own_libs,SS) $(OWN_LIB_DIR)/fakeram_256x128.lib
OWN_FAST_LIBS ?= $(call own_libs,FF) $(OWN_LIB_DIR)/fakeram_256x128.lib
OWN_TYPICAL_LIBS ?= $(call own_libs,TT) $(OWN_LIB_DIR)/fakeram_256x128.lib

# Sessions and limits
OWN_CORNERS ?= slow fast
OWN_MODES ?= func shift
OWN_FLAT_TIMEOUT ?= 2400
OWN_FLAT_JOBS ?= 1
OWN_CLOCK_TRANSITION ?= 70
OWN_CLOCK_TRANSITION_B0 ?= 50
OWN_SKEW ?= 100
# Planned advance of the SRAM clocks on their bank's flip-flops
OWN_SRAMS ?= 48
OWN_SRAM_ADVANCE ?= 50
OWN_SRAM_TOLERANCE ?= 25

OWN_SESSIONS = --out $(OWN_WORK) --corners "$(OWN_CORNERS)" --modes "$(OWN_MODES)" \
  --clock-transition $(OWN_CLOCK_TRANSITION) --clock-transition-b0 $(OWN_CLOCK_TRANSITION_B0)
OWN_FLAT = $(OWN_CHECKS) flat $(OWN_SESSIONS) --jobs $(OWN_FLAT_JOBS) --threads $(OWN_THREADS) \
  --timeout $(OWN_FLAT_TIMEOUT) --slow-libs "$(OWN_SLOW_LIBS)" --fast-libs "$(OWN_FAST_LIBS)" \
  --top-netlist $(OWN_TOP_NETLIST) --bank-netlist $(OWN_BANK_NETLIST) \
  --top-spef $(OWN_TOP_SPEF) --bank-spef $(OWN_BANK_SPEF)
OWN_TIMING = $(OWN_CHECKS) timing $(OWN_SESSIONS)
OWN_CLOCKS = $(OWN_CHECKS) clocks $(OWN_SESSIONS) --skew-limit $(OWN_SKEW) --srams $(OWN_SRAMS) \
  --sram-advance $(OWN_SRAM_ADVANCE) --sram-tolerance $(OWN_SRAM_TOLERANCE)
OWN_AREA_BANK = $(OWN_CHECKS) area --out $(OWN_WORK) --threads $(OWN_THREADS) --level bank --odb $(OWN_BANK_ODB)
OWN_AREA_SLICE = $(OWN_CHECKS) area --out $(OWN_WORK) --threads $(OWN_THREADS) --level slice --odb $(OWN_TOP_ODB)
# Every n-well of the top's GDS reaches a tap, in place of sign-off's lvs
# item 'wells', which counts the banks' wells as reaching none
OWN_TOP_GDS ?= $(BUILD)/dir_slice/final.gds
OWN_WELLS = mkdir -p $(OWN_WORK) && $(PYTHON_EXE) scripts/well_taps.py $(OWN_TOP_GDS) --report $(OWN_WORK)/well_taps.txt

.PHONY: own-flat own-timing own-clocks own-area own-area-bank own-area-slice own-wells own-checks own-checks-test stepping-bank stepping-slice

# Flat sessions of the slice, one for each corner and mode
own-flat:
	$(OWN_FLAT)

own-timing: own-flat
	$(OWN_TIMING)

own-clocks: own-flat
	$(OWN_CLOCKS)

own-area-bank:
	$(OWN_AREA_BANK)

own-area-slice:
	$(OWN_AREA_SLICE)

own-area: own-area-bank own-area-slice

own-wells:
	$(OWN_WELLS)

# B0 stepping report of each routed level
# The routed database is timed with the B0 figures, and the cells that the
# B0 ECO would change are weighed against its budget. The run is pinned to
# CPUs of its own, apart from the flow's.
STEPPING_WORK ?= $(BUILD)/stepping
STEPPING_CPUS ?= 6-8
STEPPING_THREADS ?= 2
STEPPING_TIMEOUT ?= 30m
# The specification's change budget of the B0 ECO, in percent of the cells
STEPPING_BUDGET ?= 5
STEPPING_BANK_ODB ?= $(OWN_BANK_ODB)
STEPPING_BANK_SPEF ?= $(OWN_BANK_SPEF)
STEPPING_SLICE_ODB ?= $(OWN_TOP_ODB)
STEPPING_SLICE_SPEF ?= $(OWN_TOP_SPEF)
STEPPING_RUN = run RUN_SCRIPT=$(ROOT)/flow/common/stepping_report.tcl RUN_LOG_NAME_STEM=stepping_report \
  NUM_CORES=$(STEPPING_THREADS) STEPPING_BUDGET=$(STEPPING_BUDGET)

# Run the report of one level: target, ORFS call, level, database, parasitics
define stepping_report
	@test -s $(4) || { echo "$(1): no routed database $(4), route $(3) first"; exit 1; }
	@mkdir -p $(STEPPING_WORK)
	@set -o pipefail; timeout $(STEPPING_TIMEOUT) $(2) $(STEPPING_RUN) \
	  STEPPING_ODB=$(abspath $(4)) STEPPING_SPEF=$(abspath $(5)) \
	  STEPPING_SDC=$(ROOT)/constraints/$(3)/func.sdc STEPPING_REPORT=$(abspath $(STEPPING_WORK))/$(3).rpt \
	  2>&1 | tee $(STEPPING_WORK)/$(3).log
endef

stepping-bank: BANK_CPUS = $(STEPPING_CPUS)
stepping-bank:
	$(call stepping_report,$@,$(BANK_ORFS_CLOCKED),dir_bank,$(STEPPING_BANK_ODB),$(STEPPING_BANK_SPEF))

stepping-slice: SLICE_CPUS = $(STEPPING_CPUS)
stepping-slice:
	$(call stepping_report,$@,$(SLICE_ORFS_CLOCKED),dir_slice,$(STEPPING_SLICE_ODB),$(STEPPING_SLICE_SPEF))

# Run every check to its verdict, even after a miss
# Clock transition of the routed bank at every corner and mode, A0 against
# its 70 ps and the B0 ECO against 50 ps; the bad case reads the A0 bank
# against the B0 figure, which it must fail
OWN_BANK_B0_RESULTS = $(BUILD)/dir_bank_b0/results/asap7/dir_bank/b0
OWN_TRANSITION = $(OWN_CHECKS) transition --out $(OWN_WORK) --threads $(OWN_THREADS) --design dir_bank \
  --sdc-dir constraints/dir_bank --slow-libs "$(OWN_SLOW_LIBS)" --typical-libs "$(OWN_TYPICAL_LIBS)" \
  --fast-libs "$(OWN_FAST_LIBS)"
OWN_TRANSITION_A0 = --netlist $(OWN_BANK_NETLIST) --spef $(OWN_BANK_SPEF)
OWN_TRANSITION_B0 = --netlist $(OWN_BANK_B0_RESULTS)/6_final.v --spef $(OWN_BANK_B0_RESULTS)/6_final.spef

# The top's own tree on its B0 ECO against 50 ps, with the B0 bank read
# from its views
OWN_SLICE_B0_RESULTS = $(BUILD)/dir_slice_b0/results/asap7/dir_slice/b0
OWN_BANK_B0_VIEWS = $(BUILD)/dir_bank_b0/views
OWN_TRANSITION_SLICE = $(OWN_CHECKS) transition --out $(OWN_WORK) --threads $(OWN_THREADS) --design dir_slice \
  --sdc-dir constraints/dir_slice --slow-libs "$(OWN_SLOW_LIBS) $(OWN_BANK_B0_VIEWS)/dir_bank_slow.lib" \
  --typical-libs "$(OWN_TYPICAL_LIBS) $(OWN_BANK_B0_VIEWS)/dir_bank_typical.lib" \
  --fast-libs "$(OWN_FAST_LIBS) $(OWN_BANK_B0_VIEWS)/dir_bank_fast.lib"

.PHONY: own-transition-bank own-transition-bank-b0 own-transition-slice-b0 own-transition-bad

own-transition-bank:
	$(OWN_TRANSITION) --name bank $(OWN_TRANSITION_A0) --limit $(OWN_CLOCK_TRANSITION)

own-transition-bank-b0:
	$(OWN_TRANSITION) --name bank_b0 $(OWN_TRANSITION_B0) --sdc-suffix _b0 --limit $(OWN_CLOCK_TRANSITION_B0)

own-transition-slice-b0:
	$(OWN_TRANSITION_SLICE) --name slice_b0 --netlist $(OWN_SLICE_B0_RESULTS)/6_final.v \
	  --spef $(OWN_SLICE_B0_RESULTS)/6_final.spef --sdc-suffix _b0 --limit $(OWN_CLOCK_TRANSITION_B0)

own-transition-bad:
	@mkdir -p $(OWN_WORK)
	@set -o pipefail; \
	if $(OWN_TRANSITION) --name bad $(OWN_TRANSITION_A0) --corners slow --modes func \
	    --limit $(OWN_CLOCK_TRANSITION_B0) | tee $(OWN_WORK)/transition_bad.txt; then \
	  echo "own-transition-bad: FAIL, the A0 bank passed the B0 figure"; exit 1; fi; \
	grep -q 'FAIL slow func: [0-9]* clock pins over' $(OWN_WORK)/transition_bad.txt || \
	  { echo "own-transition-bad: FAIL, the check failed for another reason"; exit 1; }; \
	echo "own-transition-bad: PASS, the A0 bank fails the B0 figure"

own-checks:
	@status=0; \
	$(OWN_FLAT) || status=1; \
	$(OWN_TIMING) || status=1; \
	$(OWN_CLOCKS) || status=1; \
	$(OWN_AREA_BANK) || status=1; \
	$(OWN_AREA_SLICE) || status=1; \
	$(OWN_WELLS) || status=1; \
	if [ $$status -ne 0 ]; then echo "own-checks: FAIL"; exit 1; fi; \
	echo "own-checks: PASS"

own-checks-test:
	@OWN_WORK=$(OWN_WORK) PYTHON_EXE=$(PYTHON_EXE) OWN_SLOW_LIBS="$(OWN_SLOW_LIBS)" OWN_FAST_LIBS="$(OWN_FAST_LIBS)" scripts/own_checks_test.sh
