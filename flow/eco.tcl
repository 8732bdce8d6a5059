source flow/backend.tcl

# Each corner is timed on two extractions of the input database: the block alone, and a copy with
# the top's wires on the reserved M7 tracks, whose coupling counts twice for setup and not at all
# for hold. The repair sees all four corners at once.
set stage $::env(ECO_STAGE)
set parasitics $::env(ECO_PARASITICS)
open_backend_stage $::env(BACKEND_DIR)/$::env(ECO_INPUT).odb {ss ff ss_wired ff_wired} 1
foreach corner {ss ff} {
    read_spef -corner $corner $parasitics/empty.spef
    read_spef -corner ${corner}_wired -max $parasitics/wired_setup.spef
    read_spef -corner ${corner}_wired -min $parasitics/wired_hold.spef
}

proc worst {kind} {
    set slack 1e9
    foreach corner [sta::corners] {
        set slack [expr {min($slack, [sta::time_sta_ui [sta::worst_slack_scene $corner $kind]])}]
    }
    return $slack
}

# SETUP AND HOLD
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
report_corner_slack "input"
set setup [worst max]
set hold [worst min]

if {$setup >= $setup_margin && $hold >= $hold_margin} {
    puts [format "ECO: nothing to repair (setup %.1f ps, hold %.1f ps)" $setup $hold]
} else {
    puts [format "ECO: repairing setup %.1f ps against %.1f, hold %.1f ps against %.1f" \
        $setup $setup_margin $hold $hold_margin]

    # Masters and places of every cell before the edits, to find what the repair touched.
    set before {}
    foreach inst [[block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    remove_fillers
    global_route -start_incremental
    free_test_ports
    if {$setup < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[worst min] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }

    # Only new and resized cells may move while they are legalized.
    set kept {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend kept $inst
        }
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }

    # The wires of every net on a new, resized or moved cell are taken up and routed again.
    set touched {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $touched] nets routed again"

    set added 0
    set resized 0
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {$master in $::env(PHYSICAL_CELLS)} continue
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne $master} {
            incr resized
        }
    }
    puts "ECO: $added cells added, $resized resized"
    global_route -end_incremental

    set report $::env(BACKEND_DIR)/${stage}_drc.rpt
    file delete -force $report
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set violations [router_violations $report]
    if {$violations} {
        error "the ECO route left $violations violations, listed in $report"
    }
    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    read_backend_constraints
}

# RESULT
# The next round, or the reserved-track timing for the last one, extracts what this one wrote.
connect_supplies
check_backend_constraints
save_backend_stage $::env(ECO_OUTPUT)
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(BACKEND_DIR)/$::env(ECO_OUTPUT).v
puts [format "standard cell area %.1f um2" [standard_cell_area]]
