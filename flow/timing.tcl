source flow/common.tcl
open_stage 6_detail

set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

set out $::env(LAYOUT_DIR)

# REPORTS
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 1 > $out/timing_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/timing_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/timing_electrical.rpt

# WORST PATHS
# Start, end, slack and logic levels of the 20 worst setup endpoints, for changes in the RTL.
set summary [open $out/timing_summary.rpt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (ideal clocks)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "%-8s %-6s %-60s %s" slack levels startpoint endpoint]
set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1] {
    set levels 0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set inst [$pin instance]
        if {$inst ne "NULL" && $inst ne $previous && [$pin is_driver]} {
            incr levels
            set previous $inst
        }
    }
    lappend rows [list [get_property $path_end slack] [expr {$levels - 1}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
    puts $summary [format "%-8.1f %-6d %-60s %s" {*}$row]
}
close $summary
