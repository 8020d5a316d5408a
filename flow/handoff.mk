# Hand-off views of each level, from its signed-off run

HANDOFF_RUN ?= unrecorded

# Release
HANDOFF_RELEASE ?= 2.1
HANDOFF ?= build/handoff
HANDOFF_WORK ?= $(HANDOFF)_work

# The run's folders. The partition's abstract and timing views are those
# the top was built with.
HANDOFF_EQ_BUILD ?= $(EQ)
HANDOFF_TOP_BUILD ?= $(TOP_BUILD)
HANDOFF_EQ_VIEWS ?= $(TOP_EQ)

HANDOFF_THREADS ?= 3
HANDOFF_MODES := func shift capture mbist
HANDOFF_CORNERS := slow typ fast

# Views of each corner
HANDOFF_CELL_CORNER_slow := slow_1p08V_125C
HANDOFF_CELL_CORNER_typ := typ_1p20V_25C
HANDOFF_CELL_CORNER_fast := fast_1p32V_m40C
HANDOFF_SRAM_CORNER_slow := slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ := typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast := fast_1p32V_m55C
handoff_cell_lib = $(KIT_DIR)/lib/sg13g2_stdcell_$(HANDOFF_CELL_CORNER_$(1)).lib
handoff_sram_lib = $(SRAM_LIB_DIR)/$(1)_$(HANDOFF_SRAM_CORNER_$(2)).lib
handoff_libs_yotei_eq = $(call handoff_cell_lib,$(1)) $(call handoff_sram_lib,$(EQ_MACRO),$(1))
handoff_libs_yotei_top = $(call handoff_cell_lib,$(1)) $(call handoff_sram_lib,$(TOP_MACRO),$(1)) $(2)/yotei_eq_$(1).lib

# The typical corner takes the nominal extraction
handoff_spef = $(1)/6_final$(if $(filter typ,$(2)),,_$(2)).spef
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

HANDOFF_EQ := $(HANDOFF)/yotei_eq
HANDOFF_TOP := $(HANDOFF)/yotei_top
HANDOFF_SDC_NAMES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v _supply.v _scan.json \
  $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_SDC_NAMES:%=_%.sdc))

.PHONY: handoff handoff-eq handoff-top
handoff: handoff-eq handoff-top
handoff-eq: $(HANDOFF_EQ)/MANIFEST.json
handoff-top: $(HANDOFF_TOP)/MANIFEST.json

$(HANDOFF_EQ) $(HANDOFF_TOP) $(HANDOFF_WORK)/yotei_eq $(HANDOFF_WORK)/yotei_top:
	mkdir -p $@

# Sources
# The run's files are read as they stand. The hand-off starts no stage of
# the flow, and a missing file stops it. Views are redone when the content
# of a source changes.
HANDOFF_EQ_SOURCES := $(addprefix $(HANDOFF_EQ_BUILD)/,6_final.odb 6_final.gds 6_final.spef 6_final_slow.spef \
  6_final_fast.spef) $(addprefix $(HANDOFF_EQ_VIEWS)/,yotei_eq.lef $(HANDOFF_CORNERS:%=yotei_eq_%.lib))
HANDOFF_TOP_SOURCES := $(addprefix $(HANDOFF_TOP_BUILD)/,6_final.odb 6_final.gds 6_final.spef 6_final_slow.spef \
  6_final_fast.spef) $(addprefix $(HANDOFF_EQ_VIEWS)/,$(HANDOFF_CORNERS:%=yotei_eq_%.lib))

$(HANDOFF_WORK)/yotei_eq/sources.hash: FORCE | $(HANDOFF_WORK)/yotei_eq
	@$(STAGE_HASH) $@ $(HANDOFF_EQ_SOURCES)
$(HANDOFF_WORK)/yotei_top/sources.hash: FORCE | $(HANDOFF_WORK)/yotei_top
	@$(STAGE_HASH) $@ $(HANDOFF_TOP_SOURCES)

