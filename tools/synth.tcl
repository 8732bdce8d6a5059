set out $env(SYNTH_DIR)
file mkdir $out

set_thread_count $env(THREADS)

# LIBRARIES
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
    read_lef $lef
}

# Scan swap needs an SDFH twin for every flop, so only QN flops on the rising edge are used.
# Flops and clock gates stay in the main threshold, and scan flops come in after the floorplan.
set_dont_use $env(DONT_USE_CELLS)

# REGISTERS
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
# TAPS is the RTL's own unless a run sets it, as the sign-off does.
if {$env(TAPS) ne ""} {
    read_rtl -parameter TAPS=$env(TAPS)
}
read_rtl -top $env(TOP) {*}$env(RTL_FILES)
# Synchronizers stay whole and are listed, so that the scan flow can leave their flops out. Nothing
# may pass their ports: merged into the logic behind it, the test-mode reset mux kept a consensus
# term through which the raw reset reached the bridge's registers in functional mode.
if {$env(SYNTH_HIERARCHY)} {
    set_keep_hierarchy -all
} else {
    set_keep_hierarchy -ports $env(SYNCHRONIZERS)
}
link_design
set list [open $out/synchronizers.txt w]
foreach module $env(SYNCHRONIZERS) {
    foreach cell [get_cells -hierarchical -filter "ref_name == $module"] {
        puts $list "[get_full_name $cell] $module"
    }
}
close $list
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# An always-enabled clock gate would be removed otherwise.
set_dont_touch [get_cells -hierarchical -filter "ref_name == $env(CLOCK_GATE_CELL)"]

synthesize -stages $out/stages

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_cell_usage -flat > $out/cells_flat.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt

write_netlist -flat $out/$env(TOP).v
