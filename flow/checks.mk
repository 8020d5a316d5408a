# The project's own checks beside sign-off

CHECKS := build/checks
CHECK_CASES := tests/cases/checks
CHECK_EQ_PLACED ?= build/yotei_eq/4_place.odb
CHECK_TOP_PLACED ?= build/yotei_top/4_place.odb

# Hold buffers and scan clock arrivals need a database with its clock tree.
# Parasitics are estimated from placement unless a SPEF is given.
CHECK_EQ_FINAL ?= build/yotei_eq/6_final.odb
CHECK_TOP_FINAL ?= build/yotei_top/6_final.odb
CHECK_EQ_SPEF ?=
CHECK_TOP_SPEF ?=
# Each corner's copy, where the extraction writes one (wire capacitance
# scaled as sign-off scales it)
CHECK_EQ_SPEF_slow ?= $(CHECK_EQ_SPEF)
CHECK_EQ_SPEF_fast ?= $(CHECK_EQ_SPEF)
CHECK_TOP_SPEF_slow ?= $(CHECK_TOP_SPEF)
CHECK_TOP_SPEF_fast ?= $(CHECK_TOP_SPEF)

# Views of each corner for the scan clock arrivals
CHECK_EQ_VIEWS := build/yotei_top/yotei_eq
CHECK_LIBS_eq_slow := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
CHECK_LIBS_eq_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib
CHECK_LIBS_top_slow := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib $(CHECK_EQ_VIEWS)/yotei_eq_slow.lib
CHECK_LIBS_top_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib $(CHECK_EQ_VIEWS)/yotei_eq_fast.lib

# Runs a check with its log in the checks' folder, shows the check's own
# lines and keeps its exit status
run_check = $(1) > $(2) 2>&1; status=$$?; grep -v '^\[' $(2); exit $$status

.PHONY: checks checks-ci checks-floorplan-eq checks-floorplan-top checks-hold \
  checks-scan-arrival checks-scan-arrival-slow checks-scan-arrival-fast checks-selftest \
  checks-partition-antenna selftest-partition-antenna checks-antenna checks-antenna-eq checks-antenna-top \
  checks-antenna-cases

# CI builds the partition only, so the top's checks run outside it
checks-ci: checks-floorplan-eq checks-selftest
checks: checks-floorplan-eq checks-floorplan-top checks-hold checks-scan-arrival checks-partition-antenna \
  selftest-partition-antenna checks-antenna

$(CHECKS) $(CHECKS)/cases $(CHECKS)/selftest:
	mkdir -p $@

# Floorplan and scan targets
checks-floorplan-eq: $(CHECK_EQ_PLACED) | $(CHECKS)
	@$(call run_check,CHECK_ODB=$< $(OPENROAD) checks/floorplan_targets.tcl,$(CHECKS)/floorplan_yotei_eq.log)
checks-floorplan-top: $(CHECK_TOP_PLACED) | $(CHECKS)
	@$(call run_check,CHECK_ODB=$< $(OPENROAD) checks/floorplan_targets.tcl,$(CHECKS)/floorplan_yotei_top.log)

# Hold buffers at each level
checks-hold: $(CHECK_EQ_FINAL) $(CHECK_TOP_FINAL) | $(CHECKS)
	@$(call run_check,CHECK_ODB=$(CHECK_EQ_FINAL) $(OPENROAD) checks/hold_buffers.tcl,$(CHECKS)/hold_yotei_eq.log)
	@$(call run_check,CHECK_ODB=$(CHECK_TOP_FINAL) $(OPENROAD) checks/hold_buffers.tcl,$(CHECKS)/hold_yotei_top.log)

# Scan clock arrivals at both corners
# The partition's own insertion delay is measured first, on its database,
# and added at each partition's clk pin on the top.
checks-scan-arrival: checks-scan-arrival-slow checks-scan-arrival-fast
# Measured again on every run, since the parasitics it reads are a choice
# of the command line
$(CHECKS)/yotei_eq_insertion_%.txt: $(CHECK_EQ_FINAL) FORCE | $(CHECKS)
	@$(call run_check,CHECK_ODB=$< CORNER=$* LIBS="$(CHECK_LIBS_eq_$*)" SDC=constraints/yotei_eq_shift.sdc \
	  SPEF=$(CHECK_EQ_SPEF_$*) INSERTION_OUT=$@ $(OPENROAD) checks/scan_arrival.tcl,$(CHECKS)/arrival_yotei_eq_$*.log)