# Partition
$(HANDOFF_EQ)/yotei_eq.gds: $(HANDOFF_WORK)/yotei_eq/sources.hash | $(HANDOFF_EQ)
	cp $(HANDOFF_EQ_BUILD)/6_final.gds $@
$(HANDOFF_EQ)/yotei_eq.lef: $(HANDOFF_WORK)/yotei_eq/sources.hash | $(HANDOFF_EQ)
	cp $(HANDOFF_EQ_VIEWS)/yotei_eq.lef $@
$(HANDOFF_EQ)/yotei_eq_%.lib: $(HANDOFF_WORK)/yotei_eq/sources.hash | $(HANDOFF_EQ)
	cp $(HANDOFF_EQ_VIEWS)/yotei_eq_$*.lib $@
$(HANDOFF_EQ)/yotei_eq_%.spef: $(HANDOFF_WORK)/yotei_eq/sources.hash | $(HANDOFF_EQ)
	cp $(call handoff_spef,$(HANDOFF_EQ_BUILD),$*) $@

$(HANDOFF_EQ)/yotei_eq.v $(HANDOFF_EQ)/yotei_eq_supply.v &: $(HANDOFF_WORK)/yotei_eq/sources.hash \
  flow/scripts/handoff_views.tcl | $(HANDOFF_EQ)
	$(call run_stage,env HANDOFF_ODB=$(HANDOFF_EQ_BUILD)/6_final.odb HANDOFF_OUT=$(HANDOFF_EQ) \
	  $(OPENROAD) flow/scripts/handoff_views.tcl,$(HANDOFF_WORK)/yotei_eq/views.log)

$(HANDOFF_EQ)/yotei_eq_scan.json: $(HANDOFF_EQ)/yotei_eq.v flow/scripts/handoff_scan.py checks/netlist_common.py
	$(call run_stage,python3 flow/scripts/handoff_scan.py $@ $<,$(HANDOFF_WORK)/yotei_eq/scan.log)

# One session a mode and corner, so that each SDC's budgets carry that
# corner's clock arrival
$(HANDOFF_EQ)/yotei_eq_%.sdc: $(HANDOFF_WORK)/yotei_eq/sources.hash flow/scripts/handoff_sdc.tcl \
  flow/scripts/load.tcl $(EQ_SDC) /opt/signoff/sdc.tcl | $(HANDOFF_EQ)
	$(call run_stage,env HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_LIBS="$(call handoff_libs_yotei_eq,$(call handoff_corner,$*))" \
	  HANDOFF_ODB=$(HANDOFF_EQ_BUILD)/6_final.odb \
	  HANDOFF_SPEF=$(call handoff_spef,$(HANDOFF_EQ_BUILD),$(call handoff_corner,$*)) \
	  HANDOFF_SDC=constraints/yotei_eq_$(call handoff_mode,$*).sdc HANDOFF_RAW=$(HANDOFF_WORK)/yotei_eq/$*.sdc \
	  HANDOFF_OUT=$@ THREADS=$(HANDOFF_THREADS) $(OPENROAD) flow/scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/yotei_eq/sdc_$*.log)

$(HANDOFF_EQ)/MANIFEST.json: $(call handoff_files,yotei_eq) flow/scripts/handoff_manifest.py FORCE
	python3 flow/scripts/handoff_manifest.py $@ "$(HANDOFF_RUN) (release $(HANDOFF_RELEASE))" \
	  --sources $(HANDOFF_EQ_SOURCES) --files $(call handoff_files,yotei_eq)

# Top
$(HANDOFF_TOP)/yotei_top.gds: $(HANDOFF_WORK)/yotei_top/sources.hash | $(HANDOFF_TOP)
	cp $(HANDOFF_TOP_BUILD)/6_final.gds $@
$(HANDOFF_TOP)/yotei_top_%.spef: $(HANDOFF_WORK)/yotei_top/sources.hash | $(HANDOFF_TOP)
	cp $(call handoff_spef,$(HANDOFF_TOP_BUILD),$*) $@

