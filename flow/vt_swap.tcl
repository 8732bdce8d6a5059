source flow/backend.tcl

# START
# Release 3.0's routed database, timed on its own extractions with the reserved tracks empty and
# wired, at SS for setup and at FF for hold. The database holds the libraries that it was built
# with, so the added flavor's LEF is read after it.
open_backend_stage $::env(VT_START) {ss ff ss_wired ff_wired} 1
foreach lef $::env(CELL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef $lef
    }
}
set parasitics $::env(VT_PARASITICS)
foreach corner {ss ff} {
    read_spef -corner $corner $parasitics/empty.spef
    read_spef -corner ${corner}_wired -max $parasitics/wired_setup.spef
    read_spef -corner ${corner}_wired -min $parasitics/wired_hold.spef
}
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

# The scan enable and test mode trees are timed too, as in the repair stages, or their cells would
# read no slack and move unchecked.
free_test_ports
report_corner_slack "input"

# CELL TABLE
# Leakage at TT and a nominal delay at SS of every function in each flavor.
set file [open $::env(VT_CELLS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] function flavor leakage_tt leakage_ss delay
    dict set library $function $flavor [list $leakage_tt $delay]
}
close $file

proc master_name {function flavor} {
    return ${function}_ASAP7_75t_$flavor
}

# Leakage saved at TT for each ps of nominal delay that the move costs.
proc value {function from to} {
    lassign [dict get $::library $function $from] leakage_from delay_from
    lassign [dict get $::library $function $to] leakage_to delay_to
    return [expr {($leakage_from - $leakage_to) / max($delay_to - $delay_from, 0.1)}]
}

proc nominal_cost {function from to} {
    return [expr {[lindex [dict get $::library $function $to] 1] - [lindex [dict get $::library $function $from] 1]}]
}

# CELLS THAT KEEP THEIR FLAVOR
# The clock tree and its gates keep release 3.0's insertion and skew. Spare cells keep the speed
# that a later metal-only fix counts on. Synchronizer flops keep their resolution time.
set synchronizers {}
set file [open $::env(VT_SYNCHRONIZERS)]
while {[gets $file line] >= 0} {
    lappend synchronizers [lindex $line 0]
}
close $file

proc in_clock_network {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return [string match ICG* [[$inst getMaster] getName]]
}

set candidates {}
set kept {}
set start {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master in $::env(PHYSICAL_CELLS)} continue
    if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> function flavor]} {
        error "cell [$inst getName] of $master has no threshold flavor"
    }
    set name [$inst getName]
    dict set start $name [list $master {*}[$inst getLocation] [$inst getOrient]]
    set group ""
    if {[in_clock_network $inst]} {
        set group "clock tree"
    } elseif {[string match spare_* $name]} {
        set group "spare cells"
    } else {
        foreach prefix $synchronizers {
            if {[string match $prefix.* $name]} {
                set group "synchronizers"
                break
            }
        }
    }
    if {$group ne ""} {
        dict incr kept "$group $flavor"
    } elseif {$flavor ne "R"} {
        dict set candidates $name [list $inst $function $flavor {}]
    }
}
foreach key [lsort [dict keys $kept]] {
    puts [format "kept: %-24s %6d" $key [dict get $kept $key]]
}
puts "candidates: [dict size $candidates]"

# The timer's cells by database name, since names with brackets are patterns to get_cells.
set timer_cells {}
foreach cell [get_cells *] {
    dict set timer_cells [[sta::sta_to_db_inst $cell] getName] $cell
}

# TIMING
# After master swaps the timer's incremental update kept stale arrivals on some paths (one read 100
# ps worse than a full update), so every batch and every round of it is timed in full.
proc worst {kind corners} {
    set slack 1e9
    foreach corner [sta::corners] {
        if {[$corner name] in $corners} {
            set slack [expr {min($slack, [sta::time_sta_ui [sta::worst_slack_scene $corner $kind]])}]
        }
    }
    return $slack
}

proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}
set electrical_start [electrical_violations]
puts "electrical violations at the start: $electrical_start"

# Worst setup slack through a cell, over every pin and corner.
proc cell_slack {name} {
    set slack 1e9
    foreach pin [get_pins -of_objects [dict get $::timer_cells $name]] {
        set value [get_property $pin slack_max]
        if {$value ne "" && [string is double $value]} {
            set slack [expr {min($slack, $value)}]
        }
    }
    return $slack
}

# Database name of a timer cell, empty for the top level.
proc cell_name {cell} {
    if {$cell eq ""} {
        return ""
    }
    set inst [sta::sta_to_db_inst $cell]
    return [expr {$inst eq "NULL" ? "" : [$inst getName]}]
}

# SWAPS
proc swap {name flavor} {
    lassign [dict get $::candidates $name] inst function
    set master [[ord::get_db] findMaster [master_name $function $flavor]]
    if {$master eq "NULL"} {
        error "no master [master_name $function $flavor]"
    }
    if {![$inst swapMaster $master]} {
        error "[$inst getName] could not take [master_name $function $flavor]"
    }
}

