source flow/backend.tcl
open_backend_stage $::env(GATE_START) {ss ff} 1

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc find_instance {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[regexp $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one instance matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] $pin is not connected"
    }
    return $net
}

# TERMS
# The transfer event is the holding registers' clock gate enable, which keeps it. Its other loads,
# the request and abandoned registers' next state, move behind the gate. The retiming flops' D
# pins carry the true values of each synchronizer's last stage and of the first retiming flop.
set hold_gate [find_instance {^u_apb_bridge\.u_hold_gate\.u_icg$}]
set take [pin_net $hold_gate ENA]
set stages {}
foreach chain {u_apb_reset_sync u_core_ready_sync} {
    foreach flop {0 1} {
        set inst [find_instance "^$chain\\.retime\\\[$flop\\\]"]
        lappend stages [pin_net $inst D]
    }
}

set sinks {}
set driver ""
foreach iterm [$take getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver $iterm
    } elseif {[[$iterm getInst] getName] ne [$hold_gate getName] || [[$iterm getMTerm] getName] ne "ENA"} {
        lappend sinks $iterm
    }
}
if {$driver eq "" || [llength $sinks] < 1} {
    error "the transfer event [$take getName] has no driver or no load but the clock gate"
}
puts "ECO: transfer event [$take getName] from [[$driver getInst] getName], [llength $sinks] loads moved behind the gate:\
    [join [lmap iterm $sinks {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"

# GATE
set before {}
foreach inst [[block] getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental

set master [[ord::get_db] findMaster AND5x1_ASAP7_75t_L]
set gate [odb::dbInst_create [block] $master reset_gate_take]
set gated [odb::dbNet_create [block] reset_gate_take_settled]
[$gate findITerm A] connect $take
foreach pin {B C D E} net $stages {
    [$gate findITerm $pin] connect $net
}
[$gate findITerm Y] connect $gated
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $gated
}

# PLACE
# The gate takes the place of fill cells, in the run of abutting fill cells nearest the centre of its
# pins that is wide enough, so that no other cell moves. Fill goes back into what is left of the run.
set xs {}
set ys {}
foreach net [list $take $gated {*}$stages] {
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $gate} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set rows {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set width [$master getWidth]
set site [[lindex [[block] getRows] 0] getSpacing]
set best ""
dict for {y fills} $rows {
    set run {}
    foreach fill [concat [lsort -integer -index 0 $fills] {{-1 -1 {}}}] {
        lassign $fill x right inst
        if {[llength $run] && $x == [lindex $run end 1]} {
            lappend run $fill
            continue
        }
        if {[llength $run]} {
            set left [lindex $run 0 0]
            set end [lindex $run end 1]
            if {$end - $left >= $width} {
                set place [expr {$left + (max(0, min($end - $width - $left, int($centre_x - $width / 2 - $left))) / $site) * $site}]
                set distance [expr {abs($place + $width / 2 - $centre_x) + abs($y - $centre_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $place $y $run]
                }
            }
        }
        set run [expr {$inst eq "" ? {} : [list $fill]}]
    }
}
if {$best eq ""} {
    error "no run of fill cells is wide enough for the gate"
}
lassign $best distance place y run
set orient [[lindex $run 0 2] getOrient]
set removed {}
foreach fill $run {
    lassign $fill x right inst
    if {$right > $place && $x < $place + $width} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
$gate setOrient $orient
$gate setLocation $place $y
$gate setPlacementStatus PLACED
puts "ECO: reset_gate_take placed at $place $y $orient, [format %.2f [expr {$distance / 1000.0}]] um from the centre\
    of its pins, in place of fill cells [join $removed {, }]"

# ROUTE
set touched [list $take $gated {*}$stages]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set report $::env(BACKEND_DIR)/reset_gate_eco_drc.rpt
file delete -force $report
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set violations [router_violations $report]
if {$violations} {
    error "the ECO route left $violations violations, listed in $report"
}
# Fill of the threshold flavors that the block holds, for what is left of the run.
set fill_masters {}
foreach name [concat $::env(FILL_CELLS) FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R] {
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
        lappend fill_masters $name
    }
}
filler_placement $fill_masters
check_placement -verbose

set added {}
foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]] && [[$inst getMaster] getName] ni $::env(PHYSICAL_CELLS)} {
        lappend added [$inst getName]
    }
}
puts "ECO: cells added: [join $added {, }]"
if {$added ne "reset_gate_take"} {
    error "the ECO added cells other than the gate"
}

# RESULT
connect_supplies
read_backend_constraints
estimate_parasitics -placement
report_corner_slack "estimated"
check_backend_constraints
save_backend_stage final
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(BACKEND_DIR)/final.v
