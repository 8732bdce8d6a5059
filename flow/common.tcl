# LIBRARIES
proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::env(SRAM_LEF)
    foreach lib $::env(LIBS) {
        read_liberty $lib
    }
}

# Each stage starts from the last one's database and saves its own in both forms.
proc open_stage {name} {
    read_libraries
    read_db $::env(LAYOUT_DIR)/$name.odb
    read_constraints
}

# The functional constraints, and the layout stages' own budgets for the scan ports.
proc read_stage_sdc {} {
    read_sdc $::env(SDC)
    read_sdc $::env(LAYOUT_SDC)
}

proc read_constraints {} {
    read_stage_sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {name} {
    write_db $::env(LAYOUT_DIR)/$name.odb
    write_def $::env(LAYOUT_DIR)/$name.def
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {value} {
    return [ord::microns_to_dbu $value]
}

# Supplies of every instance must be on VDD and VSS, so a stage that adds cells connects them again.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
    set open {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "unconnected supply pins: [llength $open], first [lrange $open 0 4]"
    }
}

# SETUP CHECK
# Spare flops keep their clock pins tied low until a metal fix puts them to use, so the timer lists
# those pins as unclocked. They are left out of the report, with the warning that counts them, and
# every other line of it still fails the stage.
proc spare_flop_clock {pin} {
    if {![regexp {^(spare_\w+)/CLK$} $pin -> name]} {
        return 0
    }
    set inst [[block] findInst $name]
    return [expr {$inst ne "NULL" && [string match DFF* [[$inst getMaster] getName]]}]
}

proc setup_check_lines {} {
    sta::with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    set spares 0
    set lines {}
    foreach line [split $text \n] {
        if {[spare_flop_clock [string trim $line]]} {
            incr spares
        } elseif {[string trim $line] ne ""} {
            lappend lines $line
        }
    }
    if {$spares} {
        puts "spare flops left out of the setup check: $spares"
        set lines [lsearch -all -inline -not -regexp $lines "^Warning: There (is|are) $spares unclocked register/latch pins?\\.$"]
    }
    return $lines
}

# Every endpoint must be constrained and every register but the spares clocked.
proc check_constraints {} {
    set lines [setup_check_lines]
    if {[llength $lines]} {
        puts [join $lines \n]
        error "check_setup reports unconstrained or unclocked objects"
    }
}
