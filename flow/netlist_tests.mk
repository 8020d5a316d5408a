# Gate-level tests on the final netlists of both levels

NETLIST_TESTS := build/netlist_tests
NETLIST_CASES := tests/cases/netlist

# Netlists under test, and the synthesized ones that give the capture's
# next state. They are not prerequisites, so that a test never starts a
# rebuild of the back end. A missing netlist fails the test.
NETLIST_TOP ?= build/yotei_top/6_final.v
NETLIST_EQ ?= build/yotei_eq/6_final.v
NETLIST_TOP_SYNTH ?= build/yotei_top/1_synth.v
NETLIST_EQ_SYNTH ?= build/yotei_eq/1_synth.v

# Simulations run side by side, at most this many at a time
NETLIST_JOBS ?= 2
CAPTURE_GROUPS ?= top u_eq0 u_eq1 u_eq2 u_eq3
CAPTURE_SEED ?= 1
NETLIST_ENV = NETLIST_JOBS=$(NETLIST_JOBS) CAPTURE_GROUPS="$(CAPTURE_GROUPS)" CAPTURE_SEED=$(CAPTURE_SEED)

# Models
# Cells built from Liberty update their flops with nonblocking assignments,
# as the SRAM models update their read register. The kit's own cell models
# update Q in the same time step as the clock, so a flop late in a
# zero-delay clock tree can take its neighbour's new value. With them the
# MBIST test got every register read back two clk cycles early.
NETLIST_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
NETLIST_MODELS := $(NETLIST_TESTS)/liberty_cells.v checks/scan_shift_clock_gates.v \
  $(NETLIST_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v $(NETLIST_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(NETLIST_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

$(NETLIST_TESTS) $(NETLIST_TESTS)/cases $(NETLIST_TESTS)/selftest:
	mkdir -p $@

$(NETLIST_TESTS)/liberty_cells.v: $(CELL_LIB_SLOW) | $(NETLIST_TESTS)
	$(YOSYS) -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Tests
# Logs stay beside each test's work folder, and the status is the script's
run_netlist_test = @$(NETLIST_ENV) python3 $(1) > $(NETLIST_TESTS)/$(2).log 2>&1; \
  status=$$?; cat $(NETLIST_TESTS)/$(2).log; exit $$status

.PHONY: netlist-tests netlist-mbist netlist-capture netlist-shift netlist-reset
netlist-tests: netlist-mbist netlist-capture netlist-shift netlist-reset

netlist-mbist: $(NETLIST_MODELS) | $(NETLIST_TESTS)
	$(call run_netlist_test,checks/netlist_mbist.py $(NETLIST_TOP) $(NETLIST_EQ) $(NETLIST_TESTS)/mbist \
	  $(NETLIST_MODELS),mbist)

netlist-capture: $(NETLIST_MODELS) | $(NETLIST_TESTS)
	$(call run_netlist_test,checks/netlist_capture.py $(NETLIST_TOP) $(NETLIST_EQ) $(NETLIST_TOP_SYNTH) \
	  $(NETLIST_EQ_SYNTH) $(CELL_LIB_SLOW) $(NETLIST_TESTS)/capture $(NETLIST_MODELS),capture)

# The shift and reset checks, on the same netlists and in this folder
netlist-shift:
	$(MAKE) checks-scan-shift SIMCHECKS=$(NETLIST_TESTS)/simchecks SCAN_TOP_NETLIST=$(NETLIST_TOP) \
	  SCAN_EQ_NETLIST=$(NETLIST_EQ)
netlist-reset:
	$(MAKE) checks-reset-x SIMCHECKS=$(NETLIST_TESTS)/simchecks RESET_TOP_NETLIST=$(NETLIST_TOP) \
	  RESET_EQ_NETLIST=$(NETLIST_EQ)

# Faulty inputs
# They are made afresh on every run, from whichever netlists are under test
$(NETLIST_TESTS)/cases/capture_faults_top.v: $(NETLIST_CASES)/capture_faults.py FORCE | $(NETLIST_TESTS)/cases
	python3 $< $(NETLIST_TOP) $(NETLIST_EQ) $(NETLIST_TESTS)/cases
$(NETLIST_TESTS)/cases/capture_faults_eq.v: $(NETLIST_TESTS)/cases/capture_faults_top.v ;

# Each test must fail on its faulty input with exactly the expected
# messages. The missing-input cases name a file that is never written, at
# the path their expected messages give, so that they hold for any output
# folder.
NETLIST_MISSING := build/netlist_tests/cases/missing.v
NETLIST_SELFTEST = checks/selftest.py $(1) $(NETLIST_CASES)/$(2).expected $(NETLIST_TESTS)/selftest/$(1).log --
NETLIST_SELFTEST_CASES := mbist-stuck-bits capture-faults mbist-missing capture-missing
.PHONY: netlist-selftest $(NETLIST_SELFTEST_CASES:%=netlist-selftest-%)
netlist-selftest: $(NETLIST_SELFTEST_CASES:%=netlist-selftest-%)

netlist-selftest-mbist-stuck-bits: $(NETLIST_MODELS) | $(NETLIST_TESTS)/selftest
	@$(NETLIST_ENV) $(call NETLIST_SELFTEST,netlist_mbist_stuck_bits,mbist_stuck_bits) python3 checks/netlist_mbist.py \
	  $(NETLIST_TOP) $(NETLIST_EQ) $(NETLIST_TESTS)/selftest/mbist --fault $(NETLIST_CASES)/mbist_stuck_bits.sv \
	  $(NETLIST_MODELS)
netlist-selftest-capture-faults: $(NETLIST_TESTS)/cases/capture_faults_top.v $(NETLIST_TESTS)/cases/capture_faults_eq.v \
  $(NETLIST_MODELS) | $(NETLIST_TESTS)/selftest
	@$(NETLIST_ENV) CAPTURE_GROUPS=u_eq0 $(call NETLIST_SELFTEST,netlist_capture_faults,capture_faults) \
	  python3 checks/netlist_capture.py $(NETLIST_TESTS)/cases/capture_faults_top.v \
	  $(NETLIST_TESTS)/cases/capture_faults_eq.v $(NETLIST_TOP_SYNTH) $(NETLIST_EQ_SYNTH) $(CELL_LIB_SLOW) \
	  $(NETLIST_TESTS)/selftest/capture $(NETLIST_MODELS)
netlist-selftest-mbist-missing: $(NETLIST_MODELS) | $(NETLIST_TESTS)/selftest
	@$(call NETLIST_SELFTEST,netlist_mbist_missing,missing_netlist) python3 checks/netlist_mbist.py \
	  $(NETLIST_MISSING) $(NETLIST_MISSING) $(NETLIST_TESTS)/selftest/mbist $(NETLIST_MODELS)
netlist-selftest-capture-missing: $(NETLIST_MODELS) | $(NETLIST_TESTS)/selftest
	@$(call NETLIST_SELFTEST,netlist_capture_missing,missing_netlist) python3 checks/netlist_capture.py \
	  $(NETLIST_MISSING) $(NETLIST_MISSING) $(NETLIST_TOP_SYNTH) $(NETLIST_EQ_SYNTH) \
	  $(CELL_LIB_SLOW) $(NETLIST_TESTS)/selftest/capture $(NETLIST_MODELS)
