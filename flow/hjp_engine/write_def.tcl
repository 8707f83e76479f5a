source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ENGINE_STAGE).odb $::env(ENGINE_STAGE).sdc
write_def $::env(RESULTS_DIR)/$::env(ENGINE_STAGE).def
