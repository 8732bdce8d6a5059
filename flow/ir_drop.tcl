set out $::env(IR_DIR)
set_thread_count $::env(BACKEND_THREADS)
file mkdir $out

source flow/common.tcl
read_libraries
read_db $::env(BACKEND_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# RESISTANCE
# The platform gives M8 and M9 no resistance. They take 0.01 kohm/um at the least width (0.4 ohm a
# square), which is what the sign-off drop analysis uses for both.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set_layer_rc -via V8 -resistance 6.3e-3

# POWER
# The timer's own activity: 0.1 transitions a period at the inputs, propagated through the logic.
# Each SRAM gets the limit's power on top of what its view gives.
set sram_power [expr {$::env(SRAM_POWER_MW) * 1e-3}]
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM)} continue
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + $sram_power}]
    incr srams
}
report_power > $out/power.rpt
set total [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] + $srams * $sram_power}]

# SOURCES
# Each rail is fed over its M9 pins, at a point every 2.16 um along each pin.
set supply $::env(SUPPLY_VOLTAGE)
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {net voltage} [list VDD $supply VSS 0.0] {
    set file [open $out/$net.vsrc w]
    set points 0
    foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M9"} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
                for {set y [expr {[$box yMin] / double($dbu) + 1.08}]} {$y < [$box yMax] / double($dbu)} {set y [expr {$y + 2.16}]} {
                    puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $voltage]
                    incr points
                }
            }
        }
    }
    close $file
    if {$points == 0} {
        error "no M9 pin of $net to feed the grid from"
    }
}

# DROP
set lines [list [format "power %.2f mW, with %.1f mW added to each of %d SRAMs" [expr {$total * 1e3}] \
    [expr {$sram_power * 1e3}] $srams]]
set failed 0
foreach net {VDD VSS} {
    sta::with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv
    }
    puts $text
    if {![regexp {Worstcase IR drop:\s+([-0-9.eE]+)\s*V} $text -> drop]} {
        error "no worst drop found in the report of $net"
    }
    set percent [expr {100.0 * $drop / $supply}]
    lappend lines [format "%s: worst drop %.2f mV, %.3f%% of %.2f V" $net [expr {$drop * 1e3}] $percent $supply]
    if {$percent > $::env(IR_LIMIT)} {
        incr failed
    }
}
set summary [open $out/ir_drop.rpt w]
puts $summary [join $lines \n]
close $summary
puts [join $lines \n]
if {$failed} {
    error "static drop over $::env(IR_LIMIT)% on $failed rails"
}