$(HANDOFF_TOP)/yotei_top.v $(HANDOFF_TOP)/yotei_top_supply.v $(HANDOFF_TOP)/yotei_top.lef &: \
  $(HANDOFF_WORK)/yotei_top/sources.hash flow/scripts/handoff_views.tcl | $(HANDOFF_TOP)
	$(call run_stage,env HANDOFF_ODB=$(HANDOFF_TOP_BUILD)/6_final.odb HANDOFF_OUT=$(HANDOFF_TOP) \
	  HANDOFF_LEF=$(HANDOFF_TOP)/yotei_top.lef $(OPENROAD) flow/scripts/handoff_views.tcl,$(HANDOFF_WORK)/yotei_top/views.log)

$(HANDOFF_TOP)/yotei_top_scan.json: $(HANDOFF_TOP)/yotei_top.v $(HANDOFF_EQ)/yotei_eq.v flow/scripts/handoff_scan.py \
  checks/netlist_common.py
	$(call run_stage,python3 flow/scripts/handoff_scan.py $@ $(HANDOFF_EQ)/yotei_eq.v $<,$(HANDOFF_WORK)/yotei_top/scan.log)

$(HANDOFF_TOP)/yotei_top_%.lib: $(HANDOFF_WORK)/yotei_top/sources.hash flow/scripts/handoff_liberty.tcl | $(HANDOFF_TOP)
	$(call run_stage,env HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs_yotei_top,$*,$(HANDOFF_EQ_VIEWS))" \
	  HANDOFF_ODB=$(HANDOFF_TOP_BUILD)/6_final.odb HANDOFF_SPEF=$(call handoff_spef,$(HANDOFF_TOP_BUILD),$*) \
	  HANDOFF_OUT=$@ THREADS=$(HANDOFF_THREADS) $(OPENROAD) flow/scripts/handoff_liberty.tcl,$(HANDOFF_WORK)/yotei_top/lib_$*.log)

$(HANDOFF_TOP)/yotei_top_%.sdc: $(HANDOFF_WORK)/yotei_top/sources.hash flow/scripts/handoff_sdc.tcl \
  flow/scripts/load.tcl $(TOP_SDC) /opt/signoff/sdc.tcl | $(HANDOFF_TOP)
	$(call run_stage,env HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_LIBS="$(call handoff_libs_yotei_top,$(call handoff_corner,$*),$(HANDOFF_EQ_VIEWS))" \
	  HANDOFF_ODB=$(HANDOFF_TOP_BUILD)/6_final.odb \
	  HANDOFF_SPEF=$(call handoff_spef,$(HANDOFF_TOP_BUILD),$(call handoff_corner,$*)) \
	  HANDOFF_SDC=constraints/yotei_top_$(call handoff_mode,$*).sdc HANDOFF_RAW=$(HANDOFF_WORK)/yotei_top/$*.sdc \
	  HANDOFF_OUT=$@ THREADS=$(HANDOFF_THREADS) $(OPENROAD) flow/scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/yotei_top/sdc_$*.log)

$(HANDOFF_TOP)/MANIFEST.json: $(call handoff_files,yotei_top) flow/scripts/handoff_manifest.py FORCE
	python3 flow/scripts/handoff_manifest.py $@ "$(HANDOFF_RUN) (release $(HANDOFF_RELEASE))" \
	  --sources $(HANDOFF_TOP_SOURCES) --files $(call handoff_files,yotei_top)

# Equivalence of the hand-off SDC
# Each hand-off SDC and the project's SDC of its mode are read in sessions
# of their own, on the hand-off netlist and SPEF of the level at the slow
# and the fast corner, and their worst slack and every port's slack must
# agree.
HANDOFF_CHECK := $(HANDOFF_WORK)/check
HANDOFF_CHECK_NAMES := $(foreach level,yotei_eq yotei_top,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast, \
  $(level)_$(mode)_$(corner))))
