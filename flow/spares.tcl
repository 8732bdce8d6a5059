source flow/common.tcl
open_stage 5_stitch

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

# SRAM BAND
set band_bottom ""
set band_top ""
set channels {}
set wide {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    set box [$inst getBBox]
    if {$band_bottom eq "" || [$box yMin] < $band_bottom} { set band_bottom [$box yMin] }
    if {$band_top eq "" || [$box yMax] > $band_top} { set band_top [$box yMax] }
    if {[regexp {^g_phase\[(\d)\]\.u_table_ram} [plain [$inst getName]] -> phase]} {
        dict set wide $phase $inst
        continue
    }
    if {![regexp {^g_phase\[(\d)\]\.u_(amam|ampm)_ram} [plain [$inst getName]] -> phase table]} {
        error "SRAM [$inst getName] is not one of the phase pairs"
    }
    dict set channels $phase $table [expr {$table eq "amam" ? [$box xMax] : [$box xMin]}]
}

# A pair's channel mouth is midway between its two pin edges. A wide macro's pin edge faces a
# channel that it may share with the macro across it, and its mouth is midway along its share.
set mouths {}
dict for {phase ends} $channels {
    dict set mouths $phase [expr {([dict get $ends amam] + [dict get $ends ampm]) / 2}]
}
set core [[block] getCoreArea]
dict for {phase inst} $wide {
    set box [$inst getBBox]
    set east [expr {[$inst getOrient] eq "MY"}]
    set edge [expr {$east ? [$box xMax] : [$box xMin]}]
    set far [expr {$east ? [$core xMax] : [$core xMin]}]
    set facing 1
    dict for {other other_inst} $wide {
        if {$other == $phase} continue
        set other_box [$other_inst getBBox]
        if {$east && [$other_box xMin] >= $edge && [$other_box xMin] < $far} {
            set far [$other_box xMin]
            set facing [expr {[$other_inst getOrient] eq "R0" ? 2 : 1}]
        } elseif {!$east && [$other_box xMax] <= $edge && [$other_box xMax] > $far} {
            set far [$other_box xMax]
            set facing [expr {[$other_inst getOrient] eq "MY" ? 2 : 1}]
        }
    }
    dict set mouths $phase [expr {$edge + ($far - $edge) / (2 * $facing)}]
}
if {[dict size $mouths] != 4} {
    error "expected four SRAM pairs or wide macros, found [dict size $mouths]"
}

