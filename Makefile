# Yotei-RDC implementation flow

.DEFAULT_GOAL := eq-place

include flow/kit.mk
include flow/eq.mk
-include flow/top.mk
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

.PHONY: ci $(CI_RUNS:%=ci-%)
ci: $(CI_RUNS:%=ci-%) ci-eq checks-ci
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

# Sign-off of every level from a clean checkout
# Each level is built to GDS, then the signoff command runs on it, in the
# functional power case and in the shift power case, and the project's own
# checks run on the final databases and netlists. make -k carries on past a
# failing run, so that every result is there to read. The shift run gets the
# shift mode's 20 ns period for clk as well, which only its setup before the
# shift uses: the core clocks are stopped while the chains shift.
SIGNOFF_SHIFT := -D variant=shift -D 'power_run=test=shift +period_ns=20' -D power_mode=shift \
  -D power_from=shift_start_ns -D power_to=shift_end_ns

.PHONY: signoff signoff-eq signoff-eq-shift signoff-top signoff-top-shift signoff-checks
signoff: signoff-eq signoff-eq-shift signoff-top signoff-top-shift signoff-checks
signoff-eq: $(EQ)/6_final.gds
	$(SIGNOFF) signoff/yotei_eq.toml $(RELEASE_FLAGS)
signoff-eq-shift: $(EQ)/6_final.gds
	$(SIGNOFF) signoff/yotei_eq.toml $(SIGNOFF_SHIFT) $(RELEASE_FLAGS)
signoff-top: $(TOP_BUILD)/6_final.gds signoff-eq
	$(SIGNOFF) signoff/yotei_top.toml $(RELEASE_FLAGS)
signoff-top-shift: $(TOP_BUILD)/6_final.gds signoff-eq-shift
	$(SIGNOFF) signoff/yotei_top.toml $(SIGNOFF_SHIFT) $(RELEASE_FLAGS)

# Own checks
# The checks read each corner's extraction: the nominal one at the slow
# corner read the partition's setup 0.30 ns better than sign-off.
final_spefs = $(foreach corner,slow fast,$(1)_SPEF_$(corner)=$(2)/6_final_$(corner).spef)
FINAL_CHECKS := $(call final_spefs,CHECK_EQ,$(EQ)) $(call final_spefs,CHECK_TOP,$(TOP_BUILD)) \
  FLAT_EQ_ODB=$(EQ)/6_final.odb FLAT_TOP_ODB=$(TOP_BUILD)/6_final.odb \
  $(call final_spefs,FLAT_EQ,$(EQ)) $(call final_spefs,FLAT_TOP,$(TOP_BUILD))
OWN_CHECKS := checks checks-scan-shift checks-reset-x checks-flat-timing checks-shift-boundary netlist-mbist \
  netlist-capture netlist-selftest

signoff-checks: $(EQ)/6_final.gds $(TOP_BUILD)/6_final.gds
	$(MAKE) -k $(FINAL_CHECKS) $(OWN_CHECKS)

# Release
# The same runs with the release bars, under which an open item fails. Each
# run compares its figures with runs/signoff.csv.
RELEASE_FLAGS :=
.PHONY: release
release:
	$(MAKE) -k signoff RELEASE_FLAGS=--release
