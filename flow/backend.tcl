source flow/common.tcl

# CORNERS
# Setup is repaired at SS and hold at SS and FF, each corner with its own cells. The SRAM has a
# typical view only, so the same file stands in at every corner under its 10% derate.
proc read_corner_libraries {corners} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(SRAM_LEF)
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([string toupper $corner]_LIBS) {
            read_liberty -corner $corner $lib
        }
    }
}

proc open_backend_stage {database corners tree_built} {
    set_thread_count $::env(BACKEND_THREADS)
    read_corner_libraries $corners
    read_db $database
    set ::clock_tree_built $tree_built
    read_backend_constraints
    set_routing_layers -signal M2-M7 -clock M5-M6
}

# Clock wires are estimated as M5, where the tree is routed, in place of the platform's average.
proc read_backend_constraints {} {
    read_constraints
    set_wire_rc -clock -layer M5
}

proc save_backend_stage {name} {
    write_db $::env(BACKEND_DIR)/$name.odb
    write_def $::env(BACKEND_DIR)/$name.def
}

# FREE SCAN ENABLE
# The functional constraints hold scan_en and test_mode at 0. Repair passes over paths under case
# analysis, so the shift paths would get no hold repair, and the clock gates' test enables would
# stay untimed. Both are freed for repair and the constraints are read again before each report.
proc free_test_ports {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# REPORTS
proc report_corner_slack {label} {
    foreach corner [sta::corners] {
        set name [$corner name]
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label $name \
            [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
    }
}

proc standard_cell_area {} {
    set area 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    return $area
}

# Once the tree is built, input delays name a reference pin, and the timer then lists inputs that
# drive nothing (the unread APB inputs) as unconstrained endpoints. Those are left out here and
# listed, and every other line of the report still fails the stage.
proc check_backend_constraints {} {
    set kept {}
    set unread {}
    foreach line [setup_check_lines] {
        set name [string trim $line]
        set port [[block] findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
            lappend unread $name
            continue
        }
        if {$name ne "" && ![string match "Warning: There are * unconstrained endpoints." $name]} {
            lappend kept $line
        }
    }
    if {[llength $unread]} {
        puts "inputs that drive nothing: [join $unread {, }]"
    }
    if {[llength $kept]} {
        puts [join $kept \n]
        error "check_setup reports unconstrained or unclocked objects"
    }
}

# Violations left by the router, counted from its report.
proc router_violations {report} {
    if {![file exists $report]} {
        error "the router wrote no report $report"
    }
    set count 0
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $file
    return $count
}
