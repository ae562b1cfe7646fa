# Own DRC of the bank along the SRAM landing lines

DRC_LINES_WORK ?= $(BUILD)/drc_lines
DRC_LINES_GDS ?= $(BUILD)/dir_bank/final.gds
DRC_LINES_DEF ?= $(BUILD)/dir_bank/results/asap7/dir_bank/clock/6_final.def
DRC_LINES_TIMEOUT ?= 1800
# The flow's deck asks for eight threads itself, so the CPU list is what
# keeps klayout to one CPU
DRC_LINES_CPUS ?= 2
DRC_LINES = taskset -c $(DRC_LINES_CPUS) $(PYTHON_EXE) scripts/drc_lines.py $(DRC_LINES_GDS) \
  --def $(DRC_LINES_DEF) --timeout $(DRC_LINES_TIMEOUT)

.PHONY: own-drc-lines own-drc-lines-bad

own-drc-lines:
	$(DRC_LINES) --out $(DRC_LINES_WORK)/sram

# Without the SRAM pins the V4 landings stand alone, and the check must
# fail on their M4.S.2 or M4.W.3 markers, not on anything else
own-drc-lines-bad:
	@mkdir -p $(DRC_LINES_WORK)
	@set -o pipefail; \
	if $(DRC_LINES) --no-sram-shapes --out $(DRC_LINES_WORK)/bare | tee $(DRC_LINES_WORK)/bare.txt; then \
	  echo "own-drc-lines-bad: FAIL, the check passed without the SRAM shapes"; exit 1; fi; \
	if ! grep -q '^drc_lines: FAIL, markers of the bank on the lines' $(DRC_LINES_WORK)/bare.txt; then \
	  echo "own-drc-lines-bad: FAIL, the check failed for another reason"; exit 1; fi; \
	echo "own-drc-lines-bad: PASS, the check failed on the bare landings"
