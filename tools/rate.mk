# sustained round time of pdu_top, for tests/rate_check.py
BUILD ?= build
PDK_ROOT ?= /opt/pdk
RATE_BUILD ?= $(BUILD)/rate
RATE_RTL ?= rtl
RATE_THREADS ?= 2
RATE_PLUSARGS ?=
RATE_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
RATE_SOURCES = $(sort $(wildcard $(RATE_RTL)/common/*.sv)) $(sort $(wildcard $(RATE_RTL)/quad/*.sv)) \
	$(sort $(wildcard $(RATE_RTL)/top/*.sv)) tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/rate_tb.sv

.PHONY: rate-run

# The generation register has no reset and would stay unknown in four states, and the
# decoder model echoes it, so registers start at 0 here.
rate-run:
	@mkdir -p $(RATE_BUILD)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps -nospecify \
		-v $(RATE_CELLS)/primitives.v -v $(RATE_CELLS)/sky130_fd_sc_hd.v \
		$(abspath $(RATE_SOURCES)) > $(RATE_BUILD)/files.f
	poppy sim -f $(RATE_BUILD)/files.f --top rate_tb --x-initial 0 --threads $(RATE_THREADS) --build-threads $(RATE_THREADS) \
		--cache $(abspath $(RATE_BUILD))/cache $(RATE_PLUSARGS)
