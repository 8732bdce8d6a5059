# DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# LOADS
set_load 2 [get_ports {pa_word[*] pa_valid}]
set_load 6 [get_ports {pm_phase[*] pm_valid}]
set_load 4 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
