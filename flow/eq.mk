# Equalizer partition, synthesis through placement

EQ := build/yotei_eq
EQ_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/eq/*.sv))
EQ_MODES := func shift capture mbist
EQ_SDC := $(EQ_MODES:%=constraints/yotei_eq_%.sdc) constraints/yotei_eq_clock.sdc constraints/yotei_eq_ports.sdc
EQ_MACRO := RM_IHPSG13_1P_256x48_c2_bm_bist
EQ_KIT := $(TECH_LEF) $(CELL_LEF) $(CELL_LIB_SLOW) $(KIT_DIR)/setRC.tcl \
  $(KIT_DIR)/lef/$(EQ_MACRO).lef $(SRAM_LIB_DIR)/$(EQ_MACRO)_slow_1p08V_125C.lib
EQ_LOAD := flow/scripts/load.tcl $(EQ_SDC) $(EQ_KIT)

$(EQ)/%: export TOP := yotei_eq
$(EQ)/%: export STAGE_DIR := $(EQ)
$(EQ)/%: export RTL_FILES := $(EQ_RTL)
$(EQ)/%: export MACRO_LEFS := $(KIT_DIR)/lef/$(EQ_MACRO).lef
$(EQ)/%: export MACRO_LIBS_SLOW := $(SRAM_LIB_DIR)/$(EQ_MACRO)_slow_1p08V_125C.lib
$(EQ)/%: export SDC_FUNC := constraints/yotei_eq_func.sdc
$(EQ)/%: export CLOCK_PERIOD_PS := 7272

# Signals stay at Metal5 and below, Metal1 serving only for pin access,
# since the grid's straps and the supply pins take TopMetal1
$(EQ)/%: export SIGNAL_LAYERS := Metal2-Metal5

.PHONY: eq-synth eq-floorplan eq-pdn eq-place ci-eq
eq-synth: $(EQ)/1_synth.v
eq-floorplan: $(EQ)/2_floorplan.odb
eq-pdn: $(EQ)/3_pdn.odb
eq-place: $(EQ)/4_place.odb

$(EQ):
	mkdir -p $@

$(EQ)/1_synth.hash: FORCE | $(EQ)
	@$(STAGE_HASH) $@ $(EQ_RTL) flow/scripts/synth.tcl $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)
$(EQ)/1_synth.v: $(EQ)/1_synth.hash
	$(call run_stage,$(YOSYS) -c flow/scripts/synth.tcl,$(EQ)/1_synth.log)

$(EQ)/2_floorplan.hash: $(EQ)/1_synth.v FORCE
	@$(STAGE_HASH) $@ $< flow/eq/floorplan.tcl $(EQ_LOAD) THREADS=$(THREADS)
$(EQ)/2_floorplan.odb: $(EQ)/2_floorplan.hash
	$(call run_stage,$(OPENROAD) flow/eq/floorplan.tcl,$(EQ)/2_floorplan.log)

$(EQ)/3_pdn.hash: $(EQ)/2_floorplan.odb FORCE
	@$(STAGE_HASH) $@ $< flow/eq/pdn.tcl $(EQ_LOAD) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(EQ)/3_pdn.odb: $(EQ)/3_pdn.hash
	$(call run_stage,$(OPENROAD) flow/eq/pdn.tcl,$(EQ)/3_pdn.log)

$(EQ)/4_1_global_place.hash: $(EQ)/3_pdn.odb FORCE
	@$(STAGE_HASH) $@ $< flow/eq/global_place.tcl flow/scripts/scan_chains.tcl $(EQ_LOAD) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(EQ)/4_1_global_place.odb: $(EQ)/4_1_global_place.hash
	$(call run_stage,$(OPENROAD) flow/eq/global_place.tcl,$(EQ)/4_1_global_place.log)

$(EQ)/4_place.hash: $(EQ)/4_1_global_place.odb FORCE
	@$(STAGE_HASH) $@ $< flow/eq/place.tcl flow/scripts/rebuffer_chains.tcl $(EQ_LOAD) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(EQ)/4_place.odb: export QT_QPA_PLATFORM := offscreen
$(EQ)/4_place.odb: $(EQ)/4_place.hash
	$(call run_stage,$(OPENROAD) flow/eq/place.tcl,$(EQ)/4_place.log)

# CI stops at global placement and fails on any constraint, macro or supply fault
ci-eq: $(EQ_MODES:%=$(EQ)/check_%.log)
$(EQ)/check_%.log: $(EQ)/4_1_global_place.odb FORCE
	@MODE=$* SDC=constraints/yotei_eq_$*.sdc CHECK_ODB=$< $(OPENROAD) flow/scripts/check.tcl > $@ 2>&1 \
	  || { grep -E "FAIL|Error|STA-" $@ | head -40; exit 1; }
	@tail -1 $@

# Back end, clock tree to GDS

# From the tree on, hold is repaired and reported at the fast corner too
EQ_FAST_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB_DIR)/$(EQ_MACRO)_fast_1p32V_m55C.lib
EQ_BACK_LOAD := $(EQ_LOAD) $(EQ_FAST_LIBS) flow/scripts/clock_tree.tcl
$(EQ)/%: export CELL_LIB_FAST := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
$(EQ)/%: export MACRO_LIBS_FAST := $(SRAM_LIB_DIR)/$(EQ_MACRO)_fast_1p32V_m55C.lib

# These stages run on eight threads. The count is fixed like the kit's,
# since results depend on it, and kept from the stages before them.
EQ_BACK_STAGES := $(foreach stage,5_1_cts 5_2_route 5_3_droute 5_4_eco 6_final,$(EQ)/$(stage).hash $(EQ)/$(stage).odb)
$(EQ_BACK_STAGES): private export THREADS := 8

.PHONY: eq-cts eq-route eq-droute eq-eco eq-final eq-gds
eq-cts: $(EQ)/5_1_cts.odb
eq-route: $(EQ)/5_2_route.odb
eq-droute: $(EQ)/5_3_droute.odb
eq-eco: $(EQ)/5_4_eco.odb
eq-final: $(EQ)/6_final.odb
eq-gds: $(EQ)/6_final.gds

$(EQ)/5_1_cts.hash: $(EQ)/4_place.odb FORCE
	@$(STAGE_HASH) $@ $< flow/eq/cts.tcl flow/scripts/rebuffer_chains.tcl $(EQ_BACK_LOAD) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(EQ)/5_1_cts.odb: $(EQ)/5_1_cts.hash
	$(call run_stage,$(OPENROAD) flow/eq/cts.tcl,$(EQ)/5_1_cts.log)

$(EQ)/5_2_route.hash: $(EQ)/5_1_cts.odb FORCE
	@$(STAGE_HASH) $@ $< flow/eq/global_route.tcl flow/scripts/diodes.tcl flow/scripts/macro_drivers.tcl $(EQ_BACK_LOAD) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(EQ)/5_2_route.odb: $(EQ)/5_2_route.hash
	$(call run_stage,$(OPENROAD) flow/eq/global_route.tcl,$(EQ)/5_2_route.log)

$(EQ)/5_3_droute.hash: $(EQ)/5_2_route.odb FORCE
	@$(STAGE_HASH) $@ $< flow/scripts/detail_route.tcl flow/scripts/route_antennas.tcl $(EQ_BACK_LOAD) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(EQ)/5_3_droute.odb: $(EQ)/5_3_droute.hash
	$(call run_stage,$(OPENROAD) flow/scripts/detail_route.tcl,$(EQ)/5_3_droute.log)

# Timing ECO on the routed database against sign-off's extraction
$(EQ)/5_4_eco.hash: $(EQ)/5_3_droute.odb FORCE
	@$(STAGE_HASH) $@ $< flow/scripts/eco.tcl flow/scripts/extract.tcl flow/scripts/route_antennas.tcl $(EQ_BACK_LOAD) $(KIT_DIR)/rcx_patterns.rules THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(EQ)/5_4_eco.odb: $(EQ)/5_4_eco.hash
	$(call run_eco,$(EQ))

# The final stage also writes the netlist, DEF, SPEF and picture
$(EQ)/6_final.hash: $(EQ)/5_4_eco.odb FORCE
	@$(STAGE_HASH) $@ $< flow/scripts/final.tcl flow/scripts/extract.tcl $(EQ_BACK_LOAD) $(KIT_DIR)/rcx_patterns.rules THREADS=$(THREADS)
$(EQ)/6_final.odb: export QT_QPA_PLATFORM := offscreen
$(EQ)/6_final.odb: $(EQ)/6_final.hash
	$(call run_stage,$(OPENROAD) flow/scripts/final.tcl,$(EQ)/6_final.log)
$(EQ)/6_final.v $(EQ)/6_final.def $(EQ)/6_final.spef $(EQ)/6_final_slow.spef $(EQ)/6_final_fast.spef: $(EQ)/6_final.odb ;

# GDS
# KLayout reads the DEF with the kit's LEFs and merges the cells' and the
# macro's layouts. The technology file names the LEFs relative to the DEF's
# folder, or the vias are lost with only a warning.
EQ_GDS_FILES := $(KIT_DIR)/gds/sg13g2_stdcell.gds $(KIT_DIR)/gds/$(EQ_MACRO).gds
# The macro's layout holds bit-cell frames that carry no shapes of their own
EQ_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
$(EQ)/klayout.lyt: $(KIT_DIR)/sg13g2.lyt | $(EQ)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(KIT_DIR)/lef/$(EQ_MACRO).lef \
	  --reference-dir $(EQ) --map-files $(KIT_DIR)/sg13g2.map
$(EQ)/6_final.gds: $(EQ)/6_final.def $(EQ)/klayout.lyt $(EQ_GDS_FILES)
	$(call run_stage,env GDS_ALLOW_EMPTY='$(EQ_GDS_EMPTY)' klayout -zz -rd design_name=yotei_eq \
	  -rd in_def=$< -rd in_files="$(EQ_GDS_FILES)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(EQ)/klayout.lyt -rd layer_map=$(KIT_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py,$(EQ)/6_final_gds.log)
