set engine_flow [file dirname [info script]]
source $engine_flow/pins.tcl
source $engine_flow/blockages.tcl
source $engine_flow/pin_tracks.tcl
