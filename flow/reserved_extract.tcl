set_thread_count $::env(BACKEND_THREADS)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(LAYOUT_DEF)

# Couplings are kept by pairs of nets, so that those to the top's wires can be told from the rest.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -pairs
write_spef $::env(SPEF)