# Undoes a move of this batch, which the cell then never tries again.
proc undo {name} {
    lassign [dict get $::batch $name] from to
    swap $name $from
    dict unset ::batch $name
    lassign [dict get $::candidates $name] inst function flavor failed
    dict set ::candidates $name [list $inst $function $from [concat $failed $to]]
    incr ::undone
}

# Cells of the batch on a path, by name, from the path's pins.
proc batch_cells_on {path_end} {
    set names {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set name [cell_name [get_cells -quiet -of_objects $pin]]
        if {[dict exists $::batch $name] && $name ni $names} {
            lappend names $name
        }
    }
    return $names
}

# Cells of the batch that load any net of a path or the clock pins at its ends. A smaller input
# load speeds up a shared driver, which can move a hold path or a clock leaf earlier.
proc batch_cells_beside {path_end} {
    set nets {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend nets $net
        }
    }
    foreach end [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
        set cell [get_cells -quiet -of_objects $end]
        if {$cell eq ""} continue
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                lappend nets $net
            }
        }
    }
    set names {}
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            set name [cell_name [get_cells -quiet -of_objects $pin]]
            if {[dict exists $::batch $name] && $name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

# Cells of the batch in the fan-in of a path's endpoint. The timer carries the worst slew of any
# input to a cell's output, so a slower cell off the path can still slow the path down.
proc batch_cells_in_cone {path_end} {
    set names {}
    foreach cell [get_fanin -to [get_property $path_end endpoint] -flat -only_cells] {
        set name [cell_name $cell]
        if {[dict exists $::batch $name]} {
            lappend names $name
        }
    }
    return $names
}

proc by_value {names} {
    set ranked {}
    foreach name $names {
        lassign [dict get $::batch $name] from to
        lassign [dict get $::candidates $name] inst function
        lappend ranked [list [value $function $from $to] $name [nominal_cost $function $from $to]]
    }
    return [lsort -real -index 0 $ranked]
}

# One batch: every candidate of flavor $from whose worst setup slack reaches the threshold moves to
# $to. Setup and hold are then timed on both extractions, and moves are undone on each failing setup
# path, the least leakage saved for each ps first, until the delay given back covers the miss. A
# setup miss with no move on its path, and a hold miss, undo every move beside the path and in its
# endpoint's fan-in. An electrical violation undoes the moves on its net.
proc run_batch {threshold from to} {
    sta::delays_invalid
    set ::batch {}
    set ::undone 0
    dict for {name entry} $::candidates {
        lassign $entry inst function flavor failed
        if {$flavor ne $from || $to in $failed} continue
        if {[cell_slack $name] < $threshold} continue
        dict set ::batch $name [list $from $to]
    }
    set tried [dict size $::batch]
    dict for {name move} $::batch {
        swap $name [lindex $move 1]
    }

    for {set round 1} {$round <= 50} {incr round} {
        sta::delays_invalid
        set failing 0
        set setup_beside 0
        set before $::undone
        foreach path_end [find_timing_paths -path_delay max -slack_max [expr {$::setup_margin - 0.001}] \
                              -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            incr failing
            set miss [expr {$::setup_margin - [get_property $path_end slack]}]
            set given 0.0
            set on_path [batch_cells_on $path_end]
            if {![llength $on_path]} {
                incr setup_beside
                foreach name [concat [batch_cells_beside $path_end] [batch_cells_in_cone $path_end]] {
                    if {[dict exists $::batch $name]} {
                        undo $name
                    }
                }
            }
            foreach entry [by_value $on_path] {
                if {$given > $miss + 1.0} break
                lassign $entry value name cost
                if {![dict exists $::batch $name]} continue
                undo $name
                set given [expr {$given + $cost}]
            }
        }
        foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$::hold_margin - 0.001}] \
                              -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            incr failing
            foreach name [concat [batch_cells_beside $path_end] [batch_cells_in_cone $path_end]] {
                if {[dict exists $::batch $name]} {
                    undo $name
                }
            }
        }
        if {[electrical_violations] > $::electrical_start} {
            incr failing
            sta::with_output_to_variable text {
                report_check_types -max_slew -max_capacitance -max_fanout -violators
            }
            foreach line [split $text \n] {
                if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} continue
                set net [get_nets -quiet -of_objects [get_pins -quiet [regsub -all {[][]} $pin {\\&}]]]
                if {$net eq ""} continue
                foreach load [get_pins -quiet -of_objects $net] {
                    set name [cell_name [get_cells -quiet -of_objects $load]]
                    if {[dict exists $::batch $name]} {
                        undo $name
                    }
                }
            }
        }
        if {!$failing} break
        if {$::undone == $before} {
            puts "batch at $threshold ps: $failing failures ($setup_beside setup paths without a move of the batch)\
                that no move of the batch explains, the batch is undone"
            foreach name [dict keys $::batch] {
                undo $name
            }
            break
        }
    }
    if {$round > 50} {
        error "batch at $threshold ps did not settle in 50 rounds"
    }

    dict for {name move} $::batch {
        lassign [dict get $::candidates $name] inst function flavor failed
        dict set ::candidates $name [list $inst $function $to $failed]
    }
    sta::delays_invalid
    puts [format "%-2s to %-2s at %5.1f ps: %5d moves tried, %5d undone in %2d rounds, setup %.1f ps, hold %.1f ps" \
        $from $to $threshold $tried $::undone $round [worst max {ss ss_wired}] [worst min {ff ff_wired}]]
}

