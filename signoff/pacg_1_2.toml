include = "signoff/pacg.limits.toml"
design = "build/gate_1_2/src/design.json"

[files]
synth = "build/gate_1_2/synth/pacg.v"
def = "build/gate_1_2/backend/final.def"
gds = "build/gate_1_2/backend/final.gds"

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
# acknowledged and every access executes on a known core edge. The runs at core_clk 29.3 ns lie
# outside the clock ratio that the interface description allows for this release, and place their
# transfers and resets where the hazards beyond it cannot arise.
# The short APB resets run holds this release's reset gate to the first access after a release.
[[extra_bench]]
top = "pacg_regs_tb"
files = ["tb/pacg_regs_tb.sv"]
plusargs = ["+test=core_reset", "+test=core_reset +apb_ns=8.9", "+test=core_reset +apb_ns=20", "+test=apb_reset",
            "+test=apb_reset +core_ns=29.3", "+test=tables +core_ns=29.3", "+test=draining +core_ns=29.3", "+test=apb_reset_short"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the protection type of APB4 is accepted and not used, since every register has one access level"

# FROZEN
# Release 1.1's routed layout is the start. One gate is added in place of fill cells, and the router
# takes up and routes again only the nets of its pins.
[frozen]
start = "build/eco/backend/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 adds one gate to release 1.1's routed layout, in front of the bridge's transfer event"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/1.2/pacg.lef"
built = "build/gate_1_2/backend/views/pacg.lef"

[[rebuilt]]
committed = "views/1.2/pacg_*.lib"
built = "build/gate_1_2/backend/views/pacg_*.lib"

# ECO TARGETS
# One gate is added and no other cell changes. Its five input nets and its output are routed again.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 6

# PLANTED FAULTS
# Release 1.0's layout faults and release 1.1's underrun fault, planted in this release's build, and
# the mend's own fault.
[[fault]]
name = "m7_wire_on_reserved_track"
build = "python3 tests/cases/plant_m7_wire.py build/gate_1_2/backend/final.gds build/gate_1_2/backend/final.gds"
command = "python3 scripts/check_m7_reservation --gds build/gate_1_2/backend/final.gds"
says = "FAIL  m7 reservation"

[[fault]]
name = "abstract_fully_obstructed"
build = "cp build/gate_1_2/backend/abstract_full.lef build/gate_1_2/backend/views/pacg.lef"
command = "python3 scripts/check_abstract --lef build/gate_1_2/backend/views/pacg.lef"
says = "FAIL  abstract"

[[fault]]
name = "signal_on_m8"
build = '''awk '/^NETS /{nets=1} nets && !done && sub(/\+ ROUTED M2 /, "+ ROUTED M8 "){done=1} {print}' build/gate_1_2/backend/final.def > build/gate_1_2/backend/planted.def && mv build/gate_1_2/backend/planted.def build/gate_1_2/backend/final.def'''
command = "python3 scripts/check_routing_layers --def build/gate_1_2/backend/final.def --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
says = "FAIL  routing layers"

[[fault]]
name = "all_cells_slvt"
build = '''sed -i -E 's/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)L( \+ (PLACED|FIXED))/\1SL\2/' build/gate_1_2/backend/final.def'''
command = "python3 scripts/check_slvt_share --def build/gate_1_2/backend/final.def --limit 25"
says = "FAIL  slvt share"

# One output register is moved onto the clock root, ahead of the whole tree.
[[fault]]
name = "unbalanced_clock"
build = "make gate-1.2-unbalanced-clock && mv build/gate_1_2/backend/checks/unbalanced.odb build/gate_1_2/backend/final.odb"
command = "make gate-1.2-check-clock-as-built"
needs = ["build/gate_1_2/backend/final.odb"]
says = "FAIL  port registers from mean"

[[fault]]
name = "scan_record_inversion_turned"
build = '''awk '$1 == "chain" && $2 == 7 { $5 = ($5 == "plain" ? "inverted" : "plain") } { print }' build/layout/scan_chains.txt > build/layout/planted.txt && mv build/layout/planted.txt build/layout/scan_chains.txt'''
command = "make gate-1.2-scan-trace-as-built"
needs = ["build/gate_1_2/backend/final.v"]
says = "chain 7: netlist and record disagree on the inversion"

[[fault]]
name = "scan_chain_one_flop_longer"
build = '''make gate-1.2-scan-trace-as-built && awk -F= -v OFS== '$1 == "+chain_length_3" { $2 = $2 + 1 } { print }' build/gate_1_2/scan/expected.f > build/gate_1_2/scan/planted.f && mv build/gate_1_2/scan/planted.f build/gate_1_2/scan/expected.f'''
command = "make gate-1.2-scan-shift-as-built"
needs = ["build/gate_1_2/backend/final.v"]
says = "chain 3: length 570, expected 571"

[[fault]]
name = "scan_chain_inversion_turned"
build = '''make gate-1.2-scan-trace-as-built && awk -F= -v OFS== '$1 == "+chain_inverted_7" { $2 = 1 - $2 } { print }' build/gate_1_2/scan/expected.f > build/gate_1_2/scan/planted.f && mv build/gate_1_2/scan/planted.f build/gate_1_2/scan/expected.f'''
command = "make gate-1.2-scan-shift-as-built"
needs = ["build/gate_1_2/backend/final.v"]
says = "chain 7: inverted output, expected plain"

# The fault edits release 1.1's RTL patch, which the grade's copy applies first. The bench's
# underrun run must catch it, and so must the four-state check, which reads STATUS after each reset.
# The fault edits the RTL patch in eco/, and make applies it to the copy that the bench reads.
[[fault]]
patch = "tests/faults/underrun_kept_through_reset.patch"
build = "make gate-1.2-source"
fails = "bench:run/test=underrun"
release = true

# The mend's RTL patch loses the gate's term in the transfer event. The short APB resets must fail.
[[fault]]
name = "reset_gate_removed"
patch = "tests/faults/reset_gate_removed.patch"
build = "make gate-1.2-source"
command = "make gate-1.2-regs-short"
says = "FAIL  test=apb_reset_short"
release = true
