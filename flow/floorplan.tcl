source flow/common.tcl

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_constraints

# OUTLINE
# The core follows from 46% starting utilization: synthesized cell area, with every flop counted at
# the area of its scan twin, plus the macros, over the core area, at a width of 1.6 times the height.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour]
        set area [expr {[$twin getWidth] * [$twin getHeight] / 1.0e6}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}
# The outline was frozen with the RTL: 46% of the frozen netlist's 6,102 um2 at 1.6 to 1, on whole
# sites and rows, is a core of 145.692 x 90.99 um. Later netlists keep it, and the utilization that
# they give is printed and held near 46% by the floorplan check. A smaller slot sets its own core.
set site_width 0.054
set row_height 0.27
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
puts [format "outline: cells %.1f um2 with %d scan flops, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $flops $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# The margin leaves room for the pins' escapes, and keeps rows and the M4 pin grid of the SRAMs in step.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# M7 RESERVATION
# The top owns M7 tracks 0, 3, 6 ... counted from the first track inside the die (x = 0.016 um),
# so only tracks 1 and 2 of every three are made. The grid stage obstructs the reserved ones.
set m7_first 0.016
set m7_pitch 0.064
make_tracks M7 -x_offset [expr {$m7_first + $m7_pitch}] -x_pitch [expr {3 * $m7_pitch}] -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset [expr {$m7_first + 2 * $m7_pitch}] -x_pitch [expr {3 * $m7_pitch}] -y_offset 0.016 -y_pitch 0.064

# SRAM BAND
set arrangement $::env(SRAM_ARRANGEMENT)
if {$arrangement eq "pairs"} {
    # Each phase's pair has its AM-AM macro mirrored and its AM-PM macro upright, so both pin edges
    # face the channel between them. Pairs meet on their pinless edges, and the outer macros are
    # flush with the core. The channel is 261 sites plus the two halos (18.09 um at 2 um), so that the
    # rows inside it keep at least 260 sites (14.04 um) whatever the macros' offset from the site grid.
    # A narrow core gives the pairs a fixed gap instead, and the channels take the rest of the width.
    set halo $::env(MACRO_HALO)
    set macro_width 8.36
    set macro_height 42.0
    set inner_halo $halo
    if {$::env(SRAM_PAIR_GAP) ne ""} {
        set pair_gap $::env(SRAM_PAIR_GAP)
        set channel [expr {($core_width - 3 * $pair_gap) / 4.0 - 2 * $macro_width}]
        set pair_width [expr {2 * $macro_width + $channel}]
    } else {
        set channel [expr {261 * $site_width + 2 * $halo}]
        if {4 * (2 * $macro_width + $channel) > $core_width} {
            # A narrow outline takes the fallback channel of 14 um with no halo inside it.
            set channel [expr {261 * $site_width}]
            set inner_halo 0.0
        }
        set pair_width [expr {2 * $macro_width + $channel}]
        set pair_gap [expr {($core_width - 4 * $pair_width) / 3.0}]
    }
    if {$channel - 2 * $inner_halo < 14.04} {
        error [format "SRAM channels of %.3f um leave rows under 14.04 um inside %.2f um halos" $channel $inner_halo]
    }

    # The band sits in the middle of the core unless the outline gives its height, always on a multiple
    # of 2.16 um from the die's origin, so that the SRAM pins meet M4 tracks and the band's lower edge
    # meets a row boundary.
    if {$::env(BAND_Y) ne ""} {
        set band_y $::env(BAND_Y)
    } else {
        set band_y [expr {2.16 * round(($margin + ($core_height - $macro_height) / 2.0) / 2.16)}]
    }
    if {abs($band_y / 2.16 - round($band_y / 2.16)) > 1e-6} {
        error "SRAM band at $band_y um is not on the 2.16 um grid"
    }

    set placed 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
        if {![regexp {g_phase\\?\[(\d)\\?\]\\?\.u_(amam|ampm)_ram} [$inst getName] -> phase table]} {
            error "SRAM [$inst getName] is not one of the phase pairs"
        }
        set pair_x [expr {$margin + $phase * ($pair_width + $pair_gap)}]
        if {$table eq "amam"} {
            set x $pair_x
            set orientation MY
        } else {
            set x [expr {$pair_x + $macro_width + $channel}]
            set orientation R0
        }
        place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $band_y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        incr placed
    }
    if {$placed != 8} {
        error "expected 8 SRAMs, placed $placed"
    }
} else {
    # WIDE SRAMS
    # One 64-bit macro per phase, whose pins lie on its west edge in R0. In the own arrangement each
    # macro stands upright at the east end of a quarter of the core, so that its pin edge faces the
    # channel to its west, which holds that phase's table registers. In the shared arrangement the
    # macros of phases 0 and 1, and of 2 and 3, face each other across one channel twice as wide,
    # and the two pairs meet on their pinless edges.
    set halo $::env(MACRO_HALO)
    set inner_halo $halo
    set macro_height 42.0
    set master [[ord::get_db] findMaster $::env(SRAM)]
    set macro_width [expr {[$master getWidth] / 1000.0}]
    set band_y $::env(BAND_Y)
    if {abs($band_y / 2.16 - round($band_y / 2.16)) > 1e-6} {
        error "SRAM band at $band_y um is not on the 2.16 um grid"
    }
    set pair_gap 0
    switch $arrangement {
        own {
            set slot [expr {$core_width / 4.0}]
            set channel [expr {$slot - $macro_width}]
        }
        shared {
            set gap $::env(SRAM_PAIR_GAP)
            set slot [expr {($core_width - $gap) / 2.0}]
            set channel [expr {$slot - 2 * $macro_width}]
        }
        default {
            error "unknown SRAM arrangement $arrangement"
        }
    }
    if {$channel - 2 * $halo < 14.04} {
        error [format "SRAM channels of %.3f um leave rows under 14.04 um inside %.2f um halos" $channel $halo]
    }
    puts [format "SRAM arrangement %s: channels of %.3f um, band at %.2f um" $arrangement $channel $band_y]

    set placed 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
        if {![regexp {g_phase\\?\[(\d)\\?\]\\?\.u_table_ram} [$inst getName] -> phase]} {
            error "SRAM [$inst getName] is not one of the phase macros"
        }
        if {$arrangement eq "own"} {
            set x [expr {$margin + ($phase + 1) * $slot - $macro_width}]
            set orientation R0
        } elseif {$phase % 2 == 0} {
            set x [expr {$margin + ($phase / 2) * ($slot + $gap)}]
            set orientation MY
        } else {
            set x [expr {$margin + ($phase / 2) * ($slot + $gap) + $slot - $macro_width}]
            set orientation R0
        }
        place_macro -macro_name [$inst getName] -location [list [format %.3f $x] $band_y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        incr placed
    }
    if {$placed != 4} {
        error "expected 4 SRAMs, placed $placed"
    }
    if {$arrangement eq "shared"} {
        set gap_left [expr {$margin + $slot}]
        odb::dbBlockage_create [block] [microns $gap_left] [microns [expr {$band_y - $halo}]] \
            [microns [expr {$gap_left + $gap}]] [microns [expr {$band_y + $macro_height + $halo}]]
    }
}

