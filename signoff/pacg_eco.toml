include = "signoff/pacg.limits.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/pacg.v"
def = "build/eco/backend/final.def"
gds = "build/eco/backend/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pacg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pacg_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.sync", "u_core_ready_sync.sync"]
modes = ["func"]
reason = "core reset, asserted at once and released by a synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset_sync.sync"]
modes = ["func"]
reason = "APB reset, asserted at once and released by a synchronizer on apb_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_control.acknowledge"]
reason = "four-phase request and acknowledge handshake of the register interface"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_data", "u_apb_bridge.request_strobe", "u_apb_bridge.request_write"]
reason = "held while the request is up, and loaded by the core only once its request synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_data", "u_control.response_error"]
reason = "held while the acknowledge is up, and loaded by the APB side only once its acknowledge synchronizer shows it"

# REGISTER INTERFACE BENCH
# Runs away from the specified clock ratio reach the handshake's timing. At apb_clk 8.9 ns the
# reset guard of 31 core cycles still outlasts three APB periods, at 20 ns a request left up
# outlasts it, and at core_clk 29.3 ns the APB side reads each response as soon as it is
# acknowledged and every access executes on a known core edge. The runs at 20 ns and 29.3 ns lie
# outside the clock ratio that the interface description allows, and place their transfers and
# resets where the hazards beyond it cannot arise.
[[extra_bench]]
top = "pacg_regs_tb"
files = ["tb/pacg_regs_tb.sv"]
plusargs = ["+test=core_reset", "+test=core_reset +apb_ns=8.9", "+test=core_reset +apb_ns=20", "+test=apb_reset",
            "+test=apb_reset +core_ns=29.3", "+test=tables +core_ns=29.3", "+test=draining +core_ns=29.3"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the protection type of APB4 is accepted and not used, since every register has one access level"

# FROZEN
# Release 1.0's routed layout is the start. Only spare cells and wires below M6 may change.
[frozen]
start = "build/backend/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_table_2_10"]
reason = "the spare flop that holds the underrun flag joins the clock tree on the leaf of the input stage"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/1.1/pacg.lef"
built = "build/eco/backend/views/pacg.lef"

[[rebuilt]]
committed = "views/1.1/pacg_*.lib"
built = "build/eco/backend/views/pacg_*.lib"

# ECO TARGETS
# A metal-only change: no cell is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 11 new nets and the 12 nets that they tap or that lost a tie, with room for neighbours that
# the router moves below M6.
[[goal]]
figure = "nets_rerouted"
max = 40

# PLANTED FAULTS
# The fault edits the RTL patch in eco/, and make applies it to the copy that the bench reads.
[[fault]]
patch = "tests/faults/underrun_kept_through_reset.patch"
build = "make eco-source"
fails = "bench:run/test=underrun"
release = true
