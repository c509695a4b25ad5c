# early return bench, for tests/early_return_check.py
BUILD ?= build
PDK_ROOT ?= /opt/pdk
EARLY_RETURN_BUILD ?= $(BUILD)/early_return
EARLY_RETURN_RTL ?= rtl
EARLY_RETURN_SEED ?= 1
EARLY_RETURN_THREADS ?= 2
EARLY_RETURN_PLUSARGS ?=
EARLY_RETURN_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
EARLY_RETURN_SOURCES = $(sort $(wildcard $(EARLY_RETURN_RTL)/common/*.sv $(EARLY_RETURN_RTL)/quad/*.sv \
	$(EARLY_RETURN_RTL)/top/*.sv)) tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tests/early_return_tb.sv

.PHONY: early-return-run

# the generation has no reset, so the top starts from a seeded two-state value
early-return-run:
	@mkdir -p $(EARLY_RETURN_BUILD)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps -nospecify \
		-v $(EARLY_RETURN_CELLS)/primitives.v -v $(EARLY_RETURN_CELLS)/sky130_fd_sc_hd.v \
		$(abspath $(EARLY_RETURN_SOURCES)) > $(EARLY_RETURN_BUILD)/files.f
	poppy sim -f $(EARLY_RETURN_BUILD)/files.f --top early_return_tb --seed $(EARLY_RETURN_SEED) \
		--two-state=random:$(EARLY_RETURN_SEED) --two-state-module pdu_top \
		--threads $(EARLY_RETURN_THREADS) --build-threads $(EARLY_RETURN_THREADS) \
		--cache $(abspath $(EARLY_RETURN_BUILD))/cache $(EARLY_RETURN_PLUSARGS)
