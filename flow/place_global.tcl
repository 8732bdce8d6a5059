source flow/common.tcl
open_stage 3_scan

# ROUTING LAYERS
# Signals route on M2 to M7 (a third of M7 being the top's), and M8 and M9 carry only power.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60

# PORT BUFFERS AND REPAIR
# scan_en and test_mode are constant under case analysis in both modes, and repair passes over
# constant nets. They are freed here so that the scan enable gets a buffer tree like any other
# input, and the constraints are read again afterwards.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports
estimate_parasitics -placement
repair_design
read_stage_sdc

report_worst_slack -max
report_tns

check_constraints
save_stage 4_place
