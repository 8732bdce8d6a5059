set corner $::env(CORNER)
set skew_limit $::env(SKEW_LIMIT)
set spread_limit $::env(PORT_SPREAD_LIMIT)
set insertion_limit $::env(INSERTION_LIMIT)

set_thread_count $::env(BACKEND_THREADS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ARRIVALS
# The late rising arrival at each register clock pin, clock gates and SRAMs aside.
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $value
}

set registers {}
set srams {}
foreach pin [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    if {[string match fakeram* $cell]} {
        dict set srams [get_full_name $pin] [arrival $pin]
        continue
    }
    dict set registers [get_full_name $pin] [arrival $pin]
}
if {[dict size $registers] < 1000} {
    error "only [dict size $registers] register clock pins found on core_clk"
}

proc stats {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $high $mean]
}
lassign [stats [dict values $registers]] low high mean
set skew [expr {$high - $low}]

# PORT REGISTERS
# Registers that take data from a core_clk input or give it to a core_clk output.
set inputs [get_ports {dfe_valid dfe_amp[*] dfe_phase[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set outputs [get_ports {pa_word[*] pa_valid pm_phase[*] pm_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set port_registers {}
set ends [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]]
foreach cell [get_cells -of_objects [get_pins $ends]] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        set name [get_full_name $pin]
        if {[dict exists $registers $name]} {
            dict set port_registers $name [dict get $registers $name]
        }
    }
}
if {[dict size $port_registers] < 500} {
    error "only [dict size $port_registers] port registers found"
}
lassign [stats [dict values $port_registers]] port_low port_high port_mean
set spread [expr {max($port_high - $port_mean, $port_mean - $port_low)}]

# RESULT
set failures 0
proc result {name value limit unit} {
    set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
    puts [format "%-4s  %-28s %8.1f %s (limit %s)" $verdict $name $value $unit $limit]
    if {$verdict eq "FAIL"} {
        incr ::failures
    }
}
puts "clock tree of core_clk at $corner: [dict size $registers] registers, [dict size $port_registers] on port paths"
puts [format "      arrival at registers       %8.1f to %.1f ps, mean %.1f ps" $low $high $mean]
puts [format "      arrival at port registers  %8.1f to %.1f ps, mean %.1f ps" $port_low $port_high $port_mean]
dict for {name value} $srams {
    puts [format "      SRAM %-50s %8.1f ps" $name $value]
}
result "register skew" $skew $skew_limit ps
result "insertion delay (latest)" $high $insertion_limit ps
result "port registers from mean" $spread $spread_limit ps
if {$failures} {
    error "clock tree check failed at $corner"
}