HANDOFF_LEFS_yotei_eq := $(TECH_LEF) $(CELL_LEF) $(KIT_DIR)/lef/$(EQ_MACRO).lef
HANDOFF_LEFS_yotei_top := $(TECH_LEF) $(CELL_LEF) $(KIT_DIR)/lef/$(TOP_MACRO).lef $(HANDOFF_EQ)/yotei_eq.lef

# One session: level, mode and corner, kind of SDC, SDC, result
handoff_sdc_read = env LEVEL=$(1) MODE=$(call handoff_mode,$(2)) CORNER=$(call handoff_corner,$(2)) KIND=$(3) SDC=$(4) \
  NETLIST=$(HANDOFF)/$(1)/$(1).v LEFS="$(HANDOFF_LEFS_$(1))" \
  LIBS="$(call handoff_libs_$(1),$(call handoff_corner,$(2)),$(HANDOFF_EQ))" \
  SPEF=$(HANDOFF)/$(1)/$(1)_$(call handoff_corner,$(2)).spef RESULT=$(5) THREADS=$(HANDOFF_THREADS) \
  $(OPENROAD) checks/handoff_sdc.tcl
handoff_session = $(call handoff_sdc_read,$(1),$(2),$(3),$(4),$@) > $(basename $@).log 2>&1 \
  || { grep -v '^\[' $(basename $@).log; exit 1; }

$(HANDOFF_CHECK) $(HANDOFF_WORK)/selftest:
	mkdir -p $@

$(HANDOFF_CHECK)/yotei_eq_%.handoff.tsv: $(HANDOFF_EQ)/yotei_eq_%.sdc $(HANDOFF_EQ)/yotei_eq.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF_EQ)/yotei_eq_%.spef) checks/handoff_sdc.tcl | $(HANDOFF_CHECK)
	@$(call handoff_session,yotei_eq,$*,handoff,$<)
$(HANDOFF_CHECK)/yotei_eq_%.project.tsv: $(EQ_SDC) /opt/signoff/sdc.tcl $(HANDOFF_EQ)/yotei_eq.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF_EQ)/yotei_eq_%.spef) checks/handoff_sdc.tcl | $(HANDOFF_CHECK)
	@$(call handoff_session,yotei_eq,$*,project,constraints/yotei_eq_$(call handoff_mode,$*).sdc)
$(HANDOFF_CHECK)/yotei_top_%.handoff.tsv: $(HANDOFF_TOP)/yotei_top_%.sdc $(HANDOFF_TOP)/yotei_top.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/yotei_top_%.spef) $(HANDOFF_EQ)/yotei_eq.lef \
  $(HANDOFF_CORNERS:%=$(HANDOFF_EQ)/yotei_eq_%.lib) checks/handoff_sdc.tcl | $(HANDOFF_CHECK)
	@$(call handoff_session,yotei_top,$*,handoff,$<)
$(HANDOFF_CHECK)/yotei_top_%.project.tsv: $(TOP_SDC) /opt/signoff/sdc.tcl $(HANDOFF_TOP)/yotei_top.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF_TOP)/yotei_top_%.spef) $(HANDOFF_EQ)/yotei_eq.lef \
  $(HANDOFF_CORNERS:%=$(HANDOFF_EQ)/yotei_eq_%.lib) checks/handoff_sdc.tcl | $(HANDOFF_CHECK)
	@$(call handoff_session,yotei_top,$*,project,constraints/yotei_top_$(call handoff_mode,$*).sdc)

.PHONY: handoff-sdc-check
handoff-sdc-check: $(HANDOFF_CHECK_NAMES:%=$(HANDOFF_CHECK)/%.handoff.tsv) \
  $(HANDOFF_CHECK_NAMES:%=$(HANDOFF_CHECK)/%.project.tsv) checks/handoff_sdc_compare.py
	@python3 checks/handoff_sdc_compare.py $(HANDOFF_CHECK) $(HANDOFF_CHECK_NAMES) > $(HANDOFF_CHECK)/compare.log 2>&1; \
	  status=$$?; cat $(HANDOFF_CHECK)/compare.log; exit $$status

