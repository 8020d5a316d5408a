# Flat timing of the top with its four partition copies in OpenSTA

FLAT := build/flatsta
FLAT_STA := sta -no_init -no_splash -threads 2 -exit

# Netlists and parasitics
# Until the back end writes the final views, the netlists are written from
# the placed databases and the wires carry no delay. Estimated parasitics
# of a level are made by naming $(FLAT)/LEVEL_estimated.spef as its SPEF.
FLAT_EQ_ODB ?= build/yotei_eq/4_place.odb
FLAT_TOP_ODB ?= build/yotei_top/4_place.odb
FLAT_EQ_NETLIST ?= $(FLAT)/yotei_eq.v
FLAT_TOP_NETLIST ?= $(FLAT)/yotei_top.v
FLAT_EQ_SPEF ?=
FLAT_TOP_SPEF ?=
FLAT_EQ_SPEF_slow ?= $(FLAT_EQ_SPEF)
FLAT_EQ_SPEF_fast ?= $(FLAT_EQ_SPEF)
FLAT_TOP_SPEF_slow ?= $(FLAT_TOP_SPEF)
FLAT_TOP_SPEF_fast ?= $(FLAT_TOP_SPEF)

# Clocks are propagated, as at sign-off. A netlist without a clock tree is
# better read with ideal clocks.
FLAT_CLOCKS ?= propagated

# Figures of the top's own timing with the partition abstract, one line
# "MODE CORNER ROW SLACK_NS" each
FLAT_ABSTRACT ?=

# Views of each corner, cells first
FLAT_LIBS_slow := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
FLAT_LIBS_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
  $(SRAM_LIB_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

FLAT_MODES := func shift
FLAT_SESSIONS_slow := $(FLAT_MODES:%=checks-flat-timing-%-slow)
FLAT_SESSIONS_fast := $(FLAT_MODES:%=checks-flat-timing-%-fast)

# Runs a check with its log in the build folder, shows the log and keeps
# the check's exit status
flat_run = $(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# One session: mode, corner, eq SPEF, top SPEF
flat_session = $(call flat_run,env MODE=$(1) CORNER=$(2) LIBS="$(FLAT_LIBS_$(2))" \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) EQ_NETLIST=$(FLAT_EQ_NETLIST) TOP_SPEF=$(4) EQ_SPEF=$(3) \
  CLOCKS=$(FLAT_CLOCKS) ABSTRACT=$(FLAT_ABSTRACT) REPORT=$(FLAT)/flat_$(1)_$(2).rpt \
  $(FLAT_STA) checks/flat_timing.tcl,$(FLAT)/flat_$(1)_$(2).log)

.PHONY: checks-flat-timing $(FLAT_SESSIONS_slow) $(FLAT_SESSIONS_fast)
checks-flat-timing: $(FLAT_SESSIONS_slow) $(FLAT_SESSIONS_fast)

$(FLAT) $(FLAT)/cases $(FLAT)/selftest:
	mkdir -p $@

# A netlist is written again whenever its database changes, whether by
# a new run or by naming another database
$(FLAT)/yotei_eq.hash: $(FLAT_EQ_ODB) FORCE | $(FLAT)
	@$(STAGE_HASH) $@ $< checks/flat_timing_netlist.tcl
$(FLAT)/yotei_top.hash: $(FLAT_TOP_ODB) FORCE | $(FLAT)
	@$(STAGE_HASH) $@ $< checks/flat_timing_netlist.tcl
$(FLAT)/yotei_eq.v $(FLAT)/yotei_eq_estimated.spef: FLAT_ODB = $(FLAT_EQ_ODB)
$(FLAT)/yotei_top.v $(FLAT)/yotei_top_estimated.spef: FLAT_ODB = $(FLAT_TOP_ODB)
$(FLAT)/%.v: $(FLAT)/%.hash
	$(call run_stage,env ODB=$(FLAT_ODB) LIBS="$(FLAT_LIBS_slow)" NETLIST_OUT=$@ \
	  $(OPENROAD) checks/flat_timing_netlist.tcl,$(FLAT)/$*_netlist.log)
$(FLAT)/%_estimated.spef: $(FLAT)/%.hash
	$(call run_stage,env ODB=$(FLAT_ODB) LIBS="$(FLAT_LIBS_slow)" SPEF_OUT=$@ \
	  $(OPENROAD) checks/flat_timing_netlist.tcl,$(FLAT)/$*_estimated.log)

$(FLAT_SESSIONS_slow): checks-flat-timing-%-slow: checks/flat_timing.tcl $(FLAT_TOP_NETLIST) $(FLAT_EQ_NETLIST) \
  $(FLAT_EQ_SPEF_slow) $(FLAT_TOP_SPEF_slow) | $(FLAT)
	@$(call flat_session,$*,slow,$(FLAT_EQ_SPEF_slow),$(FLAT_TOP_SPEF_slow))
$(FLAT_SESSIONS_fast): checks-flat-timing-%-fast: checks/flat_timing.tcl $(FLAT_TOP_NETLIST) $(FLAT_EQ_NETLIST) \
  $(FLAT_EQ_SPEF_fast) $(FLAT_TOP_SPEF_fast) | $(FLAT)
	@$(call flat_session,$*,fast,$(FLAT_EQ_SPEF_fast),$(FLAT_TOP_SPEF_fast))

# Faulty inputs
# Each must make the check fail with exactly the expected messages. The
# tightened clock runs with ideal clocks and no parasitics, so that its
# figures come from the fault and not from the state of the back end. The
# missing-input case names a file that is never written, at the path its
# expected messages give, so that it holds for any output folder.
FLAT_CASES := tests/cases/checks
FLAT_MISSING := build/flatsta/cases/missing.spef
FLAT_SELFTEST = checks/selftest.py $(1) $(FLAT_CASES)/$(2).expected $(FLAT)/selftest/$(1).log --
FLAT_SELFTEST_CASES := tight unlinked missing-spef unannotated unmatched unclocked
FLAT_CASE_ENV = MODE=func CORNER=slow LIBS="$(FLAT_LIBS_slow)" CLOCKS=ideal \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) EQ_NETLIST=$(FLAT_EQ_NETLIST)

