# Testbench runs in Verilator and the four-state reset check in Icarus

TB_BUILD := $(BUILD)/tb
TB_DESIGN := designs/dir_slice.json
TB_PERIOD := 1.1765
TB_TIMEOUT := 120
TB_JSON = python3 -c "import json,sys; d=json.load(open('$(TB_DESIGN)')); print('\n'.join($(1)))"
TB_RTL = $(shell $(call TB_JSON,d['files']))
TB_BENCH = $(shell $(call TB_JSON,d['bench']['files']))

# Behavioural macro and clock gate models for make sim only
TB_MODELS := tb/fakeram_256x128_model.sv tb/icg_model.sv

.PHONY: sim sim-build xcheck

$(TB_BUILD)/sim/Vdir_slice_tb: $(TB_RTL) $(TB_BENCH) $(TB_MODELS) $(TB_DESIGN) tb/bench.mk
	@mkdir -p $(TB_BUILD)/sim
	@echo "sim: building the bench with Verilator"
	verilator --binary --timing -j 4 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dir_slice_tb -Mdir $(TB_BUILD)/sim $(TB_RTL) $(TB_MODELS) $(TB_BENCH) \
	  > $(TB_BUILD)/sim/build.log 2>&1 || (tail -n 40 $(TB_BUILD)/sim/build.log; exit 1)

sim-build: $(TB_BUILD)/sim/Vdir_slice_tb

# Run every plusargs entry of the design and print each verdict
sim: $(TB_BUILD)/sim/Vdir_slice_tb
	@set -o pipefail; failed=0; runs=0; start=$$(date +%s); \
	while IFS= read -r args; do \
	  [ -n "$$args" ] || continue; \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  log=$(TB_BUILD)/sim/$$name.log; \
	  timeout $(TB_TIMEOUT) $(TB_BUILD)/sim/Vdir_slice_tb $$args +verilator+rand+reset+2 +verilator+seed+$$runs \
	    +period_ns=$(TB_PERIOD) > $$log 2>&1; status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  grep -h '^FIGURE' $$log || true; \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "sim: $$name: BENCH PASS"; \
	  else \
	    echo "sim: $$name: FAILED (exit $$status, last line: $$last)"; grep -m 5 'BENCH FAIL' $$log; failed=$$((failed + 1)); \
	  fi; \
	done < <($(call TB_JSON,d['bench']['plusargs'])); \
	echo "sim: $$((runs - failed)) passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	[ $$runs -gt 0 ] && [ $$failed -eq 0 ]

# Four-state check with the kit's own models, read in place. Icarus cannot parse
# their specify blocks, so each model is passed through a filter that drops them
# on the fly. The clock gate's delayed_* nets then become its pins.
XCHECK_KIT := $(FLOW_HOME)/platforms/asap7/verilog
XCHECK_RAM := $(XCHECK_KIT)/fakeram_256x128.v
XCHECK_SEQ := $(XCHECK_KIT)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_ARGS ?=

xcheck: $(TB_RTL) tb/dir_xcheck_tb.sv
	@test -n "$(FLOW_HOME)" || (echo "xcheck: FLOW_HOME is not set"; exit 1)
	@grep -q '^module fakeram_256x128' $(XCHECK_RAM) || (echo "xcheck: no fakeram_256x128 in $(XCHECK_RAM)"; exit 1)
	@grep -q '^module ICGx1_ASAP7_75t_R ' $(XCHECK_SEQ) || (echo "xcheck: no ICGx1_ASAP7_75t_R in $(XCHECK_SEQ)"; exit 1)
	@mkdir -p $(TB_BUILD)/xcheck
	@echo "xcheck: building with Icarus"
	iverilog -g2012 -o $(TB_BUILD)/xcheck/dir_xcheck.vvp -s dir_xcheck_tb $(TB_RTL) \
	  <(sed '/^\s*specify/,/^\s*endspecify/d' $(XCHECK_RAM)) \
	  <(awk '/^primitive altos_latch /{if (!done) keep = 1} keep {print} /^endprimitive/{if (keep) done = 1; keep = 0} \
	         /^module ICGx1_ASAP7_75t_R /{cell = 1} cell {print} /^endmodule/{cell = 0}' $(XCHECK_SEQ) \
	    | sed '/^\s*specify/,/^\s*endspecify/d; s/delayed_//g') \
	  tb/dir_xcheck_tb.sv > $(TB_BUILD)/xcheck/build.log 2>&1 || (grep -v 'constant selects' $(TB_BUILD)/xcheck/build.log | head -n 40; exit 1)
	@echo "xcheck: running"
	@set -o pipefail; timeout 600 vvp -n $(TB_BUILD)/xcheck/dir_xcheck.vvp $(XCHECK_ARGS) \
	  | tee $(TB_BUILD)/xcheck/run.log; \
	test "$$(tail -n 1 $(TB_BUILD)/xcheck/run.log)" = "XCHECK PASS"
