# Release 1.1: the MSE alarm, as a functional ECO on release 1.0's final top
#
# Release 1.0's RTL, bench and scripts stay as they are. The patches in eco/
# are applied to a copy, the copy is synthesized with the top's script, and
# the cones of the new and changed registers are put into 1.0's final top.

ALARM := build/yotei_top_1_1
ALARM_SOURCE := $(ALARM)/source
ALARM_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ALARM_COPIED := $(TOP_RTL) tb/yotei_tb.sv $(sort $(wildcard model/*.py)) design.json
ALARM_RTL := $(addprefix $(ALARM_SOURCE)/,$(TOP_RTL))
ALARM_START := $(TOP_BUILD)/6_final.odb

$(ALARM)/%: export TOP := yotei_top
$(ALARM)/%: export STAGE_DIR := $(ALARM)
$(ALARM)/%: export RTL_FILES := $(ALARM_RTL)
$(ALARM)/%: export MACRO_LEFS := $(KIT_DIR)/lef/$(TOP_MACRO).lef $(TOP_EQ_LEF)
$(ALARM)/%: export MACRO_LIBS_SLOW := $(SRAM_LIB_DIR)/$(TOP_MACRO)_slow_1p08V_125C.lib $(TOP_EQ_LIB)
$(ALARM)/%: export MACRO_LIBS_FAST := $(SRAM_LIB_DIR)/$(TOP_MACRO)_fast_1p32V_m55C.lib $(TOP_EQ)/yotei_eq_fast.lib
$(ALARM)/%: export CELL_LIB_FAST := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
$(ALARM)/%: export SDC_FUNC := constraints/yotei_top_func.sdc
$(ALARM)/%: export SDC_SHIFT := constraints/yotei_top_shift.sdc
$(ALARM)/%: export SDC_CAPTURE := constraints/yotei_top_capture.sdc
$(ALARM)/%: export CLOCK_PERIOD_PS := 7272
$(ALARM)/%: export SIGNAL_LAYERS := Metal2-TopMetal1

.PHONY: alarm-source alarm-synth alarm-cones alarm-eco alarm-final alarm-gds
alarm-source: $(ALARM)/design.json
alarm-synth: $(ALARM)/1_synth.v
alarm-cones: $(ALARM)/eco_cells.tcl
alarm-eco: $(ALARM)/7_1_alarm.odb
alarm-final: $(ALARM)/6_final.odb
alarm-gds: $(ALARM)/6_final.gds

$(ALARM):
	mkdir -p $@

# Patched copy of the RTL, bench and model
$(ALARM)/source.hash: FORCE | $(ALARM)
	@$(STAGE_HASH) $@ $(ALARM_COPIED) $(ALARM_PATCHES)
$(ALARM_SOURCE)/design.json: $(ALARM)/source.hash
	rm -rf $(ALARM_SOURCE)
	mkdir -p $(ALARM_SOURCE)
	cp --parents $(ALARM_COPIED) $(ALARM_SOURCE)
	for patch in $(ALARM_PATCHES); do patch -d $(ALARM_SOURCE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done
$(ALARM_RTL): $(ALARM_SOURCE)/design.json ;
$(ALARM)/design.json: $(ALARM_SOURCE)/design.json flow/alarm/design_json.py
	python3 flow/alarm/design_json.py $< $@

# Synthesis of the patched copy with the top's own script
$(ALARM)/1_synth.hash: $(ALARM_SOURCE)/design.json FORCE
	@$(STAGE_HASH) $@ $(ALARM_RTL) flow/scripts/synth.tcl flow/top/synth.tcl $(CELL_LIB_SLOW) $(TOP_SYNTH_LIBS) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)
$(ALARM)/1_synth.v: export MACRO_LIBS_SLOW := $(TOP_SYNTH_LIBS)
$(ALARM)/1_synth.v: $(ALARM)/1_synth.hash
	$(call run_stage,env BLACKBOXES=yotei_eq $(YOSYS) -c flow/top/synth.tcl,$(ALARM)/1_synth.log)

# Cones of the new and changed registers, as an edit list
ALARM_JSON_LIBS := $(SRAM_LIB_DIR)/$(TOP_MACRO)_slow_1p08V_125C.lib $(TOP_EQ_LIB)
$(ALARM)/cones.hash: $(ALARM)/1_synth.v $(TOP_BUILD)/6_final.v $(TOP_EQ_LIB) FORCE
	@$(STAGE_HASH) $@ $(ALARM)/1_synth.v $(TOP_BUILD)/6_final.v flow/alarm/cones.py flow/alarm/netlist_json.tcl \
	  $(CELL_LIB_SLOW) $(ALARM_JSON_LIBS)
$(ALARM)/eco_cells.tcl: $(ALARM)/cones.hash
	$(call run_stage,env NETLIST=$(ALARM)/1_synth.v NETLIST_JSON=$(ALARM)/1_synth.json NETLIST_LIBS="$(ALARM_JSON_LIBS)" \
	  $(YOSYS) -c flow/alarm/netlist_json.tcl,$(ALARM)/1_synth_json.log)
	$(call run_stage,env NETLIST=$(TOP_BUILD)/6_final.v NETLIST_JSON=$(ALARM)/start.json NETLIST_LIBS="$(ALARM_JSON_LIBS)" \
	  $(YOSYS) -c flow/alarm/netlist_json.tcl,$(ALARM)/start_json.log)
	python3 flow/alarm/cones.py $(ALARM)/1_synth.json $(ALARM)/start.json $@ --report $(ALARM)/cones.rpt

# Back end: the routed stage on eight threads, as release 1.0's; the
# repair stages, each of which routes every signal net again, and the final
# stage on twelve, the chain running alone (R21: a repair stage's detailed
# route took about an hour on eight, at 7.9 times its elapsed time in CPU)
$(ALARM)/7_1_alarm.hash $(ALARM)/7_1_alarm.odb: private export THREADS := 8
ALARM_BACK_STAGES := $(foreach stage,7_2_func 7_2b_func 7_2c_func 7_3_shift 7_4_capture 6_final,$(ALARM)/$(stage).hash $(ALARM)/$(stage).odb)
$(ALARM_BACK_STAGES): private export THREADS := 12
ALARM_BACK_LOAD := $(TOP_BACK_LOAD) flow/scripts/route_antennas.tcl

# The ECO proper, on 1.0's final top
$(ALARM)/7_1_alarm.hash: $(ALARM_START) $(ALARM)/eco_cells.tcl FORCE
	@$(STAGE_HASH) $@ $(ALARM_START) $(ALARM)/eco_cells.tcl flow/alarm/alarm_eco.tcl flow/alarm/start_cells.tcl $(ALARM_BACK_LOAD) \
	  THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) DROUTE_END_ITER=$(DROUTE_END_ITER)
$(ALARM)/7_1_alarm.odb: $(ALARM)/7_1_alarm.hash
	$(call run_stage,env ECO_START=$(ALARM_START) ECO_EDITS=$(ALARM)/eco_cells.tcl ECO_STAGE=7_1_alarm \
	  DROUTE_END_ITER=$(DROUTE_END_ITER) $(OPENROAD) flow/alarm/alarm_eco.tcl,$(ALARM)/7_1_alarm.log)
$(ALARM)/start_cells.txt: $(ALARM)/7_1_alarm.odb ;

# Repair in each mode: its mode, source stage and the extraction it starts
# from, then the checks of the listed modes on its result
ALARM_REPAIR_INPUTS := flow/alarm/repair.tcl flow/alarm/start_cells.tcl flow/alarm/frozen_hold.tcl flow/top/mode_eco_check.tcl flow/scripts/extract.tcl \
  flow/scripts/extract_stage.tcl $(ALARM_BACK_LOAD) $(KIT_DIR)/rcx_patterns.rules
define alarm_repair
$(call run_stage,env ECO_MODE=$(1) ECO_SOURCE=$(2) ECO_SPEF=$(3) ECO_STAGE=$(4) ECO_START_CELLS=$(ALARM)/start_cells.txt \
  DROUTE_END_ITER=$(DROUTE_END_ITER) $(OPENROAD) flow/alarm/repair.tcl,$(ALARM)/$(4).log)
$(foreach mode,$(5),$(call run_stage,env MODE=$(mode) ECO_STAGE=$(4) $(OPENROAD) flow/top/mode_eco_check.tcl,$(ALARM)/$(4)_$(mode).log)
)
touch $@
endef

$(ALARM)/7_2_func.hash: $(ALARM)/7_1_alarm.odb FORCE
	@$(STAGE_HASH) $@ $< $(ALARM_REPAIR_INPUTS) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) DROUTE_END_ITER=$(DROUTE_END_ITER) \
	  ECO_ROUTING_ALLOWANCE=$(ALARM_ROUTING_ALLOWANCE)
$(ALARM)/7_2_func.odb: $(ALARM)/7_2_func.hash
	$(call run_stage,env EXTRACT_STAGE=7_1_alarm $(OPENROAD) flow/scripts/extract_stage.tcl,$(ALARM)/7_1_alarm_extract.log)
	@# 1.0's stage check compares functional setup with its func ECO stage's
	@# summary (5_4_eco.summary.rpt); here that is the func repair's, so a
	@# later stage fails where it turns the func repair's setup negative
	ln -sf 7_2_func.summary.rpt $(ALARM)/5_4_eco.summary.rpt
	$(call alarm_repair,func,7_1_alarm,7_1_alarm,7_2_func,func)
# A second func round, on the first round's routed extraction: the placed
# estimate that the first round works on reads some of 1.0's drivers fast
# that are slow once routed (R20b: _14687_ at 1.33 ns into a publish gate,
# read under the first round's limit of 0.8 ns). Where the first round's
# routed extraction misses, it repairs to 0.3 ns over zero, the 0.30 ns by
# which routing undid R20b's second round as a trial; where it meets, the
# round repairs no setup (flow/alarm/repair.tcl).
# Later stages' checks compare functional setup with the last func round's.
# The first round has the same allowance: set on the second round's target
# alone, it reached the first through make's inheritance by prerequisites
# whenever make built the chain, so R20 and R21 ran both rounds with it; it
# is now set on both, and the round's number is private to the second.
ALARM_ROUTING_ALLOWANCE := 0.3
$(ALARM)/7_2_func.odb: private export ECO_ROUTING_ALLOWANCE := $(ALARM_ROUTING_ALLOWANCE)
# A later func round: its stage, then its source stage
define alarm_func_round
$(ALARM)/$(1).odb: private export ECO_ROUTING_ALLOWANCE := $(ALARM_ROUTING_ALLOWANCE)
$(ALARM)/$(1).odb: private export ECO_FUNC_ROUND := 2
$(ALARM)/$(1).hash: $(ALARM)/$(2).odb FORCE
	@$$(STAGE_HASH) $$@ $$< $$(ALARM_REPAIR_INPUTS) THREADS=$$(THREADS) SIGNAL_LAYERS=$$(SIGNAL_LAYERS) DROUTE_END_ITER=$$(DROUTE_END_ITER) \
	  ECO_ROUTING_ALLOWANCE=$$(ALARM_ROUTING_ALLOWANCE) ECO_FUNC_ROUND=2
$(ALARM)/$(1).odb: $(ALARM)/$(1).hash
	ln -sf $(1).summary.rpt $(ALARM)/5_4_eco.summary.rpt
	$$(call alarm_repair,func,$(2),$(2)_func,$(1),func)
endef
$(eval $(call alarm_func_round,7_2b_func,7_2_func))
# A third func round, as the second, on the second round's routed
# extraction. R21's second round, routed in full, read -0.054 ns there
# (+0.065 ns at its repair, from -0.756 ns): its repair spent its setup
# pass on a driver of 1.0 that only the buffering after it could mend
# (_14708_, 1.94 ns), so the new cells' paths that routing then left at
# -0.054 ns (through eco_16995/Y, 0.74 ns) had no pass of their own. Each
# full route moves 1.0's nets too, so a round that meets ends the chain's
# repair: where this round's source meets, it changes nothing.
$(eval $(call alarm_func_round,7_2c_func,7_2b_func))
$(ALARM)/7_3_shift.hash: $(ALARM)/7_2c_func.odb FORCE
	@$(STAGE_HASH) $@ $< $(ALARM_REPAIR_INPUTS) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) DROUTE_END_ITER=$(DROUTE_END_ITER)
$(ALARM)/7_3_shift.odb: $(ALARM)/7_3_shift.hash
	$(call alarm_repair,shift,7_2c_func,7_2c_func_func,7_3_shift,shift func)
$(ALARM)/7_4_capture.hash: $(ALARM)/7_3_shift.odb FORCE
	@$(STAGE_HASH) $@ $< $(ALARM_REPAIR_INPUTS) THREADS=$(THREADS) SIGNAL_LAYERS=$(SIGNAL_LAYERS) DROUTE_END_ITER=$(DROUTE_END_ITER)
$(ALARM)/7_4_capture.odb: $(ALARM)/7_4_capture.hash
	$(call alarm_repair,capture,7_3_shift,7_3_shift_shift,7_4_capture,capture shift func)

# Final views, extraction and reports, as for release 1.0
$(ALARM)/6_final.hash: $(ALARM)/7_4_capture.odb FORCE
	@$(STAGE_HASH) $@ $< flow/scripts/final.tcl flow/scripts/extract.tcl $(ALARM_BACK_LOAD) $(KIT_DIR)/rcx_patterns.rules THREADS=$(THREADS)
$(ALARM)/6_final.odb: export QT_QPA_PLATFORM := offscreen
$(ALARM)/6_final.odb: $(ALARM)/6_final.hash
	$(call run_stage,env FINAL_SOURCE=7_4_capture $(OPENROAD) flow/scripts/final.tcl,$(ALARM)/6_final.log)
$(ALARM)/6_final.v $(ALARM)/6_final.def $(ALARM)/6_final.spef $(ALARM)/6_final_slow.spef $(ALARM)/6_final_fast.spef: $(ALARM)/6_final.odb ;

$(ALARM)/klayout.lyt: $(KIT_DIR)/sg13g2.lyt $(TOP_EQ_LEF) | $(ALARM)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEF) $(KIT_DIR)/lef/$(TOP_MACRO).lef $(TOP_EQ_LEF) \
	  --reference-dir $(ALARM) --map-files $(KIT_DIR)/sg13g2.map
$(ALARM)/6_final.gds: $(ALARM)/6_final.def $(ALARM)/klayout.lyt $(TOP_GDS_FILES)
	$(call run_stage,env GDS_ALLOW_EMPTY='$(EQ_GDS_EMPTY)' klayout -zz -rd design_name=yotei_top \
	  -rd in_def=$< -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(ALARM)/klayout.lyt -rd layer_map=$(KIT_DIR)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py,$(ALARM)/6_final_gds.log)
