set corner $::env(CORNER)
set out $::env(VIEWS_DIR)
set_thread_count $::env(BACKEND_THREADS)

source flow/common.tcl
read_libraries
read_db $::env(BACKEND_DIR)/final.odb

# The constraints are a copy without the driving cell of the inputs, which the model would
# otherwise count into every arc from the clock port.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# PARASITICS
# The corner's parasitics come from the copy of the layout with the top's M7 wires in place.
file copy -force $::env(PARASITICS) $out/$::env(TOP)_$corner.spef
read_spef $out/$::env(TOP)_$corner.spef

# TIMING MODEL
# Each corner is written in a session of its own. With several corners loaded, every model takes
# the slow corner's clock-to-output, which would hide hold misses at the top.
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $out/$::env(TOP)_$corner.lib
