# link ports
# flat, the tiles' test clock muxes clock the link registers from core_clk in shift, so the link
# ports are timed against core_clk here, where the top's own constraints time them against the link
# clock pins of the tiles' views
unset_input_delay [get_ports {link*_valid link*_data[*]}]
unset_output_delay [get_ports link*_credit]
set core_clock [at_mean_arrival core_clk]
set_input_delay {*}$core_clock -max 5.0 [get_ports {link*_valid link*_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {link*_valid link*_data[*]}]
set_output_delay {*}$core_clock -max 5.0 [get_ports link*_credit]
set_output_delay {*}$core_clock -min 0.0 [get_ports link*_credit]
