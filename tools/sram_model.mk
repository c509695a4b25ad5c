# the SRAM model's directed check, for tests/sram_model_check.py
BUILD ?= build
SRAM_MODEL_BUILD ?= $(BUILD)/sram_model
SRAM_MODEL_FILE ?= tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: sram-model-run

sram-model-run:
	@mkdir -p $(SRAM_MODEL_BUILD)
	poppy sim --timescale 1ns/1ps $(abspath $(SRAM_MODEL_FILE)) $(abspath tests/sram_model_tb.sv) \
		--top sram_model_tb --threads 1 --build-threads 1 --cache $(abspath $(SRAM_MODEL_BUILD))/cache
