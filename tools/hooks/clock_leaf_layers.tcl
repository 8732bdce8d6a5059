# The leaf nets of the clock trees keep to M5 and M6 like the trunk. The layer range that
# set_routing_layers gives clocks covers only nets that reach no register, so each leaf net gets
# its own range here.
set leaves {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} {
        lappend leaves [$net getName]
    }
}
set_net_routing -layers M5-M6 [get_nets $leaves]
puts "clock leaf nets kept to M5 and M6: [llength $leaves]"
