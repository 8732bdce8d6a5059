include = "signoff/pacg_compact.limits.toml"
design = "build/compact/src/design.json"

[files]
synth = "build/compact/synth/pacg.v"
def = "build/compact/backend/final.def"
gds = "build/compact/backend/final.gds"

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

# SLOT
# Release 1.0's routed layout fixes the ports and the order of their pins along each edge. The
# outline and the pins' positions are new, and everything inside is laid out again.
[frozen]
start = "build/backend/final.def"
keep = ["ports", "pin_order"]
reason = "release 3.0 takes a slot a fifth smaller, with the same ports on the same edges in the same order"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/3.0/pacg.lef"
built = "build/compact/backend/views/pacg.lef"

[[rebuilt]]
committed = "views/3.0/pacg_*.lib"
built = "build/compact/backend/views/pacg_*.lib"

# PLANTED FAULTS
# Release 1.0's layout faults, planted in this release's build, and release 1.1's underrun fault.
[[fault]]
name = "m7_wire_on_reserved_track"
build = "python3 tests/cases/plant_m7_wire.py build/compact/backend/final.gds build/compact/backend/final.gds"
command = "python3 scripts/check_m7_reservation --gds build/compact/backend/final.gds"
says = "FAIL  m7 reservation"

[[fault]]
name = "abstract_fully_obstructed"
build = "cp build/compact/backend/abstract_full.lef build/compact/backend/views/pacg.lef"
command = "python3 scripts/check_abstract --lef build/compact/backend/views/pacg.lef"
says = "FAIL  abstract"

[[fault]]
name = "signal_on_m8"
build = '''awk '/^NETS /{nets=1} nets && !done && sub(/\+ ROUTED M2 /, "+ ROUTED M8 "){done=1} {print}' build/compact/backend/final.def > build/compact/backend/planted.def && mv build/compact/backend/planted.def build/compact/backend/final.def'''
command = "python3 scripts/check_routing_layers --def build/compact/backend/final.def --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
says = "FAIL  routing layers"

[[fault]]
name = "all_cells_slvt"
build = '''sed -i -E 's/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)L( \+ (PLACED|FIXED))/\1SL\2/' build/compact/backend/final.def'''
command = "python3 scripts/check_slvt_share --def build/compact/backend/final.def --limit 25"
says = "FAIL  slvt share"

# COMPACT_OLD keeps make from remaking the placed DEF, whose stage stamps may differ in the copy.
[[fault]]
name = "amam_macro_turned_upright"
build = '''sed -i -E 's/^( *- g_phase\\\[0\\\]\.u_amam_ram\.u_sram .* \) )FN ;/\1N ;/' build/compact/layout/6_detail.def'''
command = "make compact-check-floorplan COMPACT_OLD=build/compact/layout/6_detail.def"
needs = ["build/compact/layout/6_detail.def"]
says = "FAIL  macro orientation"

# One output register is moved onto the clock root, ahead of the whole tree.
[[fault]]
name = "unbalanced_clock"
build = "make compact-unbalanced-clock && mv build/compact/backend/checks/unbalanced.odb build/compact/backend/final.odb"
command = "make compact-check-clock-as-built"
needs = ["build/compact/backend/final.odb"]
says = "FAIL  port registers from mean"

[[fault]]
name = "scan_record_inversion_turned"
build = '''awk '$1 == "chain" && $2 == 7 { $5 = ($5 == "plain" ? "inverted" : "plain") } { print }' build/compact/layout/scan_chains.txt > build/compact/layout/planted.txt && mv build/compact/layout/planted.txt build/compact/layout/scan_chains.txt'''
command = "make compact-scan-trace-as-built"
needs = ["build/compact/backend/final.v"]
says = "chain 7: netlist and record disagree on the inversion"

[[fault]]
name = "scan_chain_one_flop_longer"
build = '''make compact-scan-trace-as-built && awk -F= -v OFS== '$1 == "+chain_length_3" { $2 = $2 + 1 } { print }' build/compact/scan/expected.f > build/compact/scan/planted.f && mv build/compact/scan/planted.f build/compact/scan/expected.f'''
command = "make compact-scan-shift-as-built"
needs = ["build/compact/backend/final.v"]
says = "chain 3: length 570, expected 571"

[[fault]]
name = "scan_chain_inversion_turned"
build = '''make compact-scan-trace-as-built && awk -F= -v OFS== '$1 == "+chain_inverted_7" { $2 = 1 - $2 } { print }' build/compact/scan/expected.f > build/compact/scan/planted.f && mv build/compact/scan/planted.f build/compact/scan/expected.f'''
command = "make compact-scan-shift-as-built"
needs = ["build/compact/backend/final.v"]
says = "chain 7: inverted output, expected plain"

# The fault edits release 1.1's RTL patch, which this release's copy applies first. The bench's
# underrun run must catch it, and so must the four-state check, which reads STATUS after each reset.
[[fault]]
patch = "tests/faults/underrun_kept_through_reset.patch"
build = "make compact-source"
fails = "bench:run/test=underrun"
release = true

[[fault]]
name = "underrun_kept_through_reset_xcheck"
patch = "tests/faults/underrun_kept_through_reset.patch"
build = "make compact-source"
command = "make compact-sim-xcheck"
says = "a bit that it reads is unknown at"
release = true
