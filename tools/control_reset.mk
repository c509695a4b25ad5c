# ring reset around the core's capture of CONTROL, for tests/control_reset_check.py
BUILD ?= build
CONTROL_RESET_BUILD ?= $(BUILD)/control_reset
CONTROL_RESET_RTL ?= rtl
CONTROL_RESET_THREADS ?= 2
CONTROL_RESET_SOURCES = $(addprefix $(CONTROL_RESET_RTL)/,common/pdu_sync2.sv common/pdu_reset_sync.sv \
	common/pdu_reset_stage.sv top/pdu_ring_node.sv top/pdu_control_core.sv)

.PHONY: control-reset-run

# modules that a mended node or core adds are sought in the same folders
control-reset-run:
	@mkdir -p $(CONTROL_RESET_BUILD)
	poppy sim --timescale 1ns/1ps $(abspath $(CONTROL_RESET_SOURCES) tests/control_reset_tb.sv) \
		-y $(abspath $(CONTROL_RESET_RTL))/common -y $(abspath $(CONTROL_RESET_RTL))/top +libext+.sv \
		--top control_reset_tb --threads $(CONTROL_RESET_THREADS) --build-threads $(CONTROL_RESET_THREADS) \
		--cache $(abspath $(CONTROL_RESET_BUILD))/cache
