source [file join [file dirname [info script]] pacg_period.sdc]

# RESETS
# Both resets assert asynchronously and are released by a synchronizer in their own domain,
# so their inputs get a one-period bound in place of a clocked budget.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# Release timing is held by the synchronizers, so the asynchronous reset inputs have no hold check.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# APB AND CORE CROSSINGS
# Address, data and direction are held while the request is up, and the request passes a two-flop
# synchronizer, so these paths only need a bound of one core period.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The held words and the synchronizer stage are stable when sampled, so hold does not apply across.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Read data and error are held while the acknowledge is up, and the acknowledge passes a two-flop
# synchronizer, so these paths only need a bound of one core period.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The held words and the synchronizer stage are stable when sampled, so hold does not apply across.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
