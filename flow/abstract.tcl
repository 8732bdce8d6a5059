set out $::env(VIEWS_DIR)
set_thread_count $::env(BACKEND_THREADS)

source flow/common.tcl
read_libraries
read_db $::env(BACKEND_DIR)/final.odb

# NETLIST
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $out/$::env(TOP).v

# ABSTRACT
# Every layer in use is obstructed over the die, then the M7 obstruction is cut back so that each
# reserved track (0, 3, 6 ... from x = 0.016 um) stays free with its spacing on both sides. The
# block's own M7 straps and wires sit on the other two tracks of every three. The M9 obstruction is
# dropped, because the block's only M9 metal is its supply pins, which the top reaches from above
# and which an obstruction over them would hide. The full abstract is kept for the check's failing case.
set full $::env(BACKEND_DIR)/abstract_full.lef
write_abstract_lef -bloat_occupied_layers $full

set die [[ord::get_db_block] getDieArea]
set width [expr {[$die xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set height [expr {[$die yMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set first 0.016
set pitch 0.192
set keep_out 0.048                              ;# half a track and one spacing
set strips {}
for {set track $first} {$track - $keep_out < $width} {set track [expr {$track + $pitch}]} {
    set left [expr {max(0.0, $track + $keep_out)}]
    set right [expr {min($width, $track + $pitch - $keep_out)}]
    if {$right > $left} {
        lappend strips [format "     RECT  %.3f 0 %.3f %.3f ;" $left $right $height]
    }
}

set source [open $full]
set lines [split [read $source] \n]
close $source
set text {}
set in_obstruction 0
set replaced 0
set dropped 0
for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq "OBS"} {
        set in_obstruction 1
    }
    if {$in_obstruction && [string trim $line] in {"LAYER M7 ;" "LAYER M9 ;"}} {
        if {[string trim $line] eq "LAYER M7 ;"} {
            lappend text $line {*}$strips
            incr replaced
        } else {
            incr dropped
        }
        while {[string match "*RECT*" [lindex $lines [expr {$index + 1}]]]} {
            incr index
        }
        continue
    }
    lappend text $line
}
if {$replaced != 1 || $dropped != 1} {
    error "abstract: expected one M7 and one M9 obstruction, found $replaced and $dropped"
}
set target [open $out/$::env(TOP).lef w]
puts -nonewline $target [join $text \n]
close $target
puts "abstract: M7 obstructed in [llength $strips] strips between the reserved tracks, M9 left to the supply pins"
