source flow/common.tcl
open_stage 2_grid

# SCAN FLOPS
# Every plain flop becomes its SDFH twin of the same size and threshold, with its shift enable on
# scan_en. Synchronizer flops keep their masters and stay out of the chains.
set synchronizers {}
set list [open $::env(SYNTH_DIR)/synchronizers.txt]
foreach line [split [read $list] \n] {
    if {[llength $line]} {
        lappend synchronizers [lindex $line 0]
    }
}
close $list

set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "no net on port scan_en"
}

set swapped 0
set kept 0
foreach inst [[block] getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size flavour]} continue
    set name [$inst getName]
    set synchronizer 0
    foreach prefix $synchronizers {
        if {[string first "$prefix." [string map {\\ {}} $name]] == 0} {
            set synchronizer 1
        }
    }
    if {$synchronizer} {
        incr kept
        continue
    }
    # The scan twin has more pins, so it replaces the flop under the same name.
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create [block] "scan_output_$swapped"]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable

    # Until the chains are stitched by location, each scan input reads its own output, which keeps
    # the pin timed and adds no wire for the placer.
    [$scan findITerm SI] connect [dict get $nets QN]
    incr swapped
}
puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
if {$kept == 0} {
    error "no synchronizer flops found, so the list or the names do not match"
}

connect_supplies
check_constraints
save_stage 3_scan
