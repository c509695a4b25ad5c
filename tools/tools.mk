SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr

# the layout tool's own commands that the final stage calls by neutral names
LAYOUT_HOOKS = tools/hooks/layout.tcl
EQUIVALENCE ?= eqcheck

# each run's log, and its wall time in logs/times.txt
timed = mkdir -p $(BUILD)/$1/reports $(BUILD)/$1/logs; start=$$(date +%s); \
	if $3 > $(BUILD)/$1/logs/$2.log 2>&1; then \
		echo "$2 $$(( $$(date +%s) - start )) s" >> $(BUILD)/$1/logs/times.txt; \
	else \
		tail -20 $(BUILD)/$1/logs/$2.log; exit 1; \
	fi

# synthesis at the slow corner, against the technology LEF's wires
$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.sum
	@$(call timed,$*,synth,env DESIGN_NAME=$* SYNTH_NETLIST=$@ REPORTS_DIR=$(@D)/reports \
		NUM_THREADS=$(NUM_THREADS) RTL_FILES="$(RTL_$*)" SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" \
		BLOCK_LIBS="$(VIEWS_$*)" SDC_FILE=constraints/$*_func.sdc SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
		FLOW_SCAN_FREE=1 SLOW_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib SRAM_LIB=$(SRAM_VIEW) \
		TECH_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		SC_LEF=$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
		$(SYNTHESIS) tools/synth.tcl)

# layout stages, each from the database of the one before
layout_env = env DESIGN_NAME=$1 RESULTS_DIR=$(BUILD)/$1 REPORTS_DIR=$(BUILD)/$1/reports \
	NUM_THREADS=$(NUM_THREADS) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) FLOW_SCAN_FREE=1 \
	LAYOUT_HOOKS=$(LAYOUT_HOOKS) EXTRACTOR="$(EXTRACTOR)" PYTHON_EXE=$(PYTHON_EXE)
layout = $(call timed,$1,$2,$(layout_env) $(LAYOUT) -exit $3)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.sum
	@$(call layout,$*,floorplan,flow/$*/floorplan.tcl)
$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.sum
	@$(call layout,$*,place,flow/lib/place.tcl)
$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.sum
	@$(call layout,$*,cts,flow/lib/cts.tcl)
$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.sum
	@$(call layout,$*,grt,flow/lib/global_route.tcl)
$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_2_route.sum
	@$(call layout,$*,route,flow/lib/detail_route.tcl)
$(BUILD)/%/5_3_repair.odb: $(BUILD)/%/5_3_repair.sum
	@$(call layout,$*,repair,flow/lib/route_repair.tcl)
$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.sum
	@$(call layout,$*,final,flow/lib/finish.tcl)

# the ECO's partition, from the frozen database (Makefile, The ECO)
ifdef FROZEN_BUILD
$(BUILD)/pdu_quad/6_final.odb: $(BUILD)/pdu_quad/6_final.sum
	@$(call timed,pdu_quad,eco,$(call layout_env,pdu_quad) FROZEN_RESULTS=$(FROZEN_BUILD)/pdu_quad \
		ECO_PATCH=$(BUILD)/pdu_quad/eco_patch.tcl $(LAYOUT) -exit flow/pdu_quad/eco.tcl)
$(BUILD)/pdu_top/6_final.odb: $(BUILD)/pdu_top/6_final.sum
	@$(call timed,pdu_top,eco,$(call layout_env,pdu_top) FROZEN_RESULTS=$(FROZEN_BUILD)/pdu_top \
		$(LAYOUT) -exit flow/pdu_top/eco.tcl)
endif

# views for the top, one corner a session, without input drivers
view = $(call timed,$1,abstract_$2,$(layout_env) CORNER=$2 ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) \
	FLOW_BLOCK_VIEW=1 $(LAYOUT) -exit flow/lib/abstract.tcl)

$(BUILD)/%/abstract.done: $(BUILD)/%/abstract.sum
	@$(call view,$*,slow)
	@$(call view,$*,typical)
	@$(call view,$*,fast)
	@touch $@

# The routed netlist against the RTL, with scan_en held low. The checker refuses inputs
# in its own folder and paths through links, so it runs in the real folder with the
# inputs one below. Scan outputs exist in the netlist alone and are taken off both.
# Hardened partitions and SRAMs are boxes, compared at their pins. The synthesis stages
# name the partition without defining it, so each copy gets the boxes' ports appended,
# or the checker leaves the stages out.
EQUIVALENCE_JOB_pdu_quad = "golden_x: free" "budget_wall_s: 1200"

# The top has two clocks, so glitches on clocks and resets are not looked for. Its
# reference holds an x where the distributor indexes past the frame for rows that the
# row counter never reaches, and that x may take any value.
EQUIVALENCE_JOB_pdu_top = "golden_x: dont_care" "control_rule: off" "budget_wall_s: 300"

