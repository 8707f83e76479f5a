# CLOCK
# No timing repair follows the ECO's placement, so the added logic is built
# for 650 ps. The rest of the cycle is for its wires, the extra gate on the
# counter's clock and the slice's clock uncertainty.
create_clock -name clk_core -period 650 [get_ports clk]

# TAPS
# Taps are register outputs, except the scoreboard's grant and the issue
# request, which come from the read-ready port through the free-entry picker.
# In the routed slice the grant has about 40 ps left before alloc_q, so
# wait_q may put one gate after it.
set_input_delay 100 -clock clk_core [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 560 -clock clk_core [get_ports request_enable]
set_input_delay 600 -clock clk_core [get_ports alloc_next]

# The load value of the ring node's snapshot registers, with their setup.
set_output_delay 100 -clock clk_core [all_outputs]

# DESIGN RULES
# The read select fans out to all 32 bits, and no repair follows placement,
# so synthesis buffers it.
set_max_fanout 8 [current_design]
set_max_transition 150 [current_design]
