source flow/backend.tcl
open_backend_stage $::env(BACKEND_DIR)/8_route_global.odb {ss ff} 1

# DETAILED ROUTE
set report $::env(BACKEND_DIR)/9_route_detail_drc.rpt
file delete -force $report
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1

# The stage is saved before its verdict, so that a failed route can be looked at.
save_backend_stage 9_route_detail

set violations [router_violations $report]
puts "router violations: $violations"
if {$violations} {
    error "detailed route left $violations violations, listed in $report"
}
