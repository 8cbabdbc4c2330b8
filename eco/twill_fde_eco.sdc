# The ECO revision keeps every constraint of the base and tightens the symbol and output budgets. A second
# set_input_delay or set_output_delay on the same ports and clock replaces the first.
source [file join [file dirname [file normalize [info script]]] .. flow twill_fde.sdc]

# symbol input and output bus
set_input_delay {*}$clk_outside -max 4.0 $symbol_ports
set_output_delay {*}$clk_outside -max 3.6 $output_ports
