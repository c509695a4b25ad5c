SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr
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
	ECO_PATCH=$(ECO_PATCH)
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
$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.sum
	@$(call layout,$*,final,flow/lib/finish.tcl)
$(BUILD)/%/6_eco.odb: $(BUILD)/%/6_eco.sum
	@$(call layout,$*,eco,flow/$*/eco.tcl)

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
$(BUILD)/%/equiv.done: $(BUILD)/%/5_2_route.odb
	@rm -rf $(BUILD)/$*/equiv && mkdir -p $(BUILD)/$*/equiv/in
	@$(call timed,$*,equiv_reference,$(SYNTHESIS) ref --top $* --lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib \
		--blackbox sky130_sram_2kbyte_1rw1r_32x512_8 --remove-port scan_out \
		-o $(BUILD)/$*/equiv/in/ref.v $(RTL_$*))
	@sed -e '/^ *scan_out,$$/d' -e 's/^\( *\)output \(\[[0-9]*:0\]\) scan_out;/\1wire \2 scan_out_unused;/' \
		-e 's/(scan_out\[/(scan_out_unused[/' $(BUILD)/$*/5_2_route.v > $(BUILD)/$*/equiv/in/net.v
	@cp -r $(BUILD)/$*/synth_stages $(BUILD)/$*/equiv/in/stages
	@printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$*'" "verilog_design2_top: '$*'" \
		"liberty_files: ['$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib', '$(SRAM_VIEW)']" \
		"mode: replace" "golden_x: free" "coarse_cells: true" "clock: [$(EQUIV_CLOCKS_$*)]" \
		"hints: ['in/stages']" "constants: {scan_en: 0}" "budget_wall_s: 1200" > $(BUILD)/$*/equiv/job.yaml
	@$(call timed,$*,equiv,cd $$(realpath $(BUILD)/$*/equiv) && $(EQUIVALENCE) --config job.yaml)
	@touch $@