# REGISTER POSITIONS
# Synthesis flattens the design, but registers keep their module path, so each unit is found where
# its registers sit.
set registers {}
foreach inst [[block] getInsts] {
    if {![regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend registers [list [plain [$inst getName]] [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unit_centre {prefixes side} {
    set xs {}
    set ys {}
    foreach register $::registers {
        lassign $register name x y
        if {$side eq "north" && $y < $::band_top} continue
        if {$side eq "south" && $y > $::band_bottom} continue
        foreach prefix $prefixes {
            if {[string first "$prefix." $name] == 0} {
                lappend xs $x
                lappend ys $y
                break
            }
        }
    }
    if {[llength $xs] < 4} {
        error "too few registers of $prefixes ($side) to place an island: [llength $xs]"
    }
    return [list [median $xs] [median $ys]]
}

proc port_centre {pattern} {
    set xs {}
    set ys {}
    foreach bterm [[block] getBTerms] {
        if {![string match $pattern [plain [$bterm getName]]]} continue
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
        error "no port matches $pattern"
    }
    return [list [median $xs] [median $ys]]
}

# ISLANDS
# Control and the APB bridge sit on the west side on both sides of the band, the output stage along
# the south edge, predistortion and segmentation south of the band, and the phase path toward the
# east with its outputs on the east edge. The multiplier band north of the SRAMs is cut into
# thirds by register count.
set islands {}
dict set islands apb [unit_centre u_apb_bridge north]
dict set islands control [unit_centre u_control north]
# With the units all north of the band, the southern island faces their middle from the band's edge.
if {[catch {unit_centre {u_apb_bridge u_control} south} centre]} {
    lassign [unit_centre {u_apb_bridge u_control} any] x y
    set centre [list $x $band_bottom]
}
dict set islands control_south $centre
for {set quarter 0} {$quarter < 4} {incr quarter} {
    dict set islands output_$quarter [unit_centre "g_quarter\[$quarter\].u_output" any]
}
dict set islands predistort [unit_centre {g_phase[0].u_predistort g_phase[1].u_predistort
    g_phase[2].u_predistort g_phase[3].u_predistort} any]
dict set islands segment [unit_centre u_segment any]
dict set islands phase_interp [unit_centre u_phase_interp any]
dict set islands phase_out [port_centre pm_*]

set branch {}
foreach register $registers {
    if {[string match {g_phase\[?\].u_branch.*} [lindex $register 0]]} {
        lappend branch $register
    }
}
set branch [lsort -integer -index 1 $branch]
set third [expr {[llength $branch] / 3}]
foreach part {west centre east} first [list 0 $third [expr {2 * $third}]] {
    set xs {}
    set ys {}
    foreach register [lrange $branch $first [expr {$first + $third - 1}]] {
        lappend xs [lindex $register 1]
        lappend ys [lindex $register 2]
    }
    dict set islands branch_$part [list [median $xs] [median $ys]]
}

# Table access islands face the mouth of each pair's channel, on the side of the band where most of
# the pair's registers sit. Nothing spare goes inside a channel, whose rows hold the hold buffers.
set band_centre [expr {($band_bottom + $band_top) / 2}]
dict for {phase x} $mouths {
    lassign [unit_centre "g_phase\[$phase\].u_pair" any] pair_x pair_y
    dict set islands table_$phase [list $x [expr {$pair_y < $band_centre ? $band_bottom : $band_top}]]
}

# ISLAND CONTENTS
# Enough for one register bit with a load enable (an AND-OR pair and an inverter make the 2:1 mux,
# since the kit has no mux cell) and a few gates of decode.
set island_cells {
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
    NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
    AO22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_L
}
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]

# PLACEMENT
# Each island is laid out in two rows of about 3.3 um, clear of the band's 2 um halos, and the
# detailed placer then legalizes it with the rest.
set core [[block] getCoreArea]
set island_width [microns 3.3]
set clearance [microns 3.0]
set site [[lindex [[block] getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

proc row_orient {y} {
    foreach row [[block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "no row at y = $y"
}

set list [open $::env(LAYOUT_DIR)/spares.txt w]
puts $list "name master x y island"
set spare_count 0
set spare_area 0.0
dict for {island centre} $islands {
    lassign $centre x y

    # Away from the band, inside the core
    set island_height [expr {2 * $row_height}]
    if {$y > $band_bottom - $clearance - $island_height && $y < $band_top + $clearance + $island_height} {
        set y [expr {$y < $band_centre ? $band_bottom - $clearance - $island_height : $band_top + $clearance + $island_height}]
    }
    set left [expr {max([$core xMin] + $clearance, min($x - $island_width / 2, [$core xMax] - $clearance - $island_width))}]
    set bottom [expr {max([$core yMin] + $clearance, min($y - $island_height / 2, [$core yMax] - $clearance - $island_height))}]
    set left [expr {[$core xMin] + ($left - [$core xMin]) / $site_width * $site_width}]
    set bottom [expr {[$core yMin] + ($bottom - [$core yMin]) / $row_height * $row_height}]

    set low [odb::dbNet_create [block] spare_${island}_low]
    set tie [odb::dbInst_create [block] $tie_master spare_${island}_tie]
    [$tie findITerm L] connect $low
    $tie setDoNotTouch 1

    set cursor $left
    set row_y $bottom
    set index 0
    foreach master_name [concat TIELOx1_ASAP7_75t_L $island_cells] {
        set master [[ord::get_db] findMaster $master_name]
        if {$cursor + [$master getWidth] > $left + $island_width} {
            set cursor $left
            incr row_y $row_height
        }
        if {$index == 0} {
            set inst $tie
        } else {
            set inst [odb::dbInst_create [block] $master spare_${island}_[expr {$index - 1}]]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            # Flops stay free, because the clock tree builder stops on a flop it may not touch.
            if {![string match DFF* $master_name]} {
                $inst setDoNotTouch 1
            }
            puts $list [format "%s %s %.3f %.3f %s" [$inst getName] $master_name \
                [expr {$cursor / 1000.0}] [expr {$row_y / 1000.0}] $island]
            incr spare_count
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
        }
        $inst setOrient [row_orient $row_y]
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        incr cursor [$master getWidth]
        incr index
    }
    $low setDoNotTouch 1
    puts [format "spare island %-16s at %.1f, %.1f um" $island [expr {$left / 1000.0}] [expr {$bottom / 1000.0}]]
}
close $list

# SUMMARY
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
puts [format "spare cells: %d in %d islands, %.1f um2, %.2f%% of %.1f um2 of cells, %.2f%% of the core" \
    $spare_count [dict size $islands] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area \
    [expr {100 * $spare_area / $core_area}]]
if {$spare_count != [dict size $islands] * [llength $island_cells]} {
    error "placed $spare_count spare cells, expected [expr {[dict size $islands] * [llength $island_cells]}]"
}

connect_supplies
check_constraints
save_stage 5_1_spares
