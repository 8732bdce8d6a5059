# SCAN PORTS IN THE LAYOUT STAGES
# The layout stages free scan_en for repair, so the chain ends are live paths there. The functional
# constraints bound the scan ports by a maximum delay alone, which the stages' constraint check
# counts as unconstrained, so the stages also give them half a core period against their own clock.
# The apb_clk chain gets the same budget and not half its own period, because a budget past the
# functional bound of one core period leaves its path failing setup, and hold repair then passes
# it over.
source [file join [file dirname [info script]] pacg_period.sdc]
set scan_budget [expr {$::core_period / 2}]

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]
set_input_delay {*}$core_edge -max $scan_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]
