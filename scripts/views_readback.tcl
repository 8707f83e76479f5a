foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

set hjp_engine_corner $::env(VIEW_CORNER)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# SLACK AT THE PORTS
# An input is judged at the engine's pin, where its checks are; an output
# at the wrapper's port.
set file [open $::env(VIEW_OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set pin $port
  if {$direction eq "input"} {
    set pin [get_pins $::env(VIEW_INSTANCE)/$name]
  }
  puts $file [join [list $name $direction [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
}
close $file