.PHONY: checks-selftest-flat $(FLAT_SELFTEST_CASES:%=selftest-flat-%)
checks-selftest-flat: $(FLAT_SELFTEST_CASES:%=selftest-flat-%)

# A partition netlist whose first inverter names a cell that no library has
$(FLAT)/cases/yotei_eq_unlinked.v: $(FLAT_EQ_NETLIST) | $(FLAT)/cases
	sed '0,/^ sg13g2_inv_1 /s// sg13g2_inv_missing /' $< > $@
	grep -q sg13g2_inv_missing $@

# A partition SPEF without its first net, read with the netlists and the
# top's SPEF from the same databases
$(FLAT)/cases/yotei_eq_unannotated.spef: $(FLAT)/yotei_eq_estimated.spef | $(FLAT)/cases
	awk '/^\*D_NET/ && !dropped { skip = 1 } skip && /^\*END/ { skip = 0; dropped = 1; next } !skip' $< > $@
	test $$(grep -c '^\*D_NET' $@) -eq $$(($$(grep -c '^\*D_NET' $<) - 1))

selftest-flat-tight: $(FLAT_TOP_NETLIST) $(FLAT_EQ_NETLIST) | $(FLAT)/selftest
	@env $(FLAT_CASE_ENV) SDC=$(FLAT_CASES)/flat_tight.sdc \
	  $(call FLAT_SELFTEST,flat_tight,flat_tight) $(FLAT_STA) checks/flat_timing.tcl
selftest-flat-unlinked: $(FLAT_TOP_NETLIST) $(FLAT)/cases/yotei_eq_unlinked.v | $(FLAT)/selftest
	@env $(FLAT_CASE_ENV) EQ_NETLIST=$(FLAT)/cases/yotei_eq_unlinked.v \
	  $(call FLAT_SELFTEST,flat_unlinked,flat_unlinked) $(FLAT_STA) checks/flat_timing.tcl
selftest-flat-missing-spef: $(FLAT_TOP_NETLIST) $(FLAT_EQ_NETLIST) $(FLAT)/yotei_top_estimated.spef | $(FLAT)/selftest
	@env $(FLAT_CASE_ENV) TOP_SPEF=$(FLAT)/yotei_top_estimated.spef EQ_SPEF=$(FLAT_MISSING) \
	  $(call FLAT_SELFTEST,flat_missing_spef,flat_missing_spef) $(FLAT_STA) checks/flat_timing.tcl
