source flow/backend.tcl
open_backend_stage $::env(BACKEND_DIR)/9_route_detail.odb {ss ff} 1

proc count_masters {pattern} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# FILL
# Every gap in the rows gets a filler, so that wells and implants run unbroken. The taps placed
# with the floorplan stay where they are.
set taps [count_masters TAPCELL*]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
if {[count_masters TAPCELL*] != $taps || $taps == 0} {
    error "tap cells changed in fill: $taps before, [count_masters TAPCELL*] after"
}

# Free sites left in a row outside the macros and their blockages would break the wells.
set rows {}
foreach row [[block] getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] {}]
}
proc cover {rows_name box} {
    upvar $rows_name rows
    dict for {y row} $rows {
        lassign $row left right top spans
        if {[$box yMin] >= $top || [$box yMax] <= $y} continue
        set from [expr {max([$box xMin], $left)}]
        set to [expr {min([$box xMax], $right)}]
        if {$to > $from} {
            dict set rows $y [list $left $right $top [lappend spans [list $from $to]]]
        }
    }
}
foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        cover rows $box
        continue
    }
    set y [$box yMin]
    if {![dict exists $rows $y]} {
        error "cell [$inst getName] is not on a row"
    }
    lassign [dict get $rows $y] left right top spans
    dict set rows $y [list $left $right $top [lappend spans [list [$box xMin] [$box xMax]]]]
}
foreach blockage [[block] getBlockages] {
    cover rows [$blockage getBBox]
}
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set free 0
dict for {y row} $rows {
    lassign $row left right top spans
    set reached $left
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span from to
        if {$from > $reached} {
            incr free [expr {($from - $reached) / $site_width}]
        }
        set reached [expr {max($reached, $to)}]
    }
    if {$right > $reached} {
        incr free [expr {($right - $reached) / $site_width}]
    }
}
puts "fill: $taps taps kept, $free free sites left in the rows"
if {$free} {
    error "fill left $free sites empty"
}

# FINAL DATABASE
# Written before any extraction, which drops the router's patches.
connect_supplies
check_backend_constraints
save_backend_stage 10_finish
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(BACKEND_DIR)/10_finish.v
