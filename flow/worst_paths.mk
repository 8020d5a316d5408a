# Worst setup and hold paths at sign-off
# One table from the signoff output folders of both levels. Each chosen path
# is timed again in OpenSTA, one session for each run, mode and corner,
# WORST_PATHS_JOBS at a time (about 3 minutes at 2).
WORST_PATHS := build/worst_paths
WORST_PATHS_JOBS ?= 2
WORST_PATHS_RELEASE := 2.1
WORST_PATHS_RUNS := $(addprefix build/signoff/,yotei_eq-func yotei_eq-shift yotei_top-func yotei_top-shift)

# The table committed with the run records is a copy of this one.
.PHONY: worst-paths
worst-paths:
	python3 flow/scripts/worst_paths.py --jobs $(WORST_PATHS_JOBS) \
	  --title "Release $(WORST_PATHS_RELEASE) worst paths at sign-off" \
	  --out $(WORST_PATHS)/release_$(subst .,_,$(WORST_PATHS_RELEASE)).rst $(WORST_PATHS_RUNS)
	cp $(WORST_PATHS)/release_$(subst .,_,$(WORST_PATHS_RELEASE)).rst \
	  runs/worst_paths_$(subst .,_,$(WORST_PATHS_RELEASE)).rst

# Self-tests on spoiled copies of the partition's functional run
# The moved arrival needs the OpenSTA sessions, so it times func alone.
WORST_PATHS_CASES := tests/cases/worst_paths
WORST_PATHS_SELFTEST = checks/selftest.py $(1) $(WORST_PATHS_CASES)/$(1).expected $(WORST_PATHS)/selftest/$(1).log -- \
  python3 flow/scripts/worst_paths.py --out $(WORST_PATHS)/selftest/$(1).rst
WORST_PATHS_SOURCE := build/signoff/yotei_eq-func

.PHONY: selftest-worst-paths
selftest-worst-paths:
	mkdir -p $(WORST_PATHS)/selftest
	python3 $(WORST_PATHS_CASES)/faulty_run.py cut_path $(WORST_PATHS_SOURCE) \
	  $(WORST_PATHS)/selftest/runs/cut_path/yotei_eq-func
	@$(call WORST_PATHS_SELFTEST,cut_path) $(WORST_PATHS)/selftest/runs/cut_path/yotei_eq-func
	python3 $(WORST_PATHS_CASES)/faulty_run.py moved_arrival $(WORST_PATHS_SOURCE) \
	  $(WORST_PATHS)/selftest/runs/moved_arrival/yotei_eq-func
	@$(call WORST_PATHS_SELFTEST,moved_arrival) --modes func --jobs $(WORST_PATHS_JOBS) \
	  $(WORST_PATHS)/selftest/runs/moved_arrival/yotei_eq-func
	@$(call WORST_PATHS_SELFTEST,missing_run) build/signoff/yotei_top_0_9-func
