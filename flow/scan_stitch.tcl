source flow/common.tcl
open_stage 4_place

# CLOCK DOMAINS
# A flop's domain is the clock port found by walking back from its clock pin through buffers,
# inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set domains {}
foreach inst [[block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {$port ni {core_clk apb_clk}} {
        error "scan flop [$inst getName] has no clock from a clock port"
    }
    set box [$inst getBBox]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN ORDER
# Core flops are cut into seven bands of equal count from south to north, matching the order of
# their pins on the west edge. Each chain runs east through the upper half of its band and back
# west through the lower half, so that both ends lie near the west edge.
proc route_band {flops} {
    set by_y [lsort -integer -index 2 $flops]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -decreasing -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -index 1 [lrange $by_y $half end]]
    return [lmap flop [concat $upper $lower] { lindex $flop 0 }]
}

set core [lsort -integer -index 2 [dict get $domains core_clk]]
set count [llength $core]
set chains {}
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
    set length [expr {$count / 7 + ($chain < $count % 7 ? 1 : 0)}]
    lappend chains [route_band [lrange $core $start [expr {$start + $length - 1}]]]
    incr start $length
}
lappend chains [route_band [dict get $domains apb_clk]]

# STITCH
# scan_in[k] feeds the first flop and each flop's QN feeds the next one's SI. The last QN drives
# scan_out[k] through a buffer, which replaces the RTL's tie-off.
proc port_net {name} {
    set bterm [[block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

set record [open $::env(LAYOUT_DIR)/scan_chains.txt w]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [lindex $chains $chain]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set bterm [[block] findBTerm "scan_out\[$chain\]"]
    set tie_net [$bterm getNet]
    $bterm disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
    set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create [block] "scan_chain_${chain}_out"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $bterm connect $out_net
    set last [[lindex $flops end] getBBox]
    $buffer setLocation [$last xMin] [$last yMin]
    $buffer setPlacementStatus PLACED

    set clock [expr {$chain < 7 ? "core_clk" : "apb_clk"}]
    set inverted [expr {[llength $flops] % 2 ? "inverted" : "plain"}]
    puts $record "chain $chain $clock [llength $flops] $inverted"
    foreach inst $flops {
        puts $record "  [$inst getName]"
    }
    puts "scan chain $chain: $clock, [llength $flops] flops, output $inverted"
}
close $record

connect_supplies
check_constraints
save_stage 5_stitch
