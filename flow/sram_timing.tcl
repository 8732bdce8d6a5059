set corner $::env(CORNER)
set check $::env(CHECK)
set_thread_count $::env(BACKEND_THREADS)

source flow/common.tcl
read_libraries
read_db $::env(BACKEND_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

set path_delay [dict get {setup max hold min} $check]
set arrival_property [dict get {setup arrival_max_rise hold arrival_min_rise} $check]
set srams {}
foreach cell [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"] {
    lappend srams [get_full_name $cell]
}
set srams [lsort $srams]
if {[llength $srams] != $::env(SRAM_COUNT)} {
    error "found [llength $srams] instances of $::env(SRAM), expected $::env(SRAM_COUNT)"
}

# PIN CLASSES
set classes {
    address      {addr_in[*]  addr_in[7:0]  to}
    write_data   {wd_in[*]    wd_in[31:0]   to}
    write_enable {we_in       we_in         to}
    chip_enable  {ce_in       ce_in         to}
    read_data    {rd_out[*]   rd_out[31:0]  through}
}

# Worst path of one class at one macro, with the macro's own figure on it: the library check on
# an input, or the clock-to-output arc on the read data.
proc class_path {sram class} {
    set pattern [lindex [dict get $::classes $class] 0]
    set direction [lindex [dict get $::classes $class] 2]
    set arguments [list -$direction [get_pins $sram/$pattern] -path_delay $::path_delay -format full -digits 2]
    sta::with_output_to_variable text {
        report_checks {*}$arguments
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "no $::check path at $sram/$pattern"
    }
    if {$direction eq "to"} {
        if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $::check time" $text -> figure]} {
            error "no library $::check time on the path to $sram/$pattern"
        }
        set figure [expr {abs($figure)}]
    } else {
        set output [string map {[ \\[ ] \\] . \\.} $sram/rd_out]
        if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \[v^\] ${output}\\\[\[0-9\]+\\\] " $text -> figure]} {
            error "no clock-to-output arc on the path through $sram/$pattern"
        }
    }
    return [list $slack $figure]
}

proc class_table {} {
    set table {}
    foreach sram $::srams {
        foreach class [dict keys $::classes] {
            dict set table $sram $class [class_path $sram $class]
        }
    }
    return $table
}

# Late arrival at SS and early arrival at FF, at the SRAM clock pins and over the register tree.
proc clock_arrivals {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $cell] || $cell eq $::env(SRAM)} continue
        set sum [expr {$sum + [get_property $pin $::arrival_property]}]
        incr count
    }
    if {$count < 1000} {
        error "only $count register clock pins found on core_clk"
    }
    set result [dict create registers $count mean [expr {$sum / $count}]]
    foreach sram $::srams {
        dict set result $sram [get_property [get_pins $sram/clk] $::arrival_property]
    }
    return $result
}

# BLOCK ALONE
read_spef $::env(ALONE_SPEF)
set alone [class_table]
set alone_clock [clock_arrivals]

# TOP WIRES ON THE RESERVED TRACKS
read_spef $::env(WIRED_SPEF)
set wired [class_table]
set wired_clock [clock_arrivals]

# VIEW WITHOUT DERATE
# The constraints derate the SRAM cell by 10%. Its own figures are read again with that derate
# taken off, so the report shows the view's values beside the values that were timed.
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */$::env(SRAM)]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$::env(SRAM)]
set view [class_table]

# REPORT
set report [open $::env(REPORT) w]
puts $report "sram timing at $corner, $check"
puts $report "parasitics alone $::env(ALONE_SPEF)"
puts $report "parasitics wired $::env(WIRED_SPEF)"
puts $report ""
puts $report [format "%-30s %-13s %-13s %12s %12s %9s %9s" \
    macro class pins slack_alone slack_wired view_ps timed_ps]
foreach sram $srams {
    foreach class [dict keys $classes] {
        lassign [dict get $alone $sram $class] slack_alone timed
        set slack_wired [lindex [dict get $wired $sram $class] 0]
        set figure [lindex [dict get $view $sram $class] 1]
        puts $report [format "%-30s %-13s %-13s %12.2f %12.2f %9.2f %9.2f" \
            $sram $class [lindex [dict get $classes $class] 1] $slack_alone $slack_wired $figure $timed]
    }
}
puts $report ""
puts $report [format "%-30s %-13s %-13s %12s %12s %9s %9s" \
    macro class pins arrival_alone arrival_wired mean_alone mean_wired]
foreach sram $srams {
    puts $report [format "%-30s %-13s %-13s %12.2f %12.2f %9.2f %9.2f" $sram clock clk \
        [dict get $alone_clock $sram] [dict get $wired_clock $sram] \
        [dict get $alone_clock mean] [dict get $wired_clock mean]]
}
close $report
puts "sram timing at $corner: [llength $srams] macros, [dict get $alone_clock registers] register clock pins"
