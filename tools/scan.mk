# scan shift simulation of a netlist, for tests/scan_check.py
BUILD ?= build
SCAN_BUILD ?= $(BUILD)/scan
SCAN_FILES ?= $(SCAN_BUILD)/files.f
SCAN_LIBRARIES ?=
SCAN_CHAINS ?= 4
SCAN_THREADS ?= 2
SCAN_PLUSARGS ?=

.PHONY: scan-run

# The kit's flops get 1 ns from clock to output. Without it, a flop whose clock passes
# more cells than its neighbour's (a clock gate, a deeper branch of the tree) can take
# the neighbour's new value in the same time step, and the result would depend on the
# simulator's order of events.
scan-run:
	@mkdir -p $(SCAN_BUILD)
	poppy sim -DFUNCTIONAL '-DUNIT_DELAY=#1' --timescale 1ns/1ps -nospecify \
		$(addprefix -v ,$(SCAN_LIBRARIES)) -f $(SCAN_FILES) --top scan_tb -G CHAINS=$(SCAN_CHAINS) \
		--threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $(abspath $(SCAN_BUILD))/cache \
		$(SCAN_PLUSARGS)
