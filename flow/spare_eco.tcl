source flow/backend.tcl
open_backend_stage $::env(ECO_START) {ss ff} 1

proc spare {island index master} {
    set inst [[block] findInst spare_${island}_$index]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
        error "spare_${island}_$index is not a $master"
    }
    # Spares and their tie nets are dont_touch, so that repair leaves them. They are released for
    # the edit and held again after it.
    $inst setDoNotTouch 0
    set tie [[block] findNet spare_${island}_low]
    $tie setDoNotTouch 0
    dict set ::used_spares [$inst getName] $inst
    dict set ::tie_nets [$tie getName] $tie
    return $inst
}

# A net of release 1.0 that carries a term of the new logic, checked by its driver.
proc term {name driver} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set master [[[$iterm getInst] getMaster] getName]
            if {$master ne $driver} {
                error "net $name is driven by $master, not $driver"
            }
            return $net
        }
    }
    error "net $name has no driver"
}

proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    lappend ::new_nets $net
    return $net
}

# Each pin leaves its tie or old net and joins the given one.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::left_nets [$old getName] $old
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::joined_nets [$net getName] $net
}

# One spare cell joined to its nets, as pin and net pairs in order.
proc wire_spare {island index master connections} {
    set inst [spare $island $index $master]
    foreach {pin net} $connections {
        join_pin $inst $pin $net
    }
    return $inst
}

set new_nets {}
set used_spares {}
set tie_nets {}
set left_nets {}
set joined_nets {}

# Incremental routing covers every edit from here on.
global_route -start_incremental

# TERMS OF RELEASE 1.0
# Every tapped net is routed on M5 or below, because a net that gains a pin is routed again whole.
set accept_n [term net847 INVx2_ASAP7_75t_SL]
set start_or_first [term _21951_ INVx1_ASAP7_75t_SL]
set valid_n [term _04042_ SDFHx1_ASAP7_75t_L]
set start_next [term _22533_ AND3x1_ASAP7_75t_L]
set reset [term _04044_ SDFHx1_ASAP7_75t_L]
set status_address [term _04617_ AND3x1_ASAP7_75t_L]
set execute [term _04604_ AND2x2_ASAP7_75t_SL]
set read_bit [term _19027_ OR4x1_ASAP7_75t_L]
set leaf_clock [term clknet_leaf_38_core_clk BUFx12_ASAP7_75t_L]

set bit_or [[block] findInst _35987_]
if {$bit_or eq "NULL" || [[$bit_or getMaster] getName] ne "OR5x1_ASAP7_75t_SL"
        || [[$bit_or findITerm A] getNet] ne $read_bit || [[[$bit_or findITerm Y] getNet] getName] ne "_19052_"} {
    error "_35987_ is not the OR5 of read bit 3 with _19027_ on input A"
}

# NEXT STATE
# hold = reset_n && !(idle && tx_enable), from the D input of the start register
set hold_n [new_net underrun_hold_n]
set hold [new_net underrun_hold]
wire_spare branch_west 4 NOR2x1_ASAP7_75t_L [list A $start_next B $reset Y $hold]
wire_spare branch_west 0 INVx1_ASAP7_75t_L [list A $hold Y $hold_n]

set sample_after_start [new_net underrun_sample_after_start]
wire_spare table_2 4 NOR2x1_ASAP7_75t_L [list A $accept_n B $start_or_first Y $sample_after_start]

# kept_n = !(underrun || (accept && !start && !first && !valid))
set underrun_n [new_net underrun_n]
set underrun [new_net underrun]
wire_spare table_2 0 INVx1_ASAP7_75t_L [list A $underrun_n Y $underrun]

set kept_n [new_net underrun_kept_n]
wire_spare table_2 6 AOI22x1_ASAP7_75t_L \
    [list A1 $underrun A2 $underrun B1 $sample_after_start B2 $valid_n Y $kept_n]

set next [new_net underrun_next]
wire_spare table_2 5 NOR2x1_ASAP7_75t_L [list A $hold_n B $kept_n Y $next]

# The flop's clock pin leaves its tie here and joins the leaf after routing (see CLOCK BRANCH).
set flag [spare table_2 10 DFFHQNx1_ASAP7_75t_L]
set flag_clock [$flag findITerm CLK]
dict set left_nets [[$flag_clock getNet] getName] [$flag_clock getNet]
$flag_clock disconnect
join_pin $flag D $next
join_pin $flag QN $underrun_n

# READ PATH
# The flag's QN crosses the die to the read decode, about 108 um, so an inverter of the island on
# the way splits it. The flag joins bit 3 of the read value at the OR5's input A, which has setup
# slack to spare.
set underrun_read [new_net underrun_read]
wire_spare branch_centre 0 INVx1_ASAP7_75t_L [list A $underrun_n Y $underrun_read]

set status_execute_n [new_net status_execute_n]
wire_spare branch_west 2 NAND2x1_ASAP7_75t_L [list A $status_address B $execute Y $status_execute_n]

set status_execute [new_net status_execute]
wire_spare branch_west 1 INVx1_ASAP7_75t_L [list A $status_execute_n Y $status_execute]

set read_term [new_net read_bit_3_term]
wire_spare branch_west 8 AO22x1_ASAP7_75t_L \
    [list A1 $read_bit A2 $read_bit B1 $status_execute B2 $underrun_read Y $read_term]
join_pin $bit_or A $read_term

dict for {name inst} $used_spares {
    if {![string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
dict for {name net} $tie_nets {
    $net setDoNotTouch 1
}
puts "ECO: [dict size $used_spares] spares used, [llength $new_nets] new nets,\
    [dict size $joined_nets] nets with new pins, [dict size $left_nets] nets that lost pins"

# ROUTING
# Every net that the edit touched keeps to M2 to M5, so that no mask above M5 changes.
set_net_routing -layers M2-M5 [dict values [dict merge $joined_nets $left_nets]]
dict for {name net} $left_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set report $::env(BACKEND_DIR)/spare_eco_drc.rpt
file delete -force $report
detailed_route -output_drc $report -droute_end_iter 64 -bridge_antennas -verbose 1
set violations [router_violations $report]
if {$violations} {
    error "the ECO route left $violations violations, listed in $report"
}

# CLOCK BRANCH
# The router branches a new clock pin off the leaf's M6 trunk, which adds a V5 via. The flag's
# clock is wired by hand instead: a via stack from its pin to M4, as the router made it, and a jog
# west onto the leaf's M5 drop at x = 91.452 um. The router's check below covers it.
$flag_clock connect $leaf_clock
set tech [[block] getTech]
set encoder [odb::dbWireEncoder]
$encoder append [$leaf_clock getWire]
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint 91611 22329
$encoder addTechVia [$tech findVia VIA12]
$encoder addPoint 91593 22329
$encoder addTechVia [$tech findVia VIA23]
$encoder addPoint 91593 22332
$encoder addRect -9 8 9 20
$encoder addTechVia [$tech findVia VIA34]
$encoder addPoint 91452 22332
$encoder addTechVia [$tech findVia VIA45]
$encoder end

set report $::env(BACKEND_DIR)/spare_eco_check.rpt
file delete -force $report
detailed_route -check_only -output_drc $report
set violations [router_violations $report]
set faults [check_wiring]
if {$violations || $faults} {
    error "the clock branch left $violations violations and $faults wiring faults"
}

# RESULT
# The constraint check reads wires estimated from placement, since no extraction is loaded.
connect_supplies
read_backend_constraints
estimate_parasitics -placement
check_backend_constraints
save_backend_stage final
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $::env(BACKEND_DIR)/final.v