# Setup endpoints within 10 ps of the swap's margin.
proc near_endpoints {} {
    return [llength [find_timing_paths -path_delay max -slack_max [expr {$::setup_margin + 10.0}] \
        -group_path_count 100000 -endpoint_path_count 1]]
}
puts "endpoints within 10 ps of the setup margin at the start: [near_endpoints]"

# SLACK AT THE START
# Candidates by flavor and by worst setup slack through them, with their leakage at TT from the
# tables, and the leakage if every cell with 50 ps or more moved to R and every SL cell with 20 ps
# or more to L.
proc tally {key} {
    return [expr {[dict exists $::histogram $key] ? [dict get $::histogram $key] : 0}]
}

set bins {0 20 50 100}
set histogram {}
set estimate 0.0
set present 0.0
dict for {name entry} $candidates {
    lassign $entry inst function flavor
    set slack [cell_slack $name]
    set bin 0
    foreach edge $bins {
        if {$slack >= $edge} {
            set bin $edge
        }
    }
    set leakage [lindex [dict get $library $function $flavor] 0]
    dict incr histogram "$flavor $bin count"
    dict set histogram "$flavor $bin leakage" [expr {[tally "$flavor $bin leakage"] + $leakage}]
    set present [expr {$present + $leakage}]
    if {$slack >= 50} {
        set leakage [lindex [dict get $library $function R] 0]
    } elseif {$slack >= 20 && $flavor eq "SL"} {
        set leakage [lindex [dict get $library $function L] 0]
    }
    set estimate [expr {$estimate + $leakage}]
}
puts [format "slack %-9s %8s %8s %8s %8s   (cells, leakage at TT in nW)" flavor "<20 ps" "20-50" "50-100" ">=100"]
foreach flavor {SL L} {
    set counts {}
    set leakages {}
    foreach bin $bins {
        lappend counts [tally "$flavor $bin count"]
        lappend leakages [format %.0f [expr {[tally "$flavor $bin leakage"] * 1e-3}]]
    }
    puts [format "slack %-9s %8d %8d %8d %8d" "$flavor cells" {*}$counts]
    puts [format "slack %-9s %8s %8s %8s %8s" "$flavor nW" {*}$leakages]
}
puts [format "slack estimate: candidates' leakage %.2f uW, %.2f uW after the moves that their slack allows" \
    [expr {$present * 1e-6}] [expr {$estimate * 1e-6}]]

# SL cells move to L first, since that saves about ten times the leakage of a move from L to R for
# a smaller part of the slack.
foreach {from to} {SL L L R} {
    foreach threshold $::env(VT_BATCHES) {
        run_batch $threshold $from $to
    }
}

# RESULT
# Every cell keeps its place and orientation, and every margin and limit of the start holds.
set moved {}
set counts {}
set leakage_start 0.0
set leakage_end 0.0
set swaps [open $::env(BACKEND_DIR)/vt_swaps.tsv w]
puts $swaps "instance\tfrom\tto"
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend moved $name
    }
    set now [[$inst getMaster] getName]
    regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> function from
    regexp {^\w+_ASAP7_75t_(R|L|SL)$} $now -> to
    dict incr counts "$from to $to"
    set leakage_start [expr {$leakage_start + [lindex [dict get $library $function $from] 0]}]
    set leakage_end [expr {$leakage_end + [lindex [dict get $library $function $to] 0]}]
    if {$from ne $to} {
        puts $swaps "$name\t$master\t$now"
    }
}
close $swaps
if {[llength $moved]} {
    error "[llength $moved] cells moved, first [lrange $moved 0 4]"
}
foreach key [lsort [dict keys $counts]] {
    puts [format "cells %-10s %6d" $key [dict get $counts $key]]
}
puts [format "standard cell leakage at TT from the tables: %.2f uW before, %.2f uW after, %.1f%% less" \
    [expr {$leakage_start * 1e-6}] [expr {$leakage_end * 1e-6}] [expr {100.0 * (1.0 - $leakage_end / $leakage_start)}]]
sta::delays_invalid
report_corner_slack "output"
puts "endpoints within 10 ps of the setup margin at the end: [near_endpoints]"
if {[worst max {ss ss_wired ff ff_wired}] < $setup_margin - 0.001 || [worst min {ss ss_wired ff ff_wired}] < $hold_margin - 0.001} {
    error "the swap left a margin broken"
}
if {[electrical_violations] > $electrical_start} {
    error "the swap added electrical violations"
}

# The functional constraints hold the test ports again for the constraint check.
read_backend_constraints
connect_supplies
check_backend_constraints
save_backend_stage final
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(BACKEND_DIR)/final.v