# Faulty inputs
# The partition's functional SDC at the slow corner with one input budget
# lowered, which moves that port's slack but not the worst, the same SDC as
# write_sdc gives it with its reference pins, a comparison without results,
# and a partition netlist with one chain cut.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_SELFTEST = checks/selftest.py $(1) $(HANDOFF_CASES)/$(1).expected $(HANDOFF_WORK)/selftest/$(1).log --
HANDOFF_SELFTEST_CASES := changed-budget reference-pins missing-result scan-broken

.PHONY: selftest-handoff $(HANDOFF_SELFTEST_CASES:%=selftest-handoff-%)
selftest-handoff: $(HANDOFF_SELFTEST_CASES:%=selftest-handoff-%)

$(HANDOFF_WORK)/selftest/yotei_eq_func_slow.sdc: $(HANDOFF_CASES)/changed_budget.py $(HANDOFF_EQ)/yotei_eq_func_slow.sdc \
  | $(HANDOFF_WORK)/selftest
	python3 $^ $@ 'in_data[0]' -0.5
$(HANDOFF_WORK)/selftest/yotei_eq_func_slow.handoff.tsv: $(HANDOFF_WORK)/selftest/yotei_eq_func_slow.sdc \
  $(HANDOFF_EQ)/yotei_eq.v $(HANDOFF_EQ)/yotei_eq_slow.spef checks/handoff_sdc.tcl
	@$(call handoff_session,yotei_eq,func_slow,handoff,$<)
$(HANDOFF_WORK)/selftest/yotei_eq_func_slow.project.tsv: $(HANDOFF_CHECK)/yotei_eq_func_slow.project.tsv \
  | $(HANDOFF_WORK)/selftest
	cp $< $@
$(HANDOFF_WORK)/selftest/yotei_eq_broken.v: $(HANDOFF_CASES)/scan_broken.py $(HANDOFF_EQ)/yotei_eq.v | $(HANDOFF_WORK)/selftest
	python3 $^ $@

selftest-handoff-changed-budget: $(HANDOFF_WORK)/selftest/yotei_eq_func_slow.handoff.tsv \
  $(HANDOFF_WORK)/selftest/yotei_eq_func_slow.project.tsv
	@$(call HANDOFF_SELFTEST,changed_budget) python3 checks/handoff_sdc_compare.py $(HANDOFF_WORK)/selftest \
	  yotei_eq_func_slow
HANDOFF_REFERENCE_SDC := $(HANDOFF_WORK)/yotei_eq/func_slow.sdc
selftest-handoff-reference-pins: $(HANDOFF_EQ)/yotei_eq_func_slow.sdc $(HANDOFF_EQ)/yotei_eq.v \
  $(HANDOFF_EQ)/yotei_eq_slow.spef checks/handoff_sdc.tcl | $(HANDOFF_WORK)/selftest
	@$(call HANDOFF_SELFTEST,reference_pins) \
	  $(call handoff_sdc_read,yotei_eq,func_slow,handoff,$(HANDOFF_REFERENCE_SDC),$(HANDOFF_WORK)/selftest/reference_pins.tsv)
selftest-handoff-missing-result: | $(HANDOFF_WORK)/selftest
	@$(call HANDOFF_SELFTEST,missing_result) python3 checks/handoff_sdc_compare.py $(HANDOFF_WORK)/selftest/missing \
	  yotei_eq_func_slow
selftest-handoff-scan-broken: $(HANDOFF_WORK)/selftest/yotei_eq_broken.v flow/scripts/handoff_scan.py
	@$(call HANDOFF_SELFTEST,scan_broken) python3 flow/scripts/handoff_scan.py $(HANDOFF_WORK)/selftest/broken_scan.json \
	  $(HANDOFF_WORK)/selftest/yotei_eq_broken.v
