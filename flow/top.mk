# Top level, synthesis through placement, with the partition as a hardened block

TOP_BUILD := build/yotei_top
# Slang reads the partition's whole RTL to elaborate, and synthesis then
# keeps yotei_eq as a black box
TOP_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  $(sort $(wildcard rtl/eq/*.sv))
TOP_MODES := func shift capture mbist
TOP_SDC := $(TOP_MODES:%=constraints/yotei_top_%.sdc) constraints/yotei_top_clocks.sdc \
  constraints/yotei_top_ports.sdc
TOP_MACRO := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_KIT := $(TECH_LEF) $(CELL_LEF) $(CELL_LIB_SLOW) $(KIT_DIR)/setRC.tcl \
  $(KIT_DIR)/lef/$(TOP_MACRO).lef $(SRAM_LIB_DIR)/$(TOP_MACRO)_slow_1p08V_125C.lib

# Partition abstract
# The LEF and the three timing views are written from the partition's
# final database and its extracted parasitics. TOP_EQ_SOURCE may name an
# earlier stage, so that the top can start before the partition is routed.
TOP_EQ := $(TOP_BUILD)/yotei_eq
TOP_EQ_SOURCE ?= build/yotei_eq/6_final.odb
# Only the final database comes with extracted parasitics; views of an
# earlier stage are written on estimated ones and serve trials only.
TOP_EQ_SPEF ?= $(if $(filter %/6_final.odb,$(TOP_EQ_SOURCE)),$(basename $(TOP_EQ_SOURCE)).spef)
TOP_EQ_SPEFS := $(if $(TOP_EQ_SPEF),$(TOP_EQ_SPEF) $(foreach corner,slow fast,$(basename $(TOP_EQ_SPEF))_$(corner).spef))
TOP_EQ_LEF ?= $(TOP_EQ)/yotei_eq.lef
TOP_EQ_LIB ?= $(TOP_EQ)/yotei_eq_slow.lib
TOP_EQ_MACRO := RM_IHPSG13_1P_256x48_c2_bm_bist
TOP_EQ_CORNER_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C, \
  $(KIT_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
  $(SRAM_LIB_DIR)/$(TOP_EQ_MACRO)_$(corner).lib)
TOP_EQ_VIEWS := $(TOP_EQ)/yotei_eq.lef $(TOP_EQ)/yotei_eq_slow.lib $(TOP_EQ)/yotei_eq_typ.lib \
  $(TOP_EQ)/yotei_eq_fast.lib

TOP_LOAD := flow/scripts/load.tcl $(TOP_SDC) $(TOP_KIT) $(TOP_EQ_LEF) $(TOP_EQ_LIB)

$(TOP_BUILD)/%: export TOP := yotei_top
$(TOP_BUILD)/%: export STAGE_DIR := $(TOP_BUILD)
$(TOP_BUILD)/%: export RTL_FILES := $(TOP_RTL)
$(TOP_BUILD)/%: export MACRO_LEFS := $(KIT_DIR)/lef/$(TOP_MACRO).lef $(TOP_EQ_LEF)
$(TOP_BUILD)/%: export MACRO_LIBS_SLOW := $(SRAM_LIB_DIR)/$(TOP_MACRO)_slow_1p08V_125C.lib $(TOP_EQ_LIB)
$(TOP_BUILD)/%: export SDC_FUNC := constraints/yotei_top_func.sdc
$(TOP_BUILD)/%: export CLOCK_PERIOD_PS := 7272
$(TOP_BUILD)/%: export SIGNAL_LAYERS := Metal2-TopMetal1

# Synthesis needs no partition views. Slang still wants the partition's
# macro among the cells, although the black box hides it. BLACKBOXES is
# passed on the command line, since an exported make variable would reach
# the partition's own synthesis when this level builds it first.
TOP_SYNTH_LIBS := $(SRAM_LIB_DIR)/$(TOP_MACRO)_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
$(TOP_BUILD)/1_synth.v: export MACRO_LIBS_SLOW := $(TOP_SYNTH_LIBS)

.PHONY: top-synth top-abstract top-floorplan top-pdn top-global-place top-place
top-synth: $(TOP_BUILD)/1_synth.v
top-abstract: $(TOP_EQ_VIEWS)
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-global-place: $(TOP_BUILD)/4_1_global_place.odb
# The placed top comes with all three timing views of the partition, which
# the top's sign-off reads
top-place: $(TOP_BUILD)/4_place.odb $(TOP_EQ_VIEWS)

$(TOP_BUILD) $(TOP_EQ):
	mkdir -p $@

$(TOP_BUILD)/1_synth.hash: FORCE | $(TOP_BUILD)
	@$(STAGE_HASH) $@ $(TOP_RTL) flow/scripts/synth.tcl flow/top/synth.tcl $(CELL_LIB_SLOW) $(TOP_SYNTH_LIBS) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.hash
	$(call run_stage,env BLACKBOXES=yotei_eq $(YOSYS) -c flow/top/synth.tcl,$(TOP_BUILD)/1_synth.log)

# One session a corner, since a session with several corners gives every
# view the slow corner's clock-to-output
$(TOP_EQ_VIEWS): export EQ_ODB := $(TOP_EQ_SOURCE)
$(TOP_EQ_VIEWS): export STAGE_DIR := $(TOP_EQ)
$(TOP_EQ_VIEWS): export SRAM_LIB_DIR := $(SRAM_LIB_DIR)
$(TOP_EQ_VIEWS): export EQ_SPEF := $(TOP_EQ_SPEF)
$(TOP_EQ)/abstract.hash: $(TOP_EQ_SOURCE) $(TOP_EQ_SPEFS) FORCE | $(TOP_EQ)
	@$(STAGE_HASH) $@ $< $(TOP_EQ_SPEFS) flow/top/abstract.tcl $(TECH_LEF) $(CELL_LEF) $(KIT_DIR)/lef/$(TOP_EQ_MACRO).lef \
	  $(TOP_EQ_CORNER_LIBS)
$(TOP_EQ)/yotei_eq.lef: $(TOP_EQ)/yotei_eq_slow.lib ;
$(TOP_EQ)/yotei_eq_%.lib: $(TOP_EQ)/abstract.hash
	$(call run_stage,env CORNER=$* $(OPENROAD) flow/top/abstract.tcl,$(TOP_EQ)/abstract_$*.log)

$(TOP_BUILD)/2_floorplan.hash: $(TOP_BUILD)/1_synth.v $(TOP_EQ_LEF) $(TOP_EQ_LIB) FORCE
	@$(STAGE_HASH) $@ $< flow/top/floorplan.tcl $(TOP_LOAD) THREADS=$(THREADS)
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.hash
	$(call run_stage,$(OPENROAD) flow/top/floorplan.tcl,$(TOP_BUILD)/2_floorplan.log)

$(TOP_BUILD)/3_pdn.hash: $(TOP_BUILD)/2_floorplan.odb FORCE
	@$(STAGE_HASH) $@ $< flow/top/pdn.tcl $(TOP_LOAD) THREADS=$(THREADS) \
	  SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.hash
	$(call run_stage,$(OPENROAD) flow/top/pdn.tcl,$(TOP_BUILD)/3_pdn.log)

$(TOP_BUILD)/4_1_global_place.hash: $(TOP_BUILD)/3_pdn.odb FORCE
	@$(STAGE_HASH) $@ $< flow/top/global_place.tcl flow/scripts/scan_chains.tcl $(TOP_LOAD) \
	  THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(TOP_BUILD)/4_1_global_place.odb: $(TOP_BUILD)/4_1_global_place.hash
	$(call run_stage,$(OPENROAD) flow/top/global_place.tcl,$(TOP_BUILD)/4_1_global_place.log)

$(TOP_BUILD)/4_place.hash: $(TOP_BUILD)/4_1_global_place.odb FORCE
	@$(STAGE_HASH) $@ $< flow/top/place.tcl $(TOP_LOAD) THREADS=$(THREADS) \
	  SIGNAL_LAYERS=$(SIGNAL_LAYERS)
# The layout picture is drawn without a display
$(TOP_BUILD)/4_place.odb: export QT_QPA_PLATFORM := offscreen
$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/4_place.hash
	$(call run_stage,$(OPENROAD) flow/top/place.tcl,$(TOP_BUILD)/4_place.log)

# Back end, clock tree to GDS
TOP_FAST_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIB_DIR)/$(TOP_MACRO)_fast_1p32V_m55C.lib $(TOP_EQ)/yotei_eq_fast.lib
TOP_BACK_LOAD := $(TOP_LOAD) $(TOP_FAST_LIBS) flow/scripts/clock_tree.tcl $(TOP_EQ)/yotei_eq_slow.latency
$(TOP_BUILD)/%: export CELL_LIB_FAST := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
$(TOP_BUILD)/%: export MACRO_LIBS_FAST := $(SRAM_LIB_DIR)/$(TOP_MACRO)_fast_1p32V_m55C.lib $(TOP_EQ)/yotei_eq_fast.lib
$(TOP_EQ)/yotei_eq_%.latency: $(TOP_EQ)/yotei_eq_%.lib ;

TOP_BACK_STAGES := $(foreach stage,5_1_cts 5_1_shift 5_2_route 5_3_droute 5_4_eco 5_5_shift_eco 5_6_capture_eco 5_7_func_eco 5_8_capture_eco 5_9_signoff_eco 5_10_signoff_eco 6_final,$(TOP_BUILD)/$(stage).hash $(TOP_BUILD)/$(stage).odb)
$(TOP_BACK_STAGES): private export THREADS := 8

.PHONY: top-cts
top-cts: $(TOP_BUILD)/5_1_cts.odb

$(TOP_BUILD)/5_1_cts.hash: $(TOP_BUILD)/4_place.odb $(TOP_EQ_VIEWS) FORCE
	@$(STAGE_HASH) $@ $< flow/top/cts.tcl $(TOP_BACK_LOAD) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(TOP_BUILD)/5_1_cts.odb: $(TOP_BUILD)/5_1_cts.hash
	$(call run_stage,env EQ_LATENCY_SLOW=$$(cat $(TOP_EQ)/yotei_eq_slow.latency) $(OPENROAD) flow/top/cts.tcl,$(TOP_BUILD)/5_1_cts.log)

# Hold in scan shift, with the shift constraints alone
$(TOP_BUILD)/%: export SDC_SHIFT := constraints/yotei_top_shift.sdc
$(TOP_BUILD)/5_1_shift.hash: $(TOP_BUILD)/5_1_cts.odb FORCE
	@$(STAGE_HASH) $@ $< flow/top/shift_hold.tcl $(TOP_BACK_LOAD) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(TOP_BUILD)/5_1_shift.odb: $(TOP_BUILD)/5_1_shift.hash
	$(call run_stage,$(OPENROAD) flow/top/shift_hold.tcl,$(TOP_BUILD)/5_1_shift.log)

.PHONY: top-route
top-route: $(TOP_BUILD)/5_2_route.odb
$(TOP_BUILD)/5_2_route.hash: $(TOP_BUILD)/5_1_shift.odb FORCE
	@$(STAGE_HASH) $@ $< flow/top/global_route.tcl flow/scripts/diodes.tcl flow/scripts/macro_drivers.tcl $(TOP_BACK_LOAD) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS)
$(TOP_BUILD)/5_2_route.odb: $(TOP_BUILD)/5_2_route.hash
	$(call run_stage,$(OPENROAD) flow/top/global_route.tcl,$(TOP_BUILD)/5_2_route.log)

.PHONY: top-droute top-eco top-final top-gds
top-droute: $(TOP_BUILD)/5_3_droute.odb
top-eco: $(TOP_BUILD)/5_4_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# The top's router is stopped after 40 iterations. The first trial had 184
# markers left after 30 minutes.
# The two settings below go to the recipes only: as target settings, make
# handed them to partition stages built for the top as well, and the
# partition's final stage read the top's ECO source.
DROUTE_END_ITER := 40
$(TOP_BUILD)/5_3_droute.hash: $(TOP_BUILD)/5_2_route.odb FORCE
	@$(STAGE_HASH) $@ $< flow/scripts/detail_route.tcl flow/scripts/route_antennas.tcl $(TOP_BACK_LOAD) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
	  DROUTE_END_ITER=$(DROUTE_END_ITER)
$(TOP_BUILD)/5_3_droute.odb: $(TOP_BUILD)/5_3_droute.hash
	$(call run_stage,env DROUTE_END_ITER=$(DROUTE_END_ITER) $(OPENROAD) flow/scripts/detail_route.tcl,$(TOP_BUILD)/5_3_droute.log)

# Timing ECO stages on the routed database, one a mode: functional setup
# and hold, then hold in scan shift, then in capture. Each repairs against
# the previous database's extraction, made in a session of its own, and is
# checked on its own extraction in the listed modes.
$(TOP_BUILD)/%: export SDC_CAPTURE := constraints/yotei_top_capture.sdc
TOP_ECO_INPUTS := flow/top/mode_eco.tcl flow/top/mode_eco_check.tcl flow/scripts/extract.tcl \
  flow/scripts/extract_stage.tcl flow/scripts/route_antennas.tcl $(TOP_BACK_LOAD) $(KIT_DIR)/rcx_patterns.rules
# Runs a mode's ECO stage: its mode, source stage and the extraction it
# starts from, then the checks of the listed modes on its result
define mode_eco
$(call run_stage,env ECO_MODE=$(1) ECO_SOURCE=$(2) ECO_SPEF=$(3) ECO_STAGE=$(4) DROUTE_END_ITER=$(DROUTE_END_ITER) \
  $(OPENROAD) flow/top/mode_eco.tcl,$(TOP_BUILD)/$(4).log)
$(foreach mode,$(5),$(call run_stage,env MODE=$(mode) ECO_STAGE=$(4) $(OPENROAD) flow/top/mode_eco_check.tcl,$(TOP_BUILD)/$(4)_$(mode).log)
)
touch $@
endef

.PHONY: top-eco top-shift-eco top-capture-eco top-func-eco top-capture-eco-2
top-shift-eco: $(TOP_BUILD)/5_5_shift_eco.odb
top-capture-eco: $(TOP_BUILD)/5_6_capture_eco.odb
top-func-eco: $(TOP_BUILD)/5_7_func_eco.odb
top-capture-eco-2: $(TOP_BUILD)/5_8_capture_eco.odb
$(TOP_BUILD)/5_4_eco.hash: $(TOP_BUILD)/5_3_droute.odb FORCE
	@$(STAGE_HASH) $@ $< $(TOP_ECO_INPUTS) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) DROUTE_END_ITER=$(DROUTE_END_ITER)
$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/5_4_eco.hash
	$(call run_stage,env EXTRACT_STAGE=5_3_droute $(OPENROAD) flow/scripts/extract_stage.tcl,$(TOP_BUILD)/5_3_droute_extract.log)
	$(call mode_eco,func,5_3_droute,5_3_droute,5_4_eco,func)
$(TOP_BUILD)/5_5_shift_eco.hash: $(TOP_BUILD)/5_4_eco.odb FORCE
	@$(STAGE_HASH) $@ $< $(TOP_ECO_INPUTS) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) DROUTE_END_ITER=$(DROUTE_END_ITER)
$(TOP_BUILD)/5_5_shift_eco.odb: $(TOP_BUILD)/5_5_shift_eco.hash
	$(call mode_eco,shift,5_4_eco,5_4_eco_func,5_5_shift_eco,shift func)
$(TOP_BUILD)/5_6_capture_eco.hash: $(TOP_BUILD)/5_5_shift_eco.odb FORCE
	@$(STAGE_HASH) $@ $< $(TOP_ECO_INPUTS) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) DROUTE_END_ITER=$(DROUTE_END_ITER)
$(TOP_BUILD)/5_6_capture_eco.odb: $(TOP_BUILD)/5_6_capture_eco.hash
	$(call mode_eco,capture,5_5_shift_eco,5_5_shift_eco_shift,5_6_capture_eco,capture shift func)

# Second rounds of func and capture
# A round's reroute can take back its whole margin (run R23: func setup
# +0.075 ns before the reroute and -0.003 ns after it, on a clock gate's
# enable, and capture hold -0.004 ns after its round). Each second round
# starts from the previous stage's extraction and touches only the paths
# still short. A round with nothing to repair copies its input.
$(TOP_BUILD)/5_7_func_eco.hash: $(TOP_BUILD)/5_6_capture_eco.odb FORCE
	@$(STAGE_HASH) $@ $< $(TOP_ECO_INPUTS) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) DROUTE_END_ITER=$(DROUTE_END_ITER)
$(TOP_BUILD)/5_7_func_eco.odb: $(TOP_BUILD)/5_7_func_eco.hash
	$(call mode_eco,func,5_6_capture_eco,5_6_capture_eco_func,5_7_func_eco,func)
$(TOP_BUILD)/5_8_capture_eco.hash: $(TOP_BUILD)/5_7_func_eco.odb FORCE
	@$(STAGE_HASH) $@ $< $(TOP_ECO_INPUTS) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) DROUTE_END_ITER=$(DROUTE_END_ITER)
$(TOP_BUILD)/5_8_capture_eco.odb: $(TOP_BUILD)/5_8_capture_eco.hash
	$(call mode_eco,capture,5_7_func_eco,5_7_func_eco_func,5_8_capture_eco,capture shift func)

# Sign-off ECO: the hold endpoints of every mode that a round left, port
# registers clocked far after the mean, hardened-block outputs at their
# capacitance limit, and the diodes of hardened blocks after the repairs
# (flow/top/signoff_eco.tcl). Run R23's top had one miss of each of the
# first three kinds after 5_8_capture_eco. The second pass mends what the
# first one's reroute moved: in the first trial (run R24) two nets routed
# again came out shorter, and a register-file flop missed hold by 0.086 ns.
.PHONY: top-signoff-eco
top-signoff-eco: $(TOP_BUILD)/5_10_signoff_eco.odb
SIGNOFF_ECO_SETTINGS := HOLD_MARGIN=0.03 PORT_SKEW_NS=0.45 PORT_TAP_NS=-0.05 \
  HOLD_DELAY_CELLS="sg13g2_dlygate4sd1_1 0.07 sg13g2_dlygate4sd2_1 0.11 sg13g2_dlygate4sd3_1 0.22"
SIGNOFF_ECO_INPUTS := flow/top/signoff_eco.tcl flow/top/signoff_eco_survey.tcl flow/scripts/diodes.tcl $(TOP_ECO_INPUTS)
# A pass: its source stage, its stage and its tag
define signoff_eco
$(foreach mode,shift capture,$(call run_stage,env $(SIGNOFF_ECO_SETTINGS) MODE=$(mode) SURVEY_SOURCE=$(1) ECO_STAGE=$(2) \
  $(OPENROAD) flow/top/signoff_eco_survey.tcl,$(TOP_BUILD)/$(2)_survey_$(mode).log)
)
$(call run_stage,env $(SIGNOFF_ECO_SETTINGS) ECO_SOURCE=$(1) ECO_STAGE=$(2) ECO_TAG=$(3) DROUTE_END_ITER=$(DROUTE_END_ITER) \
  $(OPENROAD) flow/top/signoff_eco.tcl,$(TOP_BUILD)/$(2).log)
$(foreach mode,func shift capture,$(call run_stage,env MODE=$(mode) ECO_STAGE=$(2) $(OPENROAD) flow/top/mode_eco_check.tcl,$(TOP_BUILD)/$(2)_$(mode).log)
)
touch $@
endef
$(TOP_BUILD)/5_9_signoff_eco.hash: $(TOP_BUILD)/5_8_capture_eco.odb FORCE
	@$(STAGE_HASH) $@ $< $(SIGNOFF_ECO_INPUTS) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
	  DROUTE_END_ITER=$(DROUTE_END_ITER) $(SIGNOFF_ECO_SETTINGS)
$(TOP_BUILD)/5_9_signoff_eco.odb: $(TOP_BUILD)/5_9_signoff_eco.hash
	$(call signoff_eco,5_8_capture_eco,5_9_signoff_eco,eco1)
$(TOP_BUILD)/5_10_signoff_eco.hash: $(TOP_BUILD)/5_9_signoff_eco.odb FORCE
	@$(STAGE_HASH) $@ $< $(SIGNOFF_ECO_INPUTS) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
	  DROUTE_END_ITER=$(DROUTE_END_ITER) $(SIGNOFF_ECO_SETTINGS)
$(TOP_BUILD)/5_10_signoff_eco.odb: $(TOP_BUILD)/5_10_signoff_eco.hash
	$(call signoff_eco,5_9_signoff_eco,5_10_signoff_eco,eco2)

$(TOP_BUILD)/6_final.hash: $(TOP_BUILD)/5_10_signoff_eco.odb FORCE
	@$(STAGE_HASH) $@ $< flow/scripts/final.tcl flow/scripts/extract.tcl $(TOP_BACK_LOAD) $(KIT_DIR)/rcx_patterns.rules THREADS=$(THREADS)
$(TOP_BUILD)/6_final.odb: export QT_QPA_PLATFORM := offscreen
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.hash
	$(call run_stage,env FINAL_SOURCE=5_10_signoff_eco $(OPENROAD) flow/scripts/final.tcl,$(TOP_BUILD)/6_final.log)
$(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final_slow.spef $(TOP_BUILD)/6_final_fast.spef: $(TOP_BUILD)/6_final.odb ;

# GDS
# The partition's own layout is merged in for its abstract.
TOP_GDS_FILES := $(KIT_DIR)/gds/sg13g2_stdcell.gds $(KIT_DIR)/gds/$(TOP_MACRO).gds \
  $(KIT_DIR)/gds/$(TOP_EQ_MACRO).gds build/yotei_eq/6_final.gds
$(TOP_BUILD)/klayout.lyt: $(KIT_DIR)/sg13g2.lyt $(TOP_EQ_LEF) | $(TOP_BUILD)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(KIT_DIR)/lef/$(TOP_MACRO).lef $(TOP_EQ_LEF) \
	  --reference-dir $(TOP_BUILD) --map-files $(KIT_DIR)/sg13g2.map
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(TOP_GDS_FILES)
	$(call run_stage,env GDS_ALLOW_EMPTY='$(EQ_GDS_EMPTY)' klayout -zz -rd design_name=yotei_top \
	  -rd in_def=$< -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map=$(KIT_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py,$(TOP_BUILD)/6_final_gds.log)

# Route length against span for the longest nets, and clock slew at the
# sinks, on the globally routed top
.PHONY: top-detour
top-detour: $(TOP_BUILD)/5_2_route.detour.rpt
$(TOP_BUILD)/5_2_route.detour.rpt: $(TOP_BUILD)/5_2_route.odb flow/scripts/net_detour.tcl
	$(call run_stage,env DETOUR_ODB=$< DETOUR_REPORT=$@ \
	  DETOUR_ADJUST="Metal2 0.65 Metal3 0.5 Metal4 0.05 Metal5 0.05 TopMetal1 0.05" \
	  $(OPENROAD) flow/scripts/net_detour.tcl,$(basename $@).log)

# Congestion map of the globally routed top
$(TOP_BUILD)/5_2_route.congestion.png: $(TOP_BUILD)/5_2_route.odb flow/scripts/congestion_picture.tcl
	$(call run_stage,env QT_QPA_PLATFORM=offscreen PICTURE_ODB=$< PICTURE_PNG=$@ PICTURE_WIDTH=2400 \
	  PICTURE_ADJUST="Metal2 0.65 Metal3 0.5 Metal4 0.05 Metal5 0.05 TopMetal1 0.05" \
	  $(OPENROAD) flow/scripts/congestion_picture.tcl,$(basename $@).log)

# Static IR drop estimate of the grid on the placed top, for each peak case
.PHONY: top-ir-estimate
top-ir-estimate: $(TOP_BUILD)/ir_estimate_func.log $(TOP_BUILD)/ir_estimate_shift.log
$(TOP_BUILD)/ir_estimate_%.log: $(TOP_BUILD)/4_place.odb flow/scripts/ir_estimate.tcl
	$(call run_stage,env IR_ODB=$< IR_CASE=$* IR_DIR=$(TOP_BUILD)/ir_estimate_$* \
	  $(OPENROAD) flow/scripts/ir_estimate.tcl,$@)
