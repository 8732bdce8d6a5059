source flow/backend.tcl
open_backend_stage $::env(BACKEND_DIR)/7_cts.odb {ss ff} 1

# M7 RESERVATION
# The grid stage obstructs every reserved M7 track over the whole die. The router must see every
# one of them, so a missing obstruction stops the stage here.
set m7 [[[ord::get_db] getTech] findLayer M7]
set die [[block] getDieArea]
set half [microns 0.016]
set expected {}
for {set x [microns 0.016]} {$x + $half <= [$die xMax]} {incr x [microns 0.192]} {
    lappend expected [expr {$x - $half}]
}
set found {}
foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    if {[$box xMax] - [$box xMin] == 2 * $half && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend found [$box xMin]
    }
}
set missing [lmap x $expected { expr {$x in $found ? [continue] : $x} }]
if {[llength $missing]} {
    error "M7 reservation: [llength $missing] of [llength $expected] reserved tracks have no obstruction"
}
puts "M7 reservation: [llength $expected] reserved tracks obstructed"

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 0.25
if {$::env(ROUTE_HOOK) ne ""} {
    source $::env(ROUTE_HOOK)
}
global_route -congestion_report_file $::env(BACKEND_DIR)/8_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
report_corner_slack "global route"
free_test_ports
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Cells moved by the repair are routed again.
global_route -congestion_report_file $::env(BACKEND_DIR)/8_congestion.rpt -verbose

read_backend_constraints
estimate_parasitics -global_routing
report_corner_slack "after repair"
puts [format "standard cell area %.1f um2" [standard_cell_area]]

connect_supplies
check_backend_constraints
save_backend_stage 8_route_global
