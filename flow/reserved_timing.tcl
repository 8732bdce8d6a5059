set corner $::env(CORNER)
set out $::env(PARASITICS)
set_thread_count $::env(BACKEND_THREADS)

source flow/common.tcl
read_libraries
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc slacks {} {
    return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

proc endpoint_slacks {kind count} {
    set result {}
    foreach path_end [find_timing_paths -path_delay $kind -group_path_count $count -endpoint_path_count 1] {
        dict set result [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $result
}

# TOP TRACKS EMPTY
read_spef $out/empty.spef
set empty [slacks]
set empty_setup [endpoint_slacks max 200]
set empty_hold [endpoint_slacks min 200]

# TOP TRACKS WIRED
# Setup takes the coupling to the top's wires at twice its value and hold at none, as when each
# top wire switches against or with the block's wire beside it.
read_spef -max $out/wired_setup.spef
read_spef -min $out/wired_hold.spef
set wired [slacks]
set wired_setup [endpoint_slacks max 200]
set wired_hold [endpoint_slacks min 200]

set report [open $::env(REPORT) w]
puts $report [format "%-22s %10s %10s %10s %10s" $corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $report [format "%-22s %10.1f %10.1f %10.1f %10.1f" "top tracks empty" {*}$empty]
puts $report [format "%-22s %10.1f %10.1f %10.1f %10.1f" "top tracks wired" {*}$wired]

# ENDPOINTS THAT LOST MOST
# Among the endpoints within 50 ps of the worst slack once the tracks are wired.
foreach {kind before after worst} [list setup $empty_setup $wired_setup [lindex $wired 0] \
                                       hold $empty_hold $wired_hold [lindex $wired 2]] {
    set changes {}
    dict for {endpoint slack} $after {
        if {[dict exists $before $endpoint] && $slack < $worst + 50} {
            lappend changes [list [expr {$slack - [dict get $before $endpoint]}] $slack $endpoint]
        }
    }
    puts $report "\n$kind endpoints within 50 ps of the worst, by loss of slack (ps):"
    foreach change [lrange [lsort -real -index 0 $changes] 0 9] {
        puts $report [format "  %7.1f  slack %7.1f  %s" {*}$change]
    }
}

# NETS WITH THE MOST COUPLING
# Worst slack through the driver of each of the nets most coupled to the top's wires.
set table [open $out/coupled_nets.tsv]
gets $table
puts $report "\nnets most coupled to the top's wires (fF, worst slack through the driver in ps):"
for {set row 0} {$row < 15 && [gets $table line] >= 0} {incr row} {
    lassign [split $line \t] coupling total name
    set setup ""
    set hold ""
    set net [get_nets -quiet $name]
    if {$net ne ""} {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set setup [format %.1f [get_property $pin slack_max]]
            set hold [format %.1f [get_property $pin slack_min]]
        }
    }
    puts $report [format "  %6.2f of %6.2f  setup %8s  hold %8s  %s" $coupling $total $setup $hold $name]
}
close $table
close $report
