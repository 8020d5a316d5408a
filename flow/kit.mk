# Kit views and tool settings shared by every level

KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_DIR
export TECH_LEF := $(KIT_DIR)/lef/sg13g2_tech.lef
export CELL_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef
export CELL_LIB_SLOW := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export FLOW_SCRIPTS := flow/scripts

# SRAM timing comes from the PDK. The flow's copy of these files quotes the
# output pins' max_capacitance, which the timer then reads as 6.4e-14 pF.
SRAM_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Results depend on the thread count, so it is fixed here
export THREADS := 4

YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
STAGE_HASH := flow/scripts/stage_hash.sh

# Runs a stage with its log and run time beside its output, and shows the
# log's tail if it fails
run_stage = /usr/bin/time -f %e -o $(basename $(2)).seconds $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }

# Runs the timing ECO stage. Status 3 means the repair was abandoned, and the
# routed database passes on as the stage's output; its summary gives why.
# A stage that needs no repair copies its input, and Tcl's file copy keeps
# the input's date, so the output is touched to stay newer than its hash.
run_eco = /usr/bin/time -f %e -o $(1)/5_4_eco.seconds $(OPENROAD) flow/scripts/eco.tcl > $(1)/5_4_eco.log 2>&1; \
  status=$$?; if [ $$status -eq 3 ]; then cp $(1)/5_3_droute.odb $(1)/5_4_eco.odb; \
  elif [ $$status -ne 0 ]; then tail -40 $(1)/5_4_eco.log; exit 1; fi; touch $(1)/5_4_eco.odb

.DELETE_ON_ERROR:

.PHONY: FORCE
FORCE:
