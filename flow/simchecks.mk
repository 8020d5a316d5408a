# Gate-level simulation checks: scan shift through every chain, and no
# unknown control output after reset

SIMCHECKS := build/simchecks
SIM_CASES := tests/cases/checks

# Netlists under test, the final ones unless given
SCAN_TOP_NETLIST ?= build/yotei_top/6_final.v
SCAN_EQ_NETLIST ?= build/yotei_eq/6_final.v
RESET_TOP_NETLIST ?= build/yotei_top/6_final.v
RESET_EQ_NETLIST ?= build/yotei_eq/6_final.v
SCAN_SEED ?= 1

# Models
# The shift test reads cells built from Liberty, whose flops update with
# nonblocking assignments. The kit's own models update Q in the same time
# step as the clock, so a flop behind a clock gate or tree buffer can take
# its neighbour's new value. The reset test needs their X behaviour and
# reads them as they are.
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_MODELS := $(SIMCHECKS)/liberty_cells.v checks/scan_shift_clock_gates.v $(SRAM_MODELS)
RESET_MODELS := $(KIT_CELL_MODEL_DIR)/sg13g2_stdcell.v $(KIT_CELL_MODEL_DIR)/sg13g2_udp.v $(SRAM_MODELS)

$(SIMCHECKS) $(SIMCHECKS)/cases $(SIMCHECKS)/selftest:
	mkdir -p $@

# Liberty leaves the clock gates without a function, and their models are
# written by hand
$(SIMCHECKS)/liberty_cells.v: $(CELL_LIB_SLOW) | $(SIMCHECKS)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Netlists of the placed databases, for runs before the back end
$(SIMCHECKS)/yotei_eq_place.v: build/yotei_eq/4_place.odb
$(SIMCHECKS)/yotei_top_place.v: build/yotei_top/4_place.odb
$(SIMCHECKS)/yotei_eq_place.v $(SIMCHECKS)/yotei_top_place.v: | $(SIMCHECKS)
	NETLIST_ODB=$< NETLIST_OUT=$@ $(OPENROAD) checks/scan_shift_netlist.tcl > $(basename $@).log 2>&1

.PHONY: checks-scan-shift checks-reset-x checks-selftest-sim

checks-scan-shift: $(SCAN_TOP_NETLIST) $(SCAN_EQ_NETLIST) $(SCAN_MODELS) | $(SIMCHECKS)
	@SCAN_SEED=$(SCAN_SEED) python3 checks/scan_shift.py $(SCAN_TOP_NETLIST) $(SCAN_EQ_NETLIST) \
	  $(SIMCHECKS)/shift $(SCAN_MODELS) > $(SIMCHECKS)/scan_shift.log 2>&1; \
	  status=$$?; cat $(SIMCHECKS)/scan_shift.log; exit $$status

checks-reset-x: $(RESET_TOP_NETLIST) $(RESET_EQ_NETLIST) $(RESET_MODELS) | $(SIMCHECKS)
	@python3 checks/reset_xcheck.py $(RESET_TOP_NETLIST) $(RESET_EQ_NETLIST) \
	  $(SIMCHECKS)/reset $(RESET_MODELS) > $(SIMCHECKS)/reset_xcheck.log 2>&1; \
	  status=$$?; cat $(SIMCHECKS)/reset_xcheck.log; exit $$status

# Faulty inputs
# The scan faults go into the placed netlists and the reset faults into the
# synthesized ones, the earliest netlists that carry them.
$(SIMCHECKS)/cases/sim_scan_faults_top.v: $(SIM_CASES)/sim_scan_faults.py $(SIMCHECKS)/yotei_top_place.v \
  $(SIMCHECKS)/yotei_eq_place.v | $(SIMCHECKS)/cases
	python3 $^ $(SIMCHECKS)/cases
$(SIMCHECKS)/cases/sim_reset_faults_top.v: $(SIM_CASES)/sim_reset_faults.py build/yotei_top/1_synth.v \
  build/yotei_eq/1_synth.v | $(SIMCHECKS)/cases
	python3 $^ $(SIMCHECKS)/cases
$(SIMCHECKS)/cases/sim_%_eq.v: $(SIMCHECKS)/cases/sim_%_top.v ;

# Each check must fail on its faulty input with exactly the expected
# messages. The missing-input cases name a file that is never written, at
# the path their expected messages give, so that they hold for any output
# folder.
SIM_MISSING := build/simchecks/cases/missing.v
SIM_SELFTEST = checks/selftest.py $(1) $(SIM_CASES)/$(2).expected $(SIMCHECKS)/selftest/$(1).log --
SIM_SELFTEST_CASES := scan-faults reset-faults scan-missing reset-missing
.PHONY: $(SIM_SELFTEST_CASES:%=selftest-sim-%)
checks-selftest-sim: $(SIM_SELFTEST_CASES:%=selftest-sim-%)

selftest-sim-scan-faults: $(SIMCHECKS)/cases/sim_scan_faults_top.v $(SIMCHECKS)/cases/sim_scan_faults_eq.v \
  $(SCAN_MODELS) | $(SIMCHECKS)/selftest
	@$(call SIM_SELFTEST,sim_scan_faults,sim_scan_faults) python3 checks/scan_shift.py \
	  $(SIMCHECKS)/cases/sim_scan_faults_top.v $(SIMCHECKS)/cases/sim_scan_faults_eq.v \
	  $(SIMCHECKS)/selftest/shift $(SCAN_MODELS)
selftest-sim-reset-faults: $(SIMCHECKS)/cases/sim_reset_faults_top.v $(SIMCHECKS)/cases/sim_reset_faults_eq.v \
  $(RESET_MODELS) | $(SIMCHECKS)/selftest
	@$(call SIM_SELFTEST,sim_reset_faults,sim_reset_faults) python3 checks/reset_xcheck.py \
	  $(SIMCHECKS)/cases/sim_reset_faults_top.v $(SIMCHECKS)/cases/sim_reset_faults_eq.v \
	  $(SIMCHECKS)/selftest/reset $(RESET_MODELS)
selftest-sim-scan-missing: $(SCAN_MODELS) | $(SIMCHECKS)/selftest
	@$(call SIM_SELFTEST,sim_scan_missing,sim_missing_netlist) python3 checks/scan_shift.py \
	  $(SIM_MISSING) $(SIM_MISSING) $(SIMCHECKS)/selftest/shift $(SCAN_MODELS)
selftest-sim-reset-missing: $(RESET_MODELS) | $(SIMCHECKS)/selftest
	@$(call SIM_SELFTEST,sim_reset_missing,sim_missing_netlist) python3 checks/reset_xcheck.py \
	  $(SIM_MISSING) $(SIM_MISSING) $(SIMCHECKS)/selftest/reset $(RESET_MODELS)
