# Murphi model checks

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_NAMES := messages pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 290

# Fix switches to set false, to replay a counterexample of the text as
# written, for example MODEL_AS_WRITTEN=WAKE_IN_FLIGHT
MODEL_AS_WRITTEN ?=

.PHONY: model

model:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not on PATH (Debian package rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: cc is not on PATH" >&2; exit 1; }
	@command -v timeout >/dev/null 2>&1 || { echo "model: timeout is not on PATH" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failed=""; \
	for switch in $(MODEL_AS_WRITTEN); do \
	  grep -q "^  $$switch: true;" $(addprefix $(MODEL_DIR)/,$(addsuffix .m,$(MODEL_NAMES))) \
	    || { echo "model: no model has the switch $$switch" >&2; exit 1; }; \
	done; \
	for name in $(MODEL_NAMES); do \
	  source=$(MODEL_DIR)/$$name.m; \
	  copy=$(MODEL_BUILD)/$$name.m; \
	  log=$(MODEL_BUILD)/$$name.log; \
	  if [ ! -f $$source ]; then echo "model: $$source is missing" >&2; failed="$$failed $$name"; continue; fi; \
	  cp $$source $$copy || { failed="$$failed $$name"; continue; }; \
	  for switch in $(MODEL_AS_WRITTEN); do \
	    if grep -q "^  $$switch: true;" $$copy; then \
	      sed -i "s/^  $$switch: true;/  $$switch: false;/" $$copy; \
	      echo "model: $$name with $$switch false"; \
	    fi; \
	  done; \
	  echo "model: generating $(MODEL_BUILD)/$$name.c"; \
	  rumur --threads $(MODEL_THREADS) --pack-state off --output $(MODEL_BUILD)/$$name.c $$copy \
	    || { echo "model: rumur failed on $$name" >&2; failed="$$failed $$name"; continue; }; \
	  echo "model: compiling $(MODEL_BUILD)/$$name"; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread 2>$(MODEL_BUILD)/$$name.cc.log \
	    || { cat $(MODEL_BUILD)/$$name.cc.log >&2; echo "model: cc failed on $$name" >&2; failed="$$failed $$name"; continue; }; \
	  echo "model: checking $$name, at most $(MODEL_TIME_LIMIT) s"; \
	  start=$$(date +%s); \
	  timeout --kill-after=10 $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E "^	cover " $$log; \
	  grep -A2 "error trace for the error" $$log | grep -v "^--$$"; \
	  explored=$$(grep -E "^	[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$$" $$log | tr -d '\t'); \
	  if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	    echo "model: $$name timed out after $$seconds s" >&2; failed="$$failed $$name"; \
	  elif [ $$status -ne 0 ]; then \
	    echo "model: $$name failed with exit status $$status, see $$log" >&2; failed="$$failed $$name"; \
	  elif ! grep -q "^	No error found\.$$" $$log || [ -z "$$explored" ]; then \
	    echo "model: $$name ended without a clean summary, see $$log" >&2; failed="$$failed $$name"; \
	  else \
	    echo "model: $$name passed, $$explored ($$seconds s wall)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "model: FAIL:$$failed" >&2; exit 1; fi; \
	echo "model: PASS"
