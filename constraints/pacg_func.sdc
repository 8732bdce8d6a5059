# CLOCKS
source [file join [file dirname [info script]] pacg_period.sdc]
create_clock -name core_clk -period $::core_period [get_ports core_clk]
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
# The chains do not shift in this mode, so the scan ports carry no functional data and have no
# budget. They are bounded by one core period like asynchronous pins, so no endpoint is left
# unconstrained. With no clock here they have no hold check, and they take no hold exception,
# which would also cover the layout stages' own scan budgets and leave the chain ends without
# hold repair for shift mode.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $::core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]

source [file join [file dirname [info script]] pacg_async.sdc]
