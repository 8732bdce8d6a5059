source flow/common.tcl
open_stage 5_1_spares

set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

connect_supplies
check_constraints
save_stage 6_detail
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $::env(LAYOUT_DIR)/6_detail.v