selftest-flat-unannotated: $(FLAT)/yotei_top.v $(FLAT)/yotei_eq.v $(FLAT)/yotei_top_estimated.spef \
  $(FLAT)/cases/yotei_eq_unannotated.spef | $(FLAT)/selftest
	@env $(FLAT_CASE_ENV) TOP_NETLIST=$(FLAT)/yotei_top.v EQ_NETLIST=$(FLAT)/yotei_eq.v \
	  TOP_SPEF=$(FLAT)/yotei_top_estimated.spef EQ_SPEF=$(FLAT)/cases/yotei_eq_unannotated.spef \
	  $(call FLAT_SELFTEST,flat_unannotated,flat_unannotated) $(FLAT_STA) checks/flat_timing.tcl
selftest-flat-unmatched: $(FLAT_TOP_NETLIST) $(FLAT_EQ_NETLIST) | $(FLAT)/selftest
	@env $(FLAT_CASE_ENV) SDC=$(FLAT_CASES)/flat_unmatched.sdc \
	  $(call FLAT_SELFTEST,flat_unmatched,flat_unmatched) $(FLAT_STA) checks/flat_timing.tcl
selftest-flat-unclocked: $(FLAT_TOP_NETLIST) $(FLAT_EQ_NETLIST) | $(FLAT)/selftest
	@env $(FLAT_CASE_ENV) SDC=$(FLAT_CASES)/flat_unclocked.sdc \
	  $(call FLAT_SELFTEST,flat_unclocked,flat_unclocked) $(FLAT_STA) checks/flat_timing.tcl

# Shift boundary proof
# The shift SDC's multicycle paths between the top and the partitions rest
# on this check. It reads the same netlists with the slow views, since only
# the structure and the case analysis matter to it.
SHIFT := build/shiftproof
SHIFT_TOP_NETLIST ?= $(FLAT_TOP_NETLIST)
SHIFT_EQ_NETLIST ?= $(FLAT_EQ_NETLIST)
SHIFT_CHECK := checks/shift_boundary.tcl checks/shift_boundary_cells.tcl
SHIFT_ENV = LIBS="$(FLAT_LIBS_slow)" TOP_NETLIST=$(1) EQ_NETLIST=$(2)

$(SHIFT) $(SHIFT)/cases $(SHIFT)/selftest:
	mkdir -p $@

.PHONY: checks-shift-boundary
checks-shift-boundary: $(SHIFT_CHECK) $(SHIFT_TOP_NETLIST) $(SHIFT_EQ_NETLIST) | $(SHIFT)
	@$(call flat_run,env $(call SHIFT_ENV,$(SHIFT_TOP_NETLIST),$(SHIFT_EQ_NETLIST)) REPORT=$(SHIFT)/shift_boundary.rpt \
	  $(FLAT_STA) checks/shift_boundary.tcl,$(SHIFT)/shift_boundary.log)

# Faulty inputs
SHIFT_SELFTEST = checks/selftest.py $(1) $(FLAT_CASES)/$(1).expected $(SHIFT)/selftest/$(1).log --
SHIFT_SELFTEST_CASES := faults held

.PHONY: checks-selftest-shift $(SHIFT_SELFTEST_CASES:%=selftest-shift-%)
checks-selftest-shift: $(SHIFT_SELFTEST_CASES:%=selftest-shift-%)

$(SHIFT)/cases/yotei_eq_faults.v $(SHIFT)/cases/yotei_top_faults.v &: $(FLAT_CASES)/shift_faults.py \
  $(SHIFT_EQ_NETLIST) $(SHIFT_TOP_NETLIST) | $(SHIFT)/cases
	$< $(SHIFT_EQ_NETLIST) $(SHIFT_TOP_NETLIST) $(SHIFT)/cases/yotei_eq_faults.v $(SHIFT)/cases/yotei_top_faults.v

selftest-shift-faults: $(SHIFT_CHECK) $(SHIFT)/cases/yotei_eq_faults.v $(SHIFT)/cases/yotei_top_faults.v | $(SHIFT)/selftest
	@env $(call SHIFT_ENV,$(SHIFT)/cases/yotei_top_faults.v,$(SHIFT)/cases/yotei_eq_faults.v) \
	  $(call SHIFT_SELFTEST,shift_faults) $(FLAT_STA) checks/shift_boundary.tcl
selftest-shift-held: $(SHIFT_CHECK) $(SHIFT_TOP_NETLIST) $(SHIFT_EQ_NETLIST) | $(SHIFT)/selftest
	@env $(call SHIFT_ENV,$(SHIFT_TOP_NETLIST),$(SHIFT_EQ_NETLIST)) SDC=$(FLAT_CASES)/shift_held.sdc \
	  $(call SHIFT_SELFTEST,shift_held) $(FLAT_STA) checks/shift_boundary.tcl