checks-scan-arrival-slow checks-scan-arrival-fast: checks-scan-arrival-%: $(CHECKS)/yotei_eq_insertion_%.txt \
  $(CHECK_TOP_FINAL)
	@$(call run_check,CHECK_ODB=$(CHECK_TOP_FINAL) CORNER=$* LIBS="$(CHECK_LIBS_top_$*)" \
	  SDC=constraints/yotei_top_shift.sdc SPEF=$(CHECK_TOP_SPEF_$*) PARTITION_INSERTION=$< \
	  $(OPENROAD) checks/scan_arrival.tcl,$(CHECKS)/arrival_yotei_top_$*.log)

# Antenna ratios of the top's wires to partition inputs, which the
# partition's abstract leaves unchecked at the top
CHECK_TOP_DEF ?= build/yotei_top/6_final.def
PARTITION_ANTENNA_ENV = EQ_ODB=$(CHECK_EQ_FINAL) EQ_LEF=$(CHECK_EQ_VIEWS)/yotei_eq.lef TOP_DEF=$(CHECK_TOP_DEF) \
  TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS=$(KIT_DIR)/lef/$(TOP_MACRO).lef
checks-partition-antenna: $(CHECK_EQ_FINAL) $(CHECK_TOP_DEF) | $(CHECKS)
	@$(call run_check,$(PARTITION_ANTENNA_ENV) WORK=$(CHECKS)/partition_antenna python3 checks/partition_antenna.py,$(CHECKS)/partition_antenna.log)
# Gate areas a thousand times too small must break the ratios
selftest-partition-antenna: $(CHECK_EQ_FINAL) $(CHECK_TOP_DEF) | $(CHECKS)/selftest
	@$(PARTITION_ANTENNA_ENV) WORK=$(CHECKS)/selftest/partition_antenna GATE_SCALE=0.001 \
	  $(call SELFTEST,partition_antenna_small_gates,partition_antenna_small_gates) python3 checks/partition_antenna.py

# Antenna ratios of each level's GDS, the SRAMs' and the partitions' own
# wire and gates included, a diode counting only from the metal that joins
# it (checks/antenna_strict.py). The partition's run takes about a quarter
# of an hour and the top's longer.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 4
# Seconds before a run counts as failed
ANTENNA_TIMEOUT ?= 14400
CHECK_EQ_GDS ?= build/yotei_eq/6_final.gds
CHECK_TOP_GDS ?= build/yotei_top/6_final.gds
antenna_check = GDS=$(1) TOP=$(2) WORK=$(CHECKS)/antenna_$(2) DECK_DIR=$(ANTENNA_DECKS) THREADS=$(ANTENNA_THREADS) \
  TIMEOUT=$(ANTENNA_TIMEOUT) DEF=$(basename $(1)).def LEFS="$(CELL_LEF) $(3)" python3 checks/antenna_strict.py
