set corner $::env(CORNER)
set activity $::env(ACTIVITY)
set sram_power [expr {$::env(SRAM_POWER_MW) * 1e-3}]
set_thread_count $::env(BACKEND_THREADS)

source flow/common.tcl
read_libraries
read_db $::env(BACKEND_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# WORKLOAD WINDOWS
# The whole run, as the sign-off power check takes it, and the steady stream between the first
# and last output groups, whose times the bench prints.
set file [open $::env(WORKLOAD_LOG)]
set log [read $file]
close $file
if {![regexp -line {^BENCH PASS$} $log]} {
    error "the workload run in $::env(WORKLOAD_LOG) did not pass"
}
foreach figure {steady_start_ns steady_end_ns} {
    if {![regexp -line "^FIGURE $figure (\[0-9.\]+)$" $log -> value]} {
        error "no FIGURE $figure in $::env(WORKLOAD_LOG)"
    }
    set $figure $value
}

set file [open $activity]
set header [read $file 4096]
seek $file -4096 end
set tail [read $file]
close $file
set end_step [lindex [regexp -all -inline -line {^#([0-9]+)$} $tail] end]
if {$end_step eq ""} {
    error "no time step at the end of $activity"
}
if {![regexp {\$timescale\s+1(ps|ns)\s+\$end} $header -> unit]} {
    error "no timescale of 1ps or 1ns in $activity"
}
set steps_per_ns [dict get {ps 1000 ns 1} $unit]
set windows [list \
    "whole run" 0 $end_step \
    "steady stream" [expr {round($steady_start_ns * $steps_per_ns)}] [expr {round($steady_end_ns * $steps_per_ns)}]]

# SRAMS
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"]
if {[llength $srams] != $::env(SRAM_COUNT)} {
    error "found [llength $srams] instances of $::env(SRAM), expected $::env(SRAM_COUNT)"
}

# POWER BY GROUP
# design_power gives the total first, then the sequential, combinational, clock, macro and pad
# groups, each as internal, switching, leakage and total in watts.
proc groups {} {
    set values [sta::design_power [sta::cmd_scene]]
    set result {}
    foreach name {total registers combinational clock_tree srams pads} index {0 1 2 3 4 5} {
        dict set result $name [lrange $values [expr {4 * $index}] [expr {4 * $index + 3}]]
    }
    set sum 0.0
    foreach name {registers combinational clock_tree srams pads} {
        set sum [expr {$sum + [lindex [dict get $result $name] 3]}]
    }
    if {abs($sum - [lindex [dict get $result total] 3]) > 1e-3 * [lindex [dict get $result total] 3]} {
        error "the groups add up to $sum W, not the total of [lindex [dict get $result total] 3] W"
    }
    return $result
}

# REGISTERS BY UNIT
# Only registers keep their RTL names in the flat netlist, so they alone can be summed by unit: the
# name without its last part, with every index turned to [*].
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
    if {[get_property $cell ref_name] eq $::env(SRAM)} continue
    set name [get_full_name $cell]
    set unit [regsub -all {\[[0-9]+\]} [regsub {\.?[^.]*$} $name ""] {[*]}]
    if {$unit eq ""} {
        set unit "top level"
    }
    dict lappend registers $unit $cell
}

proc unit_power {} {
    set result {}
    dict for {unit cells} $::registers {
        set sum 0.0
        foreach cell $cells {
            set sum [expr {$sum + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
        }
        lappend result [list $unit [llength $cells] $sum]
    }
    return [lsort -real -decreasing -index 2 $result]
}

set lines [list "power at $corner, routed database, parasitics $::env(SPEF)" \
    "activity $activity under $::env(ACTIVITY_SCOPE), from the run in $::env(WORKLOAD_LOG)"]
foreach {window begin end} $windows {
    read_vcd -scope $::env(ACTIVITY_SCOPE) -nets -begin_time $begin -end_time $end $activity
    sta::with_output_to_variable text {
        report_activity_annotation
    }
    if {![regexp -line {^vcd\s+([0-9]+)$} $text -> annotated] || ![regexp -line {^unannotated\s+([0-9]+)$} $text -> unannotated]} {
        error "unparsed activity annotation report:\n$text"
    }
    if {$unannotated > 0} {
        error "$unannotated pins got no activity from $activity"
    }
    set power [groups]
    set total [lindex [dict get $power total] 3]
    if {$window eq "whole run"} {
        set table [open $::env(INSTANCES) w]
        puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
        foreach cell [get_cells *] {
            puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] \
                {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
        }
        close $table
    }

    lappend lines "" [format "%s: %.1f to %.1f ns, %d pins annotated, %d without activity" $window \
        [expr {double($begin) / $steps_per_ns}] [expr {double($end) / $steps_per_ns}] $annotated $unannotated]
    lappend lines [format "%-34s %10s %10s %10s %10s %7s" group internal_mW switching_mW leakage_mW total_mW share]
    foreach {name label} {clock_tree "clock tree" registers "registers" combinational "combinational logic" \
                          srams "SRAMs, view"} {
        lassign [dict get $power $name] internal switching leakage sum
        lappend lines [format "%-34s %10.3f %10.3f %10.3f %10.3f %6.1f%%" $label \
            [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}] \
            [expr {100.0 * $sum / $total}]]
    }
    lassign [dict get $power total] internal switching leakage
    lappend lines [format "%-34s %10.3f %10.3f %10.3f %10.3f" "total" \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    set budget [expr {[llength $srams] * $sram_power}]
    lappend lines [format "%-34s %43.3f" "SRAMs, $::env(SRAM_POWER_MW) mW each added" [expr {$budget * 1e3}]]
    lappend lines [format "%-34s %43.3f" "total with the SRAM addition" [expr {($total + $budget) * 1e3}]]
    lappend lines "" [format "%-34s %10s %10s" "registers by unit" registers total_mW]
    foreach entry [unit_power] {
        lassign $entry unit count sum
        lappend lines [format "%-34s %10d %10.3f" $unit $count [expr {$sum * 1e3}]]
    }
}

set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