$(BUILD)/%/equiv.done: $(BUILD)/%/6_final.odb $(SRAM_VIEW)
	@rm -rf $(BUILD)/$*/equiv && mkdir -p $(BUILD)/$*/equiv/in
	@$(call timed,$*,equiv_reference,$(SYNTHESIS) ref --top $* --lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--lib $(SRAM_VIEW) --blackbox sky130_sram_2kbyte_1rw1r_32x512_8 $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
		--remove-port scan_out --findings $(BUILD)/$*/equiv/in/findings.txt -o $(BUILD)/$*/equiv/in/ref.v $(RTL_$*))
	@sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(\[[0-9]*:0\]\) scan_out;/\1wire \2 scan_out_unused;/' \
		-e 's/(scan_out\[/(scan_out_unused[/' $(BUILD)/$*/6_final.v > $(BUILD)/$*/equiv/in/net.v
	@cp -r $(BUILD)/$*/synth_stages $(BUILD)/$*/equiv/in/stages
	@for stage in $(BUILD)/$*/equiv/in/stages/*.v; do cat $(BUILD)/$*/equiv/in/ref.v.boxes >> $$stage; done
	@printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$*'" "verilog_design2_top: '$*'" \
		"liberty_files: ['$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib', '$(abspath $(SRAM_VIEW))']" \
		"mode: replace" $(EQUIVALENCE_JOB_$*) "coarse_cells: true" "clock: [$(EQUIV_CLOCKS_$*)]" \
		"hints: ['in/stages']" "constants: {scan_en: 0}" "threads: $(NUM_THREADS)" \
		> $(BUILD)/$*/equiv/job.yaml
	@$(call timed,$*,equiv,(cd $$(realpath $(BUILD)/$*/equiv) && $(EQUIVALENCE) --config job.yaml))
	@touch $@

# Flat timing of both levels with extracted parasitics, and the clock insertion delays,
# each in a session of one mode and corner (stem MODE.CORNER or LEVEL.CORNER): with
# several corners loaded, a block's clock latency mixes them.
session_corner = $(patsubst .%,%,$(suffix $1))

$(BUILD)/flat/%.done: $(BUILD)/pdu_top/6_final.odb $(BUILD)/pdu_quad/6_final.odb scripts/flat_timing.tcl \
		constraints/pdu_top_$$(basename $$*).sdc flow/pdu_top/setup.tcl
	@rm -rf $(BUILD)/flat/$* $@
	@$(call timed,pdu_top,flat_$*,env FLAT_MODE=$(basename $*) FLAT_CORNER=$(call session_corner,$*) \
		FLAT_OUT=$(BUILD)/flat/$* RESULTS_DIR=$(BUILD)/pdu_top NUM_THREADS=$(NUM_THREADS) FLOW_HOME=$(FLOW_HOME) \
		PDK_ROOT=$(PDK_ROOT) $(LAYOUT) -exit scripts/flat_timing.tcl)
	@touch $@

# The SRAM margin: the flat session of the functional mode at the slow corner, with the
# SRAMs timed at SRAM_FACTOR times their typical view; it runs each time it is asked for.
$(BUILD)/flat/sram/summary.txt: $(BUILD)/pdu_top/6_final.odb $(BUILD)/pdu_quad/6_final.odb scripts/flat_timing.tcl \
		constraints/pdu_top_func.sdc flow/pdu_top/setup.tcl FORCE
	@rm -rf $(@D)
	@$(call timed,pdu_top,flat_sram,env FLAT_MODE=func FLAT_CORNER=slow FLAT_SRAM_FACTOR=$(SRAM_FACTOR) \
		FLAT_OUT=$(@D) RESULTS_DIR=$(BUILD)/pdu_top NUM_THREADS=$(NUM_THREADS) FLOW_HOME=$(FLOW_HOME) \
		PDK_ROOT=$(PDK_ROOT) $(LAYOUT) -exit scripts/flat_timing.tcl)

$(BUILD)/clocks/%.txt: $(BUILD)/pdu_top/6_final.odb $(BUILD)/pdu_quad/6_final.odb scripts/clock_report.tcl \
		flow/$$(basename $$*)/setup.tcl constraints/$$(basename $$*)_func.sdc
	@mkdir -p $(@D)
	@$(call timed,$(basename $*),clocks_$(call session_corner,$*),env CLOCK_LEVEL=$(basename $*) \
		CLOCK_CORNER=$(call session_corner,$*) CLOCK_REPORT=$@.new RESULTS_DIR=$(BUILD)/$(basename $*) \
		NUM_THREADS=$(NUM_THREADS) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) $(LAYOUT) -exit scripts/clock_report.tcl)
	@mv $@.new $@
