# Yotei-RDC implementation flow

.DEFAULT_GOAL := eq-place

include flow/kit.mk
include flow/eq.mk
-include flow/top.mk
-include flow/alarm.mk
-include flow/checks.mk
-include flow/simchecks.mk
-include flow/flatsta.mk
-include flow/handoff.mk
-include flow/netlist_tests.mk
-include flow/worst_paths.mk
include flow/sizing.mk

# Continuous integration
# Each signoff run empties its output folder, so every run has its own.
SIGNOFF := signoff run
CI := build/ci
CI_RUNS := top-bench eq-bench top-coverage top-mutants eq-mutants eq-early top-early
CI_1.1_RUNS := top-1.1-bench top-1.1-coverage top-1.1-mutants

# Release 1.0's bench runs on 1.0's RTL, and release 1.1's on the patched copy
.PHONY: ci ci-1.1 $(CI_RUNS:%=ci-%) $(CI_1.1_RUNS:%=ci-%)
ci: $(CI_RUNS:%=ci-%) ci-1.1 ci-eq checks-ci
ci-1.1: $(CI_1.1_RUNS:%=ci-%)
ci-top-bench:
	$(SIGNOFF) signoff/yotei_top.toml --only lock,design,bench --out $(CI)/top_bench
ci-eq-bench:
	$(SIGNOFF) signoff/yotei_eq.toml --only lock,design,bench --out $(CI)/eq_bench
ci-top-mutants:
	$(SIGNOFF) signoff/yotei_top.toml --only mutants --out $(CI)/top_mutants
ci-eq-mutants:
	$(SIGNOFF) signoff/yotei_eq.toml --only mutants --out $(CI)/eq_mutants
ci-top-coverage:
	$(SIGNOFF) signoff/yotei_top.toml --only coverage --out $(CI)/top_coverage
ci-eq-early: $(EQ)/4_place.odb
	$(SIGNOFF) signoff/yotei_eq.toml --early $< --out $(CI)/eq_early
ci-top-early: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) signoff/yotei_top.toml --early $< --out $(CI)/top_early

# Release 1.1's bench, coverage and mutants run on the patched copy of the
# RTL, bench and model, which needs no layout
ci-top-1.1-bench: $(ALARM)/design.json
	$(SIGNOFF) signoff/yotei_top_1_1.toml --only lock,design,bench --out $(CI)/top_1_1_bench
ci-top-1.1-mutants: $(ALARM)/design.json
	$(SIGNOFF) signoff/yotei_top_1_1.toml --only mutants --out $(CI)/top_1_1_mutants
ci-top-1.1-coverage: $(ALARM)/design.json
	$(SIGNOFF) signoff/yotei_top_1_1.toml --only coverage --out $(CI)/top_1_1_coverage

# Layout pictures committed with the run records
# Cells vanish when a picture is drawn small, so it is drawn at 2400 pixels
# and scaled down.
PICTURE_WIDTH := 1000
RUN_PICTURES := runs/img/eq_place.png runs/img/top_place.png runs/img/eq_final.png runs/img/top_route.png \
  runs/img/top_final.png
runs/img/eq_place.png: $(EQ)/4_place.odb
runs/img/top_place.png: $(TOP_BUILD)/4_place.odb
runs/img/eq_final.png: $(EQ)/6_final.odb
runs/img/top_route.png: $(TOP_BUILD)/5_2_route.odb
runs/img/top_final.png: $(TOP_BUILD)/6_final.odb

.PHONY: pictures
pictures: $(RUN_PICTURES)
$(RUN_PICTURES):
	mkdir -p build/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$< PICTURE_PNG=build/pictures/$(notdir $@) PICTURE_WIDTH=2400 \
	  $(OPENROAD) flow/scripts/picture.tcl > build/pictures/$(notdir $@).log 2>&1
	convert build/pictures/$(notdir $@) -resize $(PICTURE_WIDTH)x -colors 64 PNG8:$@

# Release 1.1's top from its GDS, whole and close up, with the cells that
# the ECO added in red
PYTHON_EXE ?= python3
ALARM_PICTURES := runs/img/top_1_1_final.png runs/img/top_1_1_eco_cells.png
.PHONY: pictures-1.1
pictures-1.1: $(ALARM_PICTURES)
$(ALARM_PICTURES) &: $(ALARM)/6_final.gds $(ALARM)/6_final.odb $(ALARM)/start_cells.txt flow/alarm/picture.tcl \
  flow/alarm/picture.py
	mkdir -p build/pictures
	PICTURE_ODB=$(ALARM)/6_final.odb PICTURE_START_CELLS=$(ALARM)/start_cells.txt \
	  PICTURE_BOXES=build/pictures/top_1_1_boxes.txt $(OPENROAD) flow/alarm/picture.tcl > build/pictures/top_1_1_boxes.log 2>&1
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/alarm/picture.py $(ALARM)/6_final.gds build/pictures/top_1_1_boxes.txt \
	  build/pictures/top_1_1_final.png build/pictures/top_1_1_eco_cells.png 2400 > build/pictures/top_1_1.log 2>&1
	$(foreach picture,$(ALARM_PICTURES),convert build/pictures/$(notdir $(picture)) -resize $(PICTURE_WIDTH)x -colors 64 PNG8:$(picture) &&) true

