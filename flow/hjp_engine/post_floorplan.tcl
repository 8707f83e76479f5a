source [file dirname [info script]]/../common/scan.tcl

# SCAN FLOP SWAP
# The TAP's flops stay plain and off the chains, so that a scan load never
# moves the TAP that controls the test.
swap_scan_flops scan_en {tck}
