# four-state check of the control outputs, for tests/xcheck.py
BUILD ?= build
PDK_ROOT ?= /opt/pdk
XCHECK_BUILD ?= $(BUILD)/xcheck
XCHECK_SEED ?= 1
XCHECK_THREADS ?= 2
XCHECK_PLUSARGS ?=
XCHECK_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
XCHECK_SOURCES = $(sort $(wildcard rtl/common/*.sv rtl/quad/*.sv rtl/top/*.sv)) \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/xcheck_tb.sv

.PHONY: xcheck-run

# registers start unknown, so nothing here may set an initial value
xcheck-run:
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps -nospecify \
		-v $(XCHECK_CELLS)/primitives.v -v $(XCHECK_CELLS)/sky130_fd_sc_hd.v \
		$(abspath $(XCHECK_SOURCES)) > $(XCHECK_BUILD)/files.f
	poppy sim -f $(XCHECK_BUILD)/files.f --top xcheck_tb --seed $(XCHECK_SEED) \
		--threads $(XCHECK_THREADS) --build-threads $(XCHECK_THREADS) +seed=$(XCHECK_SEED) $(XCHECK_PLUSARGS)