# Sign-off of every level from a clean checkout
# Release 1.1 is the partition of release 1.0 and the top with the MSE
# alarm ECO on release 1.0's final top. Each level is built to GDS, then the
# signoff command runs on it, in the functional power case and in the shift
# power case, and the project's own checks run on the final databases and
# netlists. make -k carries on past a failing run, so that every result is
# there to read. The shift run gets the shift mode's 20 ns period for clk as
# well, which only its setup before the shift uses: the core clocks are
# stopped while the chains shift.
SIGNOFF_SHIFT := -D variant=shift -D 'power_run=test=shift +period_ns=20' -D power_mode=shift \
  -D power_from=shift_start_ns -D power_to=shift_end_ns

.PHONY: signoff signoff-eq signoff-eq-shift signoff-top-1.1 signoff-top-1.1-shift signoff-checks
signoff: signoff-eq signoff-eq-shift signoff-top-1.1 signoff-top-1.1-shift signoff-checks
signoff-eq: $(EQ)/6_final.gds
	$(SIGNOFF) signoff/yotei_eq.toml $(RELEASE_FLAGS)
signoff-eq-shift: $(EQ)/6_final.gds
	$(SIGNOFF) signoff/yotei_eq.toml $(SIGNOFF_SHIFT) $(RELEASE_FLAGS)

# The patched design description is not on the ECO's path to GDS, which
# reads the patched copy itself
signoff-top-1.1: $(ALARM)/6_final.gds $(ALARM)/design.json signoff-eq
	$(SIGNOFF) signoff/yotei_top_1_1.toml $(RELEASE_FLAGS)
signoff-top-1.1-shift: $(ALARM)/6_final.gds $(ALARM)/design.json signoff-eq-shift
	$(SIGNOFF) signoff/yotei_top_1_1.toml $(SIGNOFF_SHIFT) $(RELEASE_FLAGS)

# Own checks
# The checks read each corner's extraction: the nominal one at the slow
# corner read the partition's setup 0.30 ns better than sign-off.
final_spefs = $(foreach corner,slow fast,$(1)_SPEF_$(corner)=$(2)/6_final_$(corner).spef)
FINAL_CHECKS := $(call final_spefs,CHECK_EQ,$(EQ)) $(call final_spefs,CHECK_TOP,$(TOP_BUILD)) \
  FLAT_EQ_ODB=$(EQ)/6_final.odb FLAT_TOP_ODB=$(TOP_BUILD)/6_final.odb \
  $(call final_spefs,FLAT_EQ,$(EQ)) $(call final_spefs,FLAT_TOP,$(TOP_BUILD))
OWN_CHECKS := checks checks-scan-shift checks-reset-x checks-flat-timing checks-shift-boundary netlist-mbist \
  netlist-capture netlist-selftest

# The ECO has no placement of its own: its cells are release 1.0's final
# ones with the new cells placed among them. The floorplan and scan targets
# therefore read its final database, the only one that holds the new flops
# on their chains. The capture's next state comes from the patched
# synthesis. Results go to folders of their own, so that both releases'
# checks can stand side by side.
ALARM_CHECKS := $(call final_spefs,CHECK_EQ,$(EQ)) $(call final_spefs,CHECK_TOP,$(ALARM)) \
  CHECK_TOP_PLACED=$(ALARM)/6_final.odb CHECK_TOP_FINAL=$(ALARM)/6_final.odb CHECK_TOP_DEF=$(ALARM)/6_final.def \
  FLAT_EQ_ODB=$(EQ)/6_final.odb FLAT_TOP_ODB=$(ALARM)/6_final.odb \
  $(call final_spefs,FLAT_EQ,$(EQ)) $(call final_spefs,FLAT_TOP,$(ALARM)) \
  SCAN_TOP_NETLIST=$(ALARM)/6_final.v RESET_TOP_NETLIST=$(ALARM)/6_final.v \
  NETLIST_TOP=$(ALARM)/6_final.v NETLIST_TOP_SYNTH=$(ALARM)/1_synth.v \
  CHECKS=$(CHECKS)_1_1 FLAT=$(FLAT)_1_1 SHIFT=$(SHIFT)_1_1 SIMCHECKS=$(SIMCHECKS)_1_1 \
  NETLIST_TESTS=$(NETLIST_TESTS)_1_1

signoff-checks: $(EQ)/6_final.gds $(ALARM)/6_final.gds
	$(MAKE) -k $(ALARM_CHECKS) $(OWN_CHECKS)

# Release 1.0
# Its partition sign-off is release 1.1's, and its top is the one the ECO
# starts from.
.PHONY: signoff-1.0 signoff-top signoff-top-shift signoff-checks-1.0
signoff-1.0: signoff-eq signoff-eq-shift signoff-top signoff-top-shift signoff-checks-1.0
signoff-top: $(TOP_BUILD)/6_final.gds signoff-eq
	$(SIGNOFF) signoff/yotei_top.toml $(RELEASE_FLAGS)
signoff-top-shift: $(TOP_BUILD)/6_final.gds signoff-eq-shift
	$(SIGNOFF) signoff/yotei_top.toml $(SIGNOFF_SHIFT) $(RELEASE_FLAGS)
signoff-checks-1.0: $(EQ)/6_final.gds $(TOP_BUILD)/6_final.gds
	$(MAKE) -k $(FINAL_CHECKS) $(OWN_CHECKS)

# Release
# The same runs with the release bars, under which an open item fails. Each
# run compares its figures with runs/signoff.csv.
RELEASE_FLAGS :=
.PHONY: release release-1.0
release:
	$(MAKE) -k signoff RELEASE_FLAGS=--release
release-1.0:
	$(MAKE) -k signoff-1.0 RELEASE_FLAGS=--release
