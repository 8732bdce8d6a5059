set_thread_count $::env(BACKEND_THREADS)

source flow/common.tcl
read_libraries
read_db $::env(BACKEND_DIR)/final.odb
read_spef $::env(PARASITICS)

# MODE CONSTRAINTS
# The mode's own file is read whole, driving cells included. Its port budgets then name the
# register nearest the mean clock arrival of this layout as their reference pin.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(MODE_SDC_OUT)
