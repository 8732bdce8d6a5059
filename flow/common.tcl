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

# Every endpoint must be constrained and every register clocked.
proc check_constraints {} {
    sta::with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    }
    if {[string trim $text] ne ""} {
        puts $text
        error "check_setup reports unconstrained or unclocked objects"
    }
}
