# CLOCKS
create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
# Test mode selects the raw reset inputs in place of the synchronized ones.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] pacg_common.sdc]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

set dfe_inputs [get_ports {dfe_valid dfe_amp[*] dfe_phase[*]}]
set_input_delay {*}$core_edge -max 400 $dfe_inputs
set_input_delay {*}$core_edge -min 0 $dfe_inputs

set_output_delay {*}$core_edge -max 355 [get_ports {pa_word[*] pa_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {pa_word[*] pa_valid}]

set_output_delay {*}$core_edge -max 445 [get_ports {pm_phase[*] pm_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {pm_phase[*] pm_valid}]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set_input_delay {*}$apb_edge -max 2500 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# SCAN PORTS
# The chains are idle in this mode, but their ends stay timed at half the period of their own clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max 444 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 444 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 2500 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 2500 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]

source [file join [file dirname [info script]] pacg_async.sdc]
