# Revision B keeps every budget of revision A's functional mode but four, which are set again
# below. A later set_input_delay or set_output_delay for the same clock and bound replaces the
# earlier one.
source [file join [file dirname [file normalize [info script]]] mmt_func.sdc]

# hit streams, inputs from 2.6 ns
set_input_delay {*}$core -max 3.4 $hit_inputs

# tower stream, both sides from 3.0 ns
set_input_delay {*}$core -max 3.4 $tower_inputs
set_output_delay {*}$core -max 3.4 [get_ports tower_ready]

# decision, from 3.0 ns
set_output_delay {*}$core -max 3.8 [get_ports {decision_valid decision_word[*]}]
