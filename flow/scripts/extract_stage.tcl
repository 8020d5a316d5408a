# Extraction of a stage's database in a session of its own, as sign-off
# extracts it: EXTRACT_STAGE names the stage, and its SPEF files (nominal,
# slow and fast) are written beside it. The database itself is not written.
source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
load_back_end_stage $::env(STAGE_DIR)/$::env(EXTRACT_STAGE).odb 1
extract_corners $::env(STAGE_DIR)/$::env(EXTRACT_STAGE)
