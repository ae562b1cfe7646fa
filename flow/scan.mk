# Scan flush of the placed levels

ROOT ?= $(CURDIR)

# Netlists to flush, each a database or Verilog. The top takes the bank's
# netlist for its eight instances.
SCAN_WORK = $(ROOT)/build/scan
SCAN_BANK_NETLIST ?= $(ROOT)/build/dir_bank/placed.odb
SCAN_SLICE_NETLIST ?= $(ROOT)/build/dir_slice/placed.odb
SCAN_SLICE_BANK_NETLIST ?= $(SCAN_BANK_NETLIST)

# Bound each tool run, and the whole flush
SCAN_TIMEOUT ?= 600
SCAN_LIMIT ?= 20m

# Shift with scan_en and test_mode high and the resets released. The SRAMs
# have no scan and are simulated with their outputs low.
SCAN_OPTIONS = --jobs 2 --timeout $(SCAN_TIMEOUT) \
  --black-box fakeram_256x128=$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
  --hold scan_en=1 --hold core_rst_n=1

.PHONY: scan-flush-bank scan-flush-slice scan-flush-test

scan-flush-bank:
	timeout $(SCAN_LIMIT) python3 $(ROOT)/scripts/scan_flush.py $(SCAN_OPTIONS) \
	  --netlist $(SCAN_BANK_NETLIST) --out $(SCAN_WORK)/dir_bank

scan-flush-slice:
	timeout $(SCAN_LIMIT) python3 $(ROOT)/scripts/scan_flush.py $(SCAN_OPTIONS) \
	  --netlist $(SCAN_SLICE_NETLIST) --block $(SCAN_SLICE_BANK_NETLIST) \
	  --hold test_mode=1 --hold cfg_rst_n=1 --out $(SCAN_WORK)/dir_slice

# Break one scan flop of the bank, once by an open scan input and once by a
# scan enable tied low, and pass only if the flush fails on both
scan-flush-test:
	timeout $(SCAN_LIMIT) python3 $(ROOT)/scripts/scan_flush_case.py \
	  --netlist $(SCAN_BANK_NETLIST) --out $(SCAN_WORK)/cases -- $(SCAN_OPTIONS)
