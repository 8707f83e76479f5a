source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# LOAD
# Full load times the requirement's margin. The slice figure is our estimate
# until the slice's own power run exists.
set scale $::env(ENGINE_IR_SCALE)
set_power_activity -global -activity $::env(ENGINE_IR_ACTIVITY)
set slice_watts [expr { $::env(ENGINE_IR_SLICE_MW) * 1e-3 * $scale }]
set ram_watts [expr { $::env(ENGINE_IR_RAM_MW) * 1e-3 * $scale }]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    hjp_slice { set_pdnsim_inst_power -inst [$inst getName] -power $slice_watts }
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power $ram_watts }
  }
}
report_power -corner slow > $::env(REPORTS_DIR)/engine_ir_power.rpt

# DROP AT THE BUMPS
set out $::env(REPORTS_DIR)
foreach net { VDD VSS } {
  analyze_power_grid -net $net -corner slow -vsrc $::env(ENGINE_BUMPS)/$net.vsrc \
    -voltage_file $out/engine_ir_$net.csv -error_file $out/engine_ir_$net.err
}
