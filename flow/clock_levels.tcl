# CLOCK TREE LEVELS
# Walks a clock from its port through buffers and clock gates. Level n holds the cells n stages
# below the port, and each sink is counted on the level of the cell that drives it.
proc clock_net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / 1000.0}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {($width + $height) / 1000.0}]
}

proc pin_arrival {name} {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {$value eq "" || ![string is double $value]} {
        error "no clock arrival at $name"
    }
    return $value
}

proc clock_tree_levels {clock} {
    set root [[[ord::get_db_block] findBTerm $clock] getNet]
    set levels {}
    set sinks {}
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set kind ""
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set kind buffer
            } elseif {[string match ICG* $master] && $pin eq "CLK"} {
                set kind gate
            }
            if {$kind eq ""} {
                lappend sinks [list [$inst getName]/$pin $master $level]
                continue
            }
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set output [$other getNet]
                }
            }
            if {$output eq ""} continue
            set loads 0
            foreach load [$output getITerms] {
                if {![$load isOutputSignal]} {
                    incr loads
                }
            }
            dict lappend levels [expr {$level + 1}] [list [$inst getName] $master $kind $loads \
                [clock_net_length $output]]
            lappend queue [list $output [expr {$level + 1}]]
        }
    }
    return [list $levels $sinks]
}

proc count_text {counts} {
    set parts {}
    foreach {name count} $counts {
        lappend parts "$name $count"
    }
    return [join $parts ", "]
}

# One line a level: cells by master, fanout, wire below the level and mean arrival at the cells'
# inputs, then the registers' levels and arrivals and where the earliest and latest sit. Returns the
# report's lines, the levels that hold registers, and the earliest and latest arrival.
proc report_clock_levels {clock} {
    lassign [clock_tree_levels $clock] levels sinks
    set root [[[ord::get_db_block] findBTerm $clock] getNet]
    set lines {}
    lappend lines [format "clock tree of %s: port net %.1f um" $clock [clock_net_length $root]]
    lappend lines [format "%-5s %6s  %-7s %-4s %-8s %-7s %s" level cells fanout max "wire um" "in ps" masters]
    foreach level [lsort -integer [dict keys $levels]] {
        set masters {}
        set loads {}
        set wire 0.0
        set arrivals {}
        foreach cell [dict get $levels $level] {
            lassign $cell name master kind fanout length
            dict incr masters $master
            lappend loads $fanout
            set wire [expr {$wire + $length}]
            set input [expr {$kind eq "gate" ? "CLK" : "A"}]
            lappend arrivals [pin_arrival $name/$input]
        }
        set mean [expr {[tcl::mathop::+ {*}$loads] / double([llength $loads])}]
        set arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        lappend lines [format "%-5d %6d  %-7.1f %-4d %-8.1f %-7.1f %s" $level [llength $loads] $mean \
            [tcl::mathfunc::max {*}$loads] $wire $arrival [count_text [lsort -stride 2 -index 0 $masters]]]
    }

    set depths {}
    set registers {}
    foreach sink $sinks {
        lassign $sink pin master level
        if {[string match fakeram* $master]} continue
        dict incr depths $level
        lappend registers [list $pin [pin_arrival $pin]]
    }
    if {![llength $registers]} {
        error "no register found on the tree of $clock"
    }
    set registers [lsort -real -index 1 $registers]
    lappend lines "registers by level: [count_text [lsort -integer -stride 2 -index 0 $depths]]"
    lassign [lindex $registers 0] early_pin early
    lassign [lindex $registers end] late_pin late
    foreach {label pin arrival} [list earliest $early_pin $early latest $late_pin $late] {
        set inst [[ord::get_db_block] findInst [file dirname $pin]]
        lassign [$inst getLocation] x y
        lappend lines [format "%-8s %6.1f ps at (%.1f, %.1f) um: %s" $label $arrival [expr {$x / 1000.0}] \
            [expr {$y / 1000.0}] $pin]
    }
    lappend lines [format "registers %d, insertion %.1f to %.1f ps, skew %.1f ps" [llength $registers] $early \
        $late [expr {$late - $early}]]
    return [list $lines [dict keys $depths] $early $late]
}
