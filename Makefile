BUILD ?= build
NUM_THREADS ?= 8
ABSTRACT_SOURCE ?= 6_final
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
SIGNOFF_SDC_DIR ?= /opt/signoff
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_VIEW = $(BUILD)/views/$(notdir $(SRAM_LIB))
SRAM_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LEF_VIEW = $(BUILD)/views/$(notdir $(SRAM_LEF))
PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
PYTHON_EXE ?= /opt/eda/bin/python3
# the open extractor of routed wires, run by flow/lib/extract.tcl in a session of its own
EXTRACTOR ?= openroad -no_init -exit

LEVELS = pdu_quad pdu_top
RTL_pdu_quad = $(sort $(wildcard rtl/common/*.sv rtl/quad/*.sv))
RTL_pdu_top = $(sort $(wildcard rtl/common/*.sv rtl/quad/*.sv rtl/top/*.sv))
BLACKBOXES_pdu_top = pdu_quad
EQUIV_CLOCKS_pdu_quad = 'core_clk'
EQUIV_CLOCKS_pdu_top = 'core_clk', 'ring_clk'
VIEWS_pdu_top = $(BUILD)/pdu_quad/pdu_quad_slow.lib
PARTITION_VIEWS = $(BUILD)/pdu_quad/pdu_quad.lef $(BUILD)/pdu_quad/pdu_quad_slow.lib \
	$(BUILD)/pdu_quad/pdu_quad_typical.lib $(BUILD)/pdu_quad/pdu_quad_fast.lib \
	$(BUILD)/pdu_quad/pdu_quad_slow.insertion
BLOCK_VIEWS_pdu_top = $(PARTITION_VIEWS) $(SRAM_VIEW) $(SRAM_LEF_VIEW)

.DEFAULT_GOAL := help
.SECONDEXPANSION:
.SECONDARY:
.PHONY: help FORCE

help:
	@echo "make LEVEL-STAGE, with LEVEL in $(LEVELS)"
	@echo "  stages: synth floorplan place cts grt route repair final gds abstract equiv floorplan-check"
	@echo "make eco [ECO_TARGETS=...]: the hook ECO's levels, built in $(BUILD)/eco from the frozen ones"
	@echo "make flat-timing budgets clock-report, across both final levels"
	@echo "  BUILD=$(BUILD) NUM_THREADS=$(NUM_THREADS) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE)"

# stages by level
%-synth: $(BUILD)/%/1_synth.v ;
%-floorplan: $(BUILD)/%/2_floorplan.odb ;
%-place: $(BUILD)/%/3_place.odb ;
%-cts: $(BUILD)/%/4_cts.odb ;
%-grt: $(BUILD)/%/5_1_grt.odb ;
%-route: $(BUILD)/%/5_2_route.odb ;
%-repair: $(BUILD)/%/5_3_repair.odb ;
%-final: $(BUILD)/%/6_final.odb ;
%-gds: $(BUILD)/%/6_final.gds ;
%-abstract: $(BUILD)/%/abstract.done ;
%-equiv: $(BUILD)/%/equiv.done ;

%-floorplan-check: $(BUILD)/%/3_place.odb
	python3 scripts/check_floorplan.py $* --def $(BUILD)/$*/3_place.def

# A stage is redone when the content of its inputs changes: each stamp holds their
# checksums and is rewritten only when one of them differs. Files in the build folder
# are named from it, so that the same build under another path needs no stage again.
define checksum
@mkdir -p $(@D)
@: > $@.new
$(if $(filter $(BUILD)/%,$^),@cd $(BUILD) && sha256sum $(patsubst $(BUILD)/%,%,$(filter $(BUILD)/%,$^)) >> $(abspath $@).new)
$(if $(filter-out FORCE $(BUILD)/%,$^),@sha256sum $(filter-out FORCE $(BUILD)/%,$^) >> $@.new)
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON_pdu_top = flow/lib/database.tcl flow/lib/extract.tcl flow/pdu_top/setup.tcl constraints/pdu_top_func.sdc \
	$(BLOCK_VIEWS_pdu_top)
FLOW_COMMON = flow/lib/database.tcl flow/lib/extract.tcl flow/$$*/setup.tcl constraints/$$*_func.sdc $$(BLOCK_VIEWS_$$*)

$(BUILD)/%/synth.sum: $$(RTL_$$*) $$(VIEWS_$$*) $(SRAM_VIEW) constraints/$$*_func.sdc tools/synth.tcl FORCE
	$(checksum)
$(BUILD)/%/2_floorplan.sum: $(BUILD)/%/1_synth.v $(FLOW_COMMON) flow/$$*/floorplan.tcl \
		flow/lib/scan.tcl flow/lib/scan_swap.tcl FORCE
	$(checksum)
$(BUILD)/%/3_place.sum: $(BUILD)/%/2_floorplan.odb $(FLOW_COMMON) flow/lib/place.tcl flow/lib/port_registers.tcl \
		flow/lib/scan.tcl flow/lib/scan_stitch.tcl flow/lib/reports.tcl FORCE
	$(checksum)
$(BUILD)/%/4_cts.sum: $(BUILD)/%/3_place.odb $(FLOW_COMMON) flow/lib/cts.tcl flow/$$*/clock.tcl \
		flow/lib/reports.tcl FORCE
	$(checksum)
$(BUILD)/%/5_1_grt.sum: $(BUILD)/%/4_cts.odb $(FLOW_COMMON) flow/lib/global_route.tcl \
		flow/lib/reports.tcl FORCE
	$(checksum)
$(BUILD)/%/5_2_route.sum: $(BUILD)/%/5_1_grt.odb $(FLOW_COMMON) flow/lib/detail_route.tcl \
		flow/lib/reports.tcl FORCE
	$(checksum)
$(BUILD)/%/5_3_repair.sum: $(BUILD)/%/5_2_route.odb $(FLOW_COMMON) flow/lib/route_repair.tcl \
		$$(wildcard flow/$$*/balance.tcl) $$(REPAIR_INPUTS_$$*) flow/lib/reports.tcl FORCE
	$(checksum)
$(BUILD)/%/6_final.sum: $(BUILD)/%/5_3_repair.odb $(FLOW_COMMON) flow/lib/finish.tcl $$(LAYOUT_HOOKS) \
		flow/lib/reports.tcl scripts/metal_holes.py FORCE
	$(checksum)
$(BUILD)/%/gds.sum: $(BUILD)/%/6_final.def scripts/gds_merge.py $$(GDS_LEFS_$$*) $$(GDS_CELLS_$$*) FORCE
	$(checksum)
$(BUILD)/%/abstract.sum: $(BUILD)/%/$(ABSTRACT_SOURCE).odb $(FLOW_COMMON) flow/lib/abstract.tcl FORCE
	$(checksum)

# The ECO. The patches in eco/ are applied to a copy of the sources, and the levels are
# built again in a folder of their own, named as in the frozen build. There the
# partition's final database comes from the frozen one through the ECO stage, and the
# top's is the frozen one, which takes the new partition's views and GDS.
ECO_BUILD = $(BUILD)/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
SOURCES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/models/*.v model/*.py tests/*.py tests/*.sv tools/*.mk))

$(ECO_BUILD)/source.sum: $(SOURCES) $(ECO_PATCHES) FORCE
	$(checksum)
$(ECO_BUILD)/source.done: $(ECO_BUILD)/source.sum
	rm -rf $(ECO_BUILD)/source && mkdir -p $(ECO_BUILD)/source
	tar cf - $(SOURCES) | tar xf - -C $(ECO_BUILD)/source
	for patch in $(ECO_PATCHES); do patch -s --no-backup-if-mismatch -p1 -d $(ECO_BUILD)/source < $$patch || exit 1; done
	touch $@

# ECO_FROZEN names the frozen targets that are made first. CI builds the frozen top beside
# the ECO's partition, so it sets none, to keep two makes off the same stamps.
ECO_TARGETS ?= pdu_quad-gds pdu_quad-abstract pdu_top-gds
ECO_FROZEN ?= pdu_quad-gds pdu_top-gds
.PHONY: eco eco-source
eco: $(ECO_BUILD)/source.done $(ECO_FROZEN)
	$(MAKE) BUILD=$(ECO_BUILD) FROZEN_BUILD=$(BUILD) NUM_THREADS=$(NUM_THREADS) $(ECO_TARGETS)

eco-source: $(ECO_BUILD)/source.done

ifdef FROZEN_BUILD
RTL_pdu_quad := $(addprefix $(BUILD)/source/,$(RTL_pdu_quad))
RTL_pdu_top := $(addprefix $(BUILD)/source/,$(RTL_pdu_top))

# The changed cones, from the patched synthesis against the frozen layout. The RTL patch
# keeps the frozen pairs' results as nets of their own, where the new logic joins the
# frozen logic.
ECO_JOINS = u_cancel.base_*
$(BUILD)/pdu_quad/eco_patch.tcl: $(FROZEN_BUILD)/pdu_quad/6_final.odb $(FROZEN_BUILD)/pdu_quad/1_synth.v \
		$(BUILD)/pdu_quad/1_synth.v scripts/eco_patch.py
	python3 scripts/eco_patch.py --liberty $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--layout $(FROZEN_BUILD)/pdu_quad/6_final.v --synthesis $(FROZEN_BUILD)/pdu_quad/1_synth.v \
		--patched $(BUILD)/pdu_quad/1_synth.v --inserted 'scan_out*' $(foreach join,$(ECO_JOINS),--joins '$(join)') --output $@ > $(@D)/eco_patch.log \
		|| { cat $(@D)/eco_patch.log; rm -f $@; exit 1; }
	@head -3 $(@D)/eco_patch.log
$(BUILD)/pdu_quad/6_final.sum: $(FROZEN_BUILD)/pdu_quad/6_final.odb $(BUILD)/pdu_quad/eco_patch.tcl \
		flow/lib/database.tcl flow/lib/extract.tcl flow/lib/scan.tcl flow/lib/reports.tcl flow/pdu_quad/setup.tcl \
		constraints/pdu_quad_func.sdc flow/pdu_quad/eco.tcl $$(LAYOUT_HOOKS) FORCE
	$(checksum)

# the top as frozen, with the new partition's abstract
$(BUILD)/pdu_top/6_final.sum: $(FROZEN_BUILD)/pdu_top/6_final.def $(FROZEN_BUILD)/pdu_top/6_final.slow.spef \
		$(FROZEN_BUILD)/pdu_top/6_final.fast.spef $(BUILD)/pdu_quad/pdu_quad.lef $(FLOW_COMMON_pdu_top) \
		flow/pdu_top/eco.tcl $$(LAYOUT_HOOKS) flow/lib/reports.tcl FORCE
	$(checksum)
endif

# the partition's output budgets, which the top's routed repair reads
REPAIR_INPUTS_pdu_top = constraints/pdu_quad_func.sdc

# GDS from the final DEF, with the kit's cell layouts
GDS_LEFS_pdu_quad = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
GDS_CELLS_pdu_quad = $(CELL_GDS)
GDS_LEFS_pdu_top = $(GDS_LEFS_pdu_quad) $(SRAM_LEF_VIEW) $(BUILD)/pdu_quad/pdu_quad.lef
GDS_CELLS_pdu_top = $(CELL_GDS) $(SRAM_GDS) $(BUILD)/pdu_quad/6_final.gds

# The top's GDS takes the partition's GDS as an input, and make uses a pattern rule only
# once in a chain, so the rule is written out for each level.
$(BUILD)/%/6_final.def: $(BUILD)/%/6_final.odb ;
$(LEVELS:%=$(BUILD)/%/6_final.gds): $(BUILD)/%/6_final.gds: $(BUILD)/%/gds.sum
	$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/$*/6_final.def --tech $(PLATFORM_DIR)/sky130hd.lyt \
		$(addprefix --lef ,$(GDS_LEFS_$*)) $(addprefix --gds ,$(GDS_CELLS_$*)) --output $@

# the partition's views, as the top reads them
$(PARTITION_VIEWS): $(BUILD)/pdu_quad/abstract.done ;

# No cell meets the SRAM's own pin slew limit of 0.04 ns, which stops repair at the
# slow corner: the flow reads a copy without it, and the constraints set their own.
$(SRAM_VIEW): $(SRAM_LIB)
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

# The SRAM's LEF has no antenna values, so nets into it could break the rule in the GDS
# while the router's own check passes: the copy gives each input pin a gate area.
$(SRAM_LEF_VIEW): $(SRAM_LEF)
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

FORCE:

# every level from its sources to GDS, then the sign-off command at each level, the partition
# first, and the project's own checks; a failed part does not stop the others. BUILD is a
# path inside the project (build/ may be a link): a run records the files that it read by
# their path within the project, and the top's run finds the partition's own run by the
# partition's GDS among them.
.PHONY: signoff
signoff:
	@case "$(BUILD)" in /*|../*) echo "signoff: BUILD must be a path inside the project, not $(BUILD)"; exit 1;; esac
	$(MAKE) NUM_THREADS=$(NUM_THREADS) pdu_quad-gds pdu_quad-abstract pdu_top-gds
	-signoff run signoff/pdu_quad.toml -D build=$(BUILD) -j $(NUM_THREADS) --out $(BUILD)/signoff/pdu_quad
	-signoff run signoff/pdu_top.toml -D build=$(BUILD) -j $(NUM_THREADS) --out $(BUILD)/signoff/pdu_top
	-$(MAKE) NUM_THREADS=$(NUM_THREADS) flat-timing
	-$(MAKE) NUM_THREADS=$(NUM_THREADS) budgets
	-$(MAKE) NUM_THREADS=$(NUM_THREADS) clock-report
	-python3 tests/scan_check.py pdu_quad --flow-build $(BUILD)
	-python3 tests/scan_check.py pdu_top --flow-build $(BUILD)
	-python3 tests/latency_check.py
	-python3 tests/xcheck.py
	-python3 tests/sram_model_check.py
	-python3 tests/rate_check.py
	-python3 tests/early_return_check.py
	-python3 tests/control_reset_check.py
	$(MAKE) NUM_THREADS=$(NUM_THREADS) eco ECO_TARGETS="pdu_quad-gds pdu_quad-abstract pdu_top-gds"
	-signoff run signoff/pdu_quad_eco.toml -D build=$(ECO_BUILD) -D frozen=$(BUILD) -j $(NUM_THREADS) \
		--out $(ECO_BUILD)/signoff/pdu_quad
	-signoff run signoff/pdu_top_eco.toml -D build=$(ECO_BUILD) -D frozen=$(BUILD) -j $(NUM_THREADS) \
		--out $(ECO_BUILD)/signoff/pdu_top
	-$(MAKE) NUM_THREADS=$(NUM_THREADS) eco-checks

# the project's own checks on the ECO's layouts and its patched sources
.PHONY: eco-checks
eco-checks:
	-$(MAKE) NUM_THREADS=$(NUM_THREADS) eco ECO_TARGETS="pdu_quad-equiv flat-timing budgets clock-report"
	-python3 scripts/check_frozen_layout.py partition --frozen-def $(BUILD)/pdu_quad/6_final.def \
		--eco-def $(ECO_BUILD)/pdu_quad/6_final.def --frozen-lef $(BUILD)/pdu_quad/pdu_quad.lef \
		--eco-lef $(ECO_BUILD)/pdu_quad/pdu_quad.lef
	-python3 scripts/check_frozen_layout.py top --frozen-def $(BUILD)/pdu_top/6_final.def \
		--eco-def $(ECO_BUILD)/pdu_top/6_final.def
	-cmp $(BUILD)/pdu_top/6_final.def $(ECO_BUILD)/pdu_top/6_final.def && echo "eco top: the layout is the frozen one, byte for byte"
	-python3 scripts/eco_changes.py --frozen $(BUILD)/pdu_quad/6_final.def --eco $(ECO_BUILD)/pdu_quad/6_final.def \
		--out $(ECO_BUILD)/pdu_quad/eco_changes.txt
	-python3 tests/scan_check.py pdu_quad --flow-build $(ECO_BUILD) --frozen-build $(BUILD) --build $(ECO_BUILD)/scan
	-python3 tests/scan_check.py pdu_top --flow-build $(ECO_BUILD) --frozen-build $(BUILD) --build $(ECO_BUILD)/scan
	-python3 $(ECO_BUILD)/source/tests/latency_check.py --build $(abspath $(ECO_BUILD))/latency
	-python3 $(ECO_BUILD)/source/tests/xcheck.py --build $(abspath $(ECO_BUILD))/xcheck
	-python3 $(ECO_BUILD)/source/tests/rate_check.py --build $(abspath $(ECO_BUILD))/rate
	-python3 $(ECO_BUILD)/source/tests/early_return_check.py --build $(abspath $(ECO_BUILD))/early_return
	-python3 $(ECO_BUILD)/source/tests/control_reset_check.py --build $(abspath $(ECO_BUILD))/control_reset

# The views handed to chip integration, the frozen design's in $(HANDOFF)/frozen and the
# ECO's in $(HANDOFF)/eco, each gathered by handoff-views from its own build folder.
HANDOFF = $(BUILD)/handoff
HANDOFF_VIEWS = pdu_quad-gds pdu_quad-abstract pdu_top-gds pdu_top-abstract
.PHONY: handoff handoff-views
handoff: $(HANDOFF_VIEWS)
	$(MAKE) NUM_THREADS=$(NUM_THREADS) HANDOFF_OUT=$(HANDOFF)/frozen handoff-views
	$(MAKE) NUM_THREADS=$(NUM_THREADS) HANDOFF_OUT=$(HANDOFF)/eco eco ECO_TARGETS="$(HANDOFF_VIEWS) handoff-views"
	cp $(ECO_BUILD)/pdu_quad/6_final.odb $(HANDOFF)/eco/pdu_quad.odb

# The flow extracts the top at the slow and fast corners alone, so its typical SPEF is
# the one that the session of its typical view extracts from the final database. The
# slow and fast sessions write their SPEF again, equal but for the date line, so the
# next make eco copies the frozen top into the ECO's build again.
handoff-views: $(HANDOFF_VIEWS) $$(patsubst %,$(BUILD)/flat/%.done,$$(FLAT_SESSIONS))
	@test -n "$(HANDOFF_OUT)" || { echo "handoff-views: HANDOFF_OUT names no folder"; exit 1; }
	rm -rf $(HANDOFF_OUT) && mkdir -p $(HANDOFF_OUT)/flat
	for level in $(LEVELS); do \
		cp $(BUILD)/$$level/6_final.gds $(HANDOFF_OUT)/$$level.gds && \
		cp $(BUILD)/$$level/6_final.v $(HANDOFF_OUT)/$$level.v && \
		cp $(BUILD)/$$level/$$level.lef $(HANDOFF_OUT)/ && \
		for corner in slow typical fast; do \
			cp $(BUILD)/$$level/$${level}_$$corner.lib $(HANDOFF_OUT)/ && \
			cp $(BUILD)/$$level/6_final.$$corner.spef $(HANDOFF_OUT)/$$level.$$corner.spef || exit 1; \
		done && \
		cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF_OUT)/ || exit 1; \
	done
	python3 scripts/partition_budgets.py --flat $(BUILD)/flat --limits signoff/pdu_quad$(if $(FROZEN_BUILD),_eco).toml \
		--output $(HANDOFF_OUT)/pdu_quad_budgets.txt > /dev/null
	$(MAKE) -s NUM_THREADS=$(NUM_THREADS) flat-timing > $(HANDOFF_OUT)/flat/summary.txt
	for session in $(FLAT_SESSIONS); do \
		mkdir -p $(HANDOFF_OUT)/flat/$$session && cp $(BUILD)/flat/$$session/* $(HANDOFF_OUT)/flat/$$session/ || exit 1; \
	done

# project checks
.PHONY: ci model flat-timing budgets clock-report sram-margin
ci:
	scripts/ci.sh

model:
	$(MAKE) -C model BUILD=$(abspath $(BUILD))/model

# flat timing across both levels, the partition budgets in all four places, and the
# clock insertion delays of each level
FLAT_SESSIONS = func.slow func.fast shift.slow shift.fast
CLOCK_SESSIONS = pdu_quad.slow pdu_quad.fast pdu_top.slow pdu_top.fast

flat-timing: $(FLAT_SESSIONS:%=$(BUILD)/flat/%.done)
	@printf '%-6s %-5s %9s %10s %8s %9s %9s %8s %9s %9s\n' mode corner "setup WNS" "setup TNS" failing \
		"hold WNS" "hold TNS" failing "boundary" "boundary"
	@printf '%-6s %-5s %9s %10s %8s %9s %9s %8s %9s %9s\n' "" "" ns ns endpoints ns ns endpoints setup hold
	@for session in $(FLAT_SESSIONS); do \
		awk '{ value[$$1] = $$2 } END { printf "%-6s %-5s %9s %10s %8s %9s %9s %8s %9s %9s\n", value["mode"], \
			value["corner"], value["setup_wns_ns"], value["setup_tns_ns"], value["setup_failing_endpoints"], \
			value["hold_wns_ns"], value["hold_tns_ns"], value["hold_failing_endpoints"], \
			value["setup_boundary_wns_ns"], value["hold_boundary_wns_ns"] }' $(BUILD)/flat/$$session/summary.txt; \
	done
	@echo "paths: $(BUILD)/flat/MODE.CORNER/{setup,hold,boundary_setup,boundary_hold}.rpt"
	@missed=0; for session in $(FLAT_SESSIONS); do \
		awk '($$1 == "setup_wns_ns" || $$1 == "hold_wns_ns") && $$2 !~ /^[-+]?[0-9.]+$$/ { bad = 1 } \
			($$1 == "setup_wns_ns" || $$1 == "hold_wns_ns") && $$2 < 0 { bad = 1 } \
			$$1 == "setup_wns_ns" { setup = 1 } $$1 == "hold_wns_ns" { hold = 1 } \
			END { exit (bad || !setup || !hold) }' $(BUILD)/flat/$$session/summary.txt || missed=1; \
	done; \
	if [ $$missed -ne 0 ]; then echo "flat timing: setup or hold missed, or a figure is missing"; exit 1; fi

# The SRAMs have a typical view only: their paths must hold with the macro's delays and
# setup checks at twice that view, at the slow corner (Massicot-PDU specification).
SRAM_FACTOR ?= 2.0
sram-margin: $(BUILD)/flat/sram/summary.txt
	@awk '$$1 == "sram_factor" || $$1 ~ /^sram_.*_setup_wns_ns$$/ { print }' $<
	@awk '$$1 ~ /^sram_.*_setup_wns_ns$$/ { seen++; if ($$2 !~ /^[-+]?[0-9.]+$$/ || $$2 < 0) bad = 1 } \
		END { exit (bad || seen != 2) }' $< || \
		{ echo "sram margin: an SRAM path misses at $(SRAM_FACTOR) times the typical view, or a figure is missing"; exit 1; }
	@echo "sram margin: SRAM paths hold at $(SRAM_FACTOR) times the typical view"

budgets: $(FLAT_SESSIONS:%=$(BUILD)/flat/%.done)
	python3 scripts/partition_budgets.py --flat $(BUILD)/flat

clock-report: $(CLOCK_SESSIONS:%=$(BUILD)/clocks/%.txt)
	@for report in $^; do sed -n '1,/^$$/p' $$report; done

include tools/tools.mk
include tools/scan.mk
include tools/xcheck.mk
include tools/sram_model.mk
include tools/rate.mk
include tools/early_return.mk
include tools/control_reset.mk
