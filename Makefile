# dolomite-dir build

SHELL := /bin/bash
export ROOT := $(CURDIR)
BUILD := build

.PHONY: all help check ci pictures bench-bank bench-slice early-bank early-slice bank-all signoff signoff-bank signoff-slice

all: bank-place slice-place

help:
	@echo "model        Murphi models of the protocol and the bank pipeline"
	@echo "sim          testbench runs in Verilator"
	@echo "xcheck       four-state reset check in Icarus"
	@echo "bank-synth bank-floorplan bank-gpl bank-place"
	@echo "slice-synth slice-floorplan slice-place"
	@echo "check        what CI runs"

-include model/model.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/slice.mk
-include flow/scan.mk
-include flow/own_checks.mk
-include flow/eco.mk
-include flow/drc_lines.mk

# Sign-off runs of the function group, each level in its own folder
SIGNOFF_JOBS ?= 12

bench-bank:
	signoff run signoff/dir_bank.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dir_bank.bench

bench-slice:
	signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dir_slice.bench

# Every check of sign-off at one level, in its own folder
signoff-bank:
	signoff run signoff/dir_bank.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dir_bank

signoff-slice:
	signoff run signoff/dir_slice.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dir_slice

# The bank from RTL to GDS, stage by stage
bank-all:
	$(MAKE) --no-print-directory bank-place
	$(MAKE) --no-print-directory bank-cts
	$(MAKE) --no-print-directory bank-groute
	$(MAKE) --no-print-directory bank-droute
	$(MAKE) --no-print-directory bank-final
	$(MAKE) --no-print-directory bank-clock

# Both levels from a clean checkout to GDS, then sign-off and the own
# checks of both, the B0 ECO of both and its sign-off, and the release bars
# on the bank's two configurations (scripts/signoff_steps.sh, which runs
# steps side by side and goes on from a stopped step when started again at
# the same commit). It takes hours and runs outside CI. Every check runs to
# its verdict, and the target fails if any of them failed.
signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) scripts/signoff_steps.sh

# The release bars on the configurations that have nothing pending
.PHONY: signoff-bank-release signoff-bank-b0-release

signoff-bank-release:
	signoff run signoff/dir_bank.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dir_bank_release

signoff-bank-b0-release:
	signoff run signoff/dir_bank_b0.toml --release -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/dir_bank_b0_release

# What CI runs, in two lanes side by side: the benches, and the flow through
# global placement with its checks and the early sign-off runs
CI_STEPS ?= bench-bank bench-slice xcheck | bank-gpl check-placed check-floorplan check-floorplan-bad early-bank early-slice check-outline check-outline-bad pin-order-test

ci:
	CI_STEPS="$(CI_STEPS)" scripts/ci_steps.sh

check: ci

# Small layout pictures of the placed levels, committed under runs/
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads 2 scripts/layout_picture.tcl

pictures:
	PICTURE_ODB=$(BUILD)/dir_bank/placed.odb PICTURE_PNG=runs/dir_bank_placed.png PICTURE_WIDTH=400 $(PICTURE)
	PICTURE_MODE=floorplan PICTURE_ODB=$(BUILD)/dir_slice/results/asap7/dir_slice/base/4_cts.odb PICTURE_PNG=runs/dir_slice_placed.png PICTURE_WIDTH=1000 $(PICTURE)
	PICTURE_ODB=$(BUILD)/dir_bank/final.odb PICTURE_PNG=runs/dir_bank_routed.png PICTURE_WIDTH=400 $(PICTURE)
	PICTURE_MODE=floorplan PICTURE_ODB=$(BUILD)/dir_slice/final.odb PICTURE_PNG=runs/dir_slice_routed.png PICTURE_WIDTH=1000 $(PICTURE)
	PICTURE_MODE=congestion PICTURE_ODB=$(BUILD)/dir_slice/results/asap7/dir_slice/base/5_1_grt.odb PICTURE_PNG=runs/dir_slice_congestion.png PICTURE_WIDTH=1000 $(PICTURE)
