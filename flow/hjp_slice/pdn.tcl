source $::env(FLOW_DIR)/common/floorplan_util.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are the slice's supply pins; the top lands its M7 straps on them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.16 um: at full load the bottom rows under the port
# buffers dropped 3 mV with straps every 4.32 um.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.008
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The regfiles bring VDD and VSS as M4 bars across their width; the M5
# straps over them take both. A regfile's current enters through the vias
# where its bars cross M5, so over each macro a second set of M5 straps
# stands between the core's and ties the bars to the M6 straps. With the
# core's straps alone the macros were the worst points of the slice's drop.
set macro_masters {}
foreach inst [find_block_instances] {
  set name [[$inst getMaster] getName]
  if {$name ni $macro_masters} {
    lappend macro_masters $name
  }
}
lassign $::env(MACRO_ROWS_HALO_X) halo_x
lassign $::env(MACRO_ROWS_HALO_Y) halo_y
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 2.088
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