# KEEP-OUTS
# Halos around each macro, and a blockage over any gap between pairs whose rows would be shorter than
# 14 um and could get no tap.
set macros {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set facing [expr {[[$inst getMaster] getName] eq $::env(SRAM) && $inner_halo == 0.0}]
    set left [expr {[$inst getOrient] eq "R0" && $facing ? 0 : [microns $halo]}]
    set right [expr {[$inst getOrient] eq "MY" && $facing ? 0 : [microns $halo]}]
    odb::dbBlockage_create [block] [expr {[$box xMin] - $left}] [expr {[$box yMin] - [microns $halo]}] \
        [expr {[$box xMax] + $right}] [expr {[$box yMax] + [microns $halo]}]
}
if {$pair_gap > 0 && $pair_gap - 2 * $halo < 14.0} {
    for {set phase 0} {$phase < 3} {incr phase} {
        set gap_left [expr {$margin + $phase * ($pair_width + $pair_gap) + $pair_width}]
        odb::dbBlockage_create [block] [microns $gap_left] [microns [expr {$band_y - $halo}]] \
            [microns [expr {$gap_left + $pair_gap}]] [microns [expr {$band_y + $macro_height + $halo}]]
    }
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $inner_halo -halo_width_y $halo

# PINS
set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

if {$::env(PIN_LEF) ne ""} {
    # Every signal pin on the layer and at the centre that a released LEF gives it, so that the block
    # keeps that release's slot whatever its SRAM band.
    set lef [open $::env(PIN_LEF)]
    set pin ""
    set placed_pins 0
    foreach line [split [read $lef] "\n"] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN { set pin [lindex $words 1]; set layer "" }
            LAYER { set layer [lindex $words 1] }
            USE { if {[lindex $words 1] in {POWER GROUND}} { set pin "" } }
            RECT {
                if {$pin ne ""} {
                    lassign [lrange $words 1 4] x1 y1 x2 y2
                    place_pin -pin_name $pin -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] \
                        [expr {($y1 + $y2) / 2.0}]] -force_to_die_boundary
                    incr placed_pins
                    set pin ""
                }
            }
        }
    }
    close $lef
    set signal_pins [llength [lsearch -all -inline -not -regexp [lmap term [[block] getBTerms] {$term getSigType}] {POWER|GROUND}]]
    if {$placed_pins != $signal_pins} {
        error "placed $placed_pins pins from $::env(PIN_LEF), the block has $signal_pins"
    }
    puts "pins: $placed_pins from $::env(PIN_LEF)"
} else {
    proc place_edge_pins {names layer edge from to} {
        set count [llength $names]
        set step [expr {($to - $from) / double($count)}]
        set index 0
        foreach name $names {
            set along [expr {$from + ($index + 0.5) * $step}]
            switch $edge {
                south { set location [list $along 0] }
                north { set location [list $along $::die_height] }
                west  { set location [list 0 $along] }
                east  { set location [list $::die_width $along] }
            }
            place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
            incr index
        }
    }

    proc bus {name width} {
        set bits {}
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend bits "$name\[$bit\]"
        }
        return $bits
    }

    # South: the PA array driver takes physical cell m of phase k at slot 4*m + k, west to east.
    set south {}
    for {set slot 0} {$slot < 528} {incr slot} {
        set cell [expr {$slot / 4}]
        set phase [expr {$slot % 4}]
        lappend south "pa_word\[[expr {132 * $phase + $cell}]\]"
    }
    lappend south pa_valid
    if {$::env(SOUTH_PIN_PITCH) eq ""} {
        place_edge_pins $south M5 south $core_left $core_right
    } else {
        # A driver drawn to one pitch needs every step equal, so the pins sit on M5 tracks at exactly
        # that pitch, centred on the edge, with the middle pin on the track nearest the centre.
        set pitch $::env(SOUTH_PIN_PITCH)
        set middle [expr {([llength $south] - 1) / 2}]
        set centre [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
        set index 0
        foreach name $south {
            set x [expr {$centre + ($index - $middle) * $pitch}]
            place_pin -pin_name $name -layer M5 -location [list [format %.3f $x] 0] -force_to_die_boundary
            incr index
        }
    }

    # North: the amplitude feeds every multiplier, the phase goes to the interpolator in the north-east.
    place_edge_pins [concat dfe_valid [bus dfe_amp 12]] M5 north \
        [expr {$core_left + 0.35 * $core_width}] [expr {$core_left + 0.55 * $core_width}]
    place_edge_pins [bus dfe_phase 14] M5 north \
        [expr {$core_left + 0.75 * $core_width}] [expr {$core_left + 0.95 * $core_width}]

    # East: phase words below the SRAM band.
    place_edge_pins [concat [bus pm_phase 56] pm_valid] M4 east [expr {$core_bottom + 2}] [expr {$band_y - 4}]

    # West: the APB port north of the band, core clock and reset just above it, scan below it.
    set apb_in [concat apb_psel apb_penable apb_pwrite [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_pstrb 4] [bus apb_pprot 3]]
    set apb_out [concat [bus apb_prdata 32] apb_pready apb_pslverr]
    set band_top [expr {$band_y + $macro_height}]
    place_edge_pins [concat {scan_in[7]} {scan_out[7]} $apb_in $apb_out] M4 west [expr {$band_top + 6}] [expr {$core_top - 2}]
    place_edge_pins {core_clk core_rst_n apb_clk apb_rst_n} M6 west [expr {$band_top + 1}] [expr {$band_top + 5}]
    set scan_pins [list scan_en test_mode]
    for {set chain 0} {$chain < 7} {incr chain} {
        lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    place_edge_pins $scan_pins M4 west [expr {$core_bottom + 4}] [expr {$band_y - 4}]
}

# MACRO CHECK
# Every macro must lie inside the core, on the manufacturing grid, apart from every other one.
set core [[block] getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] is outside the core"
    }
    if {[$box xMin] % 1 || [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] is not fixed on the grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
            error "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

connect_supplies
check_constraints
save_stage 1_floorplan
