read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_db $::env(BACKEND_DIR)/final.odb

set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
set register ""
foreach inst [$block getInsts] {
    if {[string match {g_quarter*u_output.word*} [$inst getName]]} {
        set register $inst
        break
    }
}
set clock [$register findITerm CLK]
$clock disconnect
$clock connect $root
puts "moved [$register getName] to [$root getName]"
write_db $::env(BACKEND_DIR)/checks/unbalanced.odb
