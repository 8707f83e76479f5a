source $::env(ENGINE_FLOORPLAN_TCL)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc pair_stripe { grid layer args } {
  lassign $::fp(strap,$layer) width pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
    -spacing [expr { $pitch / 2.0 - $width }] -offset $offset {*}$args
}

# CORE GRID
# Rails and the M5 and M6 straps feed the cells of the spine. M7 to M9 run
# over the whole block and carry the slices' current down to their M6 pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
pair_stripe core M5
pair_stripe core M6
pair_stripe core M7
pair_stripe core M8
pair_stripe core M9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hjp_slice \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

# FILTER MACROS
define_pdn_grid -name filter -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid filter -layers {M4 M5}
