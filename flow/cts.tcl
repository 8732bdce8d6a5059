source flow/backend.tcl
source flow/clock_levels.tcl
open_backend_stage $::env(LAYOUT_DIR)/6_detail.odb {ss ff} 0

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well before the registers.
# Their clock pins come off before the tree, together with the registers that shared their net.
# After the tree each SRAM gets a buffer of its own on the leaf net of the nearest of those
# registers, placed beside the nearest of them. Its clock then comes a buffer later than theirs,
# which eases the SRAM's hold time, and the leaf carries only a short stub, since the buffer drives
# the wire to the macro. A buffer at the macro pin put that wire, up to 28 um, on the leaf and made
# the leaf's registers 8 ps later.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set srams {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set neighbours {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"
            && [string match SDFH* [[$load getMaster] getName]]} {
            lappend neighbours $load
        }
    }
    if {![llength $neighbours]} {
        error "SRAM [$inst getName] shares its clock net with no register"
    }
    lappend srams [list $inst $neighbours]
    $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

# CLOCK TREE
# The whole tree is built from each clock port with the settings in CTS_ARGS, which fix its
# masters, edge rate and bound on skew. The builder's upper levels follow its clustering of the
# leaves, and one leaf size can give a seventh level where its neighbour gives six on the same
# placement. The planned leaf sizes are tried in order, and the first tree with every register on
# the planned level is kept.
set plan_levels $::env(CTS_LEVELS)
set kept ""
foreach size $::env(CTS_LEAF_SIZES) {
    clock_tree_synthesis -apply_ndr none {*}$::env(CTS_ARGS) -sink_clustering_size $size
    set depths {}
    foreach sink [lindex [clock_tree_levels core_clk] 1] {
        lassign $sink pin master level
        if {![string match fakeram* $master]} {
            dict incr depths $level
        }
    }
    puts "leaf size $size: registers at levels [lsort -integer [dict keys $depths]]"
    if {[dict keys $depths] eq $plan_levels} {
        set kept $size
        break
    }
}
if {$kept eq ""} {
    error "no planned leaf size ($::env(CTS_LEAF_SIZES)) puts every register on level $plan_levels"
}
puts "clock tree kept with leaf size $kept"

set sram_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set index 0
foreach entry $srams {
    lassign $entry inst neighbours
    lassign [centre $inst] x y
    set nearest ""
    set best 0
    foreach register $neighbours {
        lassign [centre $register] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $register
            set best $distance
        }
    }
    set leaf [[$nearest findITerm CLK] getNet]
    set buffer [odb::dbInst_create [block] $sram_buffer "sram_clock_buffer_$index"]
    set net [odb::dbNet_create [block] "sram_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    [$inst findITerm clk] connect $net
    lassign [$nearest getLocation] register_x register_y
    $buffer setLocation $register_x $register_y
    $buffer setPlacementStatus PLACED
    puts [format "SRAM %s clocked from %s, %.1f um from %s" [$inst getName] [$leaf getName] \
        [expr {$best / 1000.0}] [$nearest getName]]
    incr index
}
detailed_placement

# TRUNK RULE
# Nets of the tree that drive only other tree cells get double spacing. They keep the least width,
# because the kit's width tables allow nothing between it and five times it on M4 to M7 (M5 takes
# 0.024 or 0.12 um), and the router writes a double-width rule back to the least width.
create_ndr -name clock_trunk -spacing *2
set trunk 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set inner 1
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set inner 0
        }
    }
    if {$inner && $loads} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk
    }
}
puts "trunk nets with the double rule: $trunk"

# REPAIR
set ::clock_tree_built 1
read_backend_constraints
free_test_ports
estimate_parasitics -placement
report_corner_slack "after the tree"

repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
read_backend_constraints
report_corner_slack "after repair"
report_clock_skew
report_clock_latency
report_cts -out_file $::env(BACKEND_DIR)/7_cts_tree.rpt

# TREE AGAINST THE PLAN
# Every register must sit at the planned level, and the stage's estimate at SS must meet the
# insertion and skew bounds, or the tree is not routed.
lassign [report_clock_levels core_clk] lines depths early late
set skew [expr {$late - $early}]
lappend lines "plan: registers at level $plan_levels, insertion up to $::env(INSERTION_LIMIT) ps,\
 skew up to $::env(SKEW_LIMIT) ps"
set misses {}
if {$depths ne $plan_levels} {
    lappend misses "registers at levels $depths"
}
if {$late > $::env(INSERTION_LIMIT)} {
    lappend misses [format "insertion %.1f ps" $late]
}
if {$skew > $::env(SKEW_LIMIT)} {
    lappend misses [format "skew %.1f ps" $skew]
}
lappend lines [expr {[llength $misses] ? "MISS: [join $misses {, }]" : "tree meets the plan"}]
set report [open $::env(BACKEND_DIR)/7_cts_levels.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $misses]} {
    error "clock tree misses its plan: [join $misses {, }]"
}

connect_supplies
check_backend_constraints
save_backend_stage 7_cts