checks-antenna: checks-antenna-eq checks-antenna-top
checks-antenna-eq: $(CHECK_EQ_GDS) | $(CHECKS)
	@$(call run_check,$(call antenna_check,$<,yotei_eq,$(KIT_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef),$(CHECKS)/antenna_yotei_eq.log)
checks-antenna-top: $(CHECK_TOP_GDS) | $(CHECKS)
	@$(call run_check,$(call antenna_check,$<,yotei_top,$(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	  $(CHECK_EQ_VIEWS)/yotei_eq.lef),$(CHECKS)/antenna_yotei_top.log)

# Faulty inputs
# The partition's case is its placed database with faults put in, the top's
# a small stand-in with faults, and the tree case a tiny design with a built
# clock tree and hold repair.
$(CHECKS)/cases/eq_faults.odb: $(CHECK_CASES)/eq_faults.tcl $(CHECK_EQ_PLACED) | $(CHECKS)/cases
	$(call run_stage,env CASE_DIR=$(CHECKS)/cases SOURCE_ODB=$(CHECK_EQ_PLACED) $(OPENROAD) $<,$(CHECKS)/cases/eq_faults.log)
# The antenna cases: one inverter on a Metal2 strip, with or without a diode
ANTENNA_CASES := long band short diode_m1 diode_m3
$(ANTENNA_CASES:%=$(CHECKS)/cases/antenna/%.gds) &: $(CHECK_CASES)/antenna_cases.py | $(CHECKS)/cases
	klayout -b -rd cell_gds=$(KIT_DIR)/gds/sg13g2_stdcell.gds -rd out_dir=$(CHECKS)/cases/antenna -r $<
$(CHECKS)/cases/%.odb: $(CHECK_CASES)/%.tcl | $(CHECKS)/cases
	$(call run_stage,env CASE_DIR=$(CHECKS)/cases $(OPENROAD) $<,$(CHECKS)/cases/$*.log)

# Each check on each faulty input must fail with exactly the expected
# messages. The missing-input cases name a file that is never written, at
# the path their expected messages give, so that they hold for any output
# folder.
CHECK_MISSING := build/checks/cases/missing.odb
SELFTEST = checks/selftest.py $(1) $(CHECK_CASES)/$(2).expected $(CHECKS)/selftest/$(1).log --
SELFTEST_CASES := eq-faults top-faults floorplan-missing hold-excess hold-missing \
  arrival-close-slow arrival-close-fast arrival-no-tree antenna-long antenna-diode-m3 antenna-missing
.PHONY: $(SELFTEST_CASES:%=selftest-%)
checks-selftest: $(SELFTEST_CASES:%=selftest-%) checks-antenna-cases

selftest-eq-faults: $(CHECKS)/cases/eq_faults.odb | $(CHECKS)/selftest
	@CHECK_ODB=$< $(call SELFTEST,eq_faults,eq_faults) $(OPENROAD) checks/floorplan_targets.tcl
selftest-top-faults: $(CHECKS)/cases/top_faults.odb | $(CHECKS)/selftest
	@CHECK_ODB=$< $(call SELFTEST,top_faults,top_faults) $(OPENROAD) checks/floorplan_targets.tcl
selftest-floorplan-missing: | $(CHECKS)/selftest
	@CHECK_ODB=$(CHECK_MISSING) $(call SELFTEST,floorplan_missing,missing_database) \
	  $(OPENROAD) checks/floorplan_targets.tcl
selftest-hold-excess: $(CHECKS)/cases/tiny_tree.odb | $(CHECKS)/selftest
	@CHECK_ODB=$< $(call SELFTEST,hold_excess,hold_excess) $(OPENROAD) checks/hold_buffers.tcl
selftest-hold-missing: | $(CHECKS)/selftest
	@CHECK_ODB=$(CHECK_MISSING) $(call SELFTEST,hold_missing,missing_database) \
	  $(OPENROAD) checks/hold_buffers.tcl
selftest-arrival-close-slow selftest-arrival-close-fast: selftest-arrival-close-%: \
  $(CHECKS)/cases/tiny_tree.odb | $(CHECKS)/selftest
	@CHECK_ODB=$< CORNER=$* LIBS="$(firstword $(CHECK_LIBS_eq_$*))" SDC=$(CHECKS)/cases/tiny_tree.sdc \
	  $(call SELFTEST,arrival_close_$*,arrival_close) $(OPENROAD) checks/scan_arrival.tcl
selftest-arrival-no-tree: $(CHECK_EQ_PLACED) | $(CHECKS)/selftest
	@CHECK_ODB=$< CORNER=slow LIBS="$(CHECK_LIBS_eq_slow)" SDC=constraints/yotei_eq_shift.sdc \
	  INSERTION_OUT=$(CHECKS)/selftest/no_tree_insertion.txt $(call SELFTEST,arrival_no_tree,arrival_no_tree) \
	  $(OPENROAD) checks/scan_arrival.tcl

# The antenna check fails on a strip over the limit, with or without a
# diode joined only through Metal3, and on a missing layout; it passes the
# short strip, the strip with a diode joined on Metal1, and the strip
# between 200 and 220, which it lists.
antenna_case = GDS=$(CHECKS)/cases/antenna/$(1).gds TOP=antenna_case WORK=$(CHECKS)/selftest/antenna_$(1) \
  DECK_DIR=$(ANTENNA_DECKS) THREADS=2
selftest-antenna-long selftest-antenna-diode-m3: selftest-antenna-%: $(ANTENNA_CASES:%=$(CHECKS)/cases/antenna/%.gds) \
  | $(CHECKS)/selftest
	@$(call antenna_case,$(subst -,_,$*)) $(call SELFTEST,antenna_$(subst -,_,$*),antenna_$(subst -,_,$*)) \
	  python3 checks/antenna_strict.py
selftest-antenna-missing: | $(CHECKS)/selftest
	@GDS=build/checks/cases/missing.gds TOP=antenna_case WORK=$(CHECKS)/selftest/antenna_missing \
	  DECK_DIR=$(ANTENNA_DECKS) $(call SELFTEST,antenna_missing,antenna_missing) python3 checks/antenna_strict.py
checks-antenna-cases: $(ANTENNA_CASES:%=$(CHECKS)/cases/antenna/%.gds) | $(CHECKS)/selftest
	@for case in short diode_m1 band; do \
	  $(call antenna_case,$$case) python3 checks/antenna_strict.py > $(CHECKS)/selftest/antenna_$$case.log 2>&1 \
	    || { cat $(CHECKS)/selftest/antenna_$$case.log; echo "antenna case $$case: FAIL, the check failed"; exit 1; }; \
	  tail -1 $(CHECKS)/selftest/antenna_$$case.log; \
	done
	@grep -q '^stands: gate at .*: 211 on Metal2, against 200$$' $(CHECKS)/selftest/antenna_band.log \
	  || { echo "antenna case band: FAIL, the strip between 200 and 220 is not listed"; exit 1; }
