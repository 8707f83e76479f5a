# CLOCK
# No timing repair follows the ECO's placement, so the added logic is built
# for 650 ps, as the ECO of release 1.1 was.
create_clock -name clk_core -period 650 [get_ports clk]

# TAPS
# Every tap is a register output.
set_input_delay 100 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]

# full goes through one gate into the entry-wait register, and the late
# allocation into the BUSY adder.
set_output_delay 300 -clock clk_core [all_outputs]

# DESIGN RULES
set_max_fanout 8 [current_design]
set_max_transition 150 [current_design]
