include = "signoff/pacg_compact.limits.toml"
design = "build/compact/src/design.json"

[files]
synth = "build/compact/synth/pacg.v"
def = "build/leakage/backend/final.def"
gds = "build/leakage/backend/final.gds"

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

# THRESHOLD SWAP
# Release 3.0's routed layout with data path cells moved to higher threshold flavors. Every cell
# keeps its place and size, and every wire, via and pin stays.
[frozen]
start = "build/compact/backend/final.def"
keep = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 3.1 changes only the threshold flavor of standard cells in release 3.0's routed layout"

# LEAKAGE
# Sign-off's leakage less the eight SRAMs' own, 8 x 0.1289 mW in its per-instance report, held to
# half of release 3.0's 0.07139 mW.
[[goal]]
figure = "cell_leakage_mw"
value = "leakage_power_mw - 1.0312"
max = 0.0356

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/3.1/pacg.lef"
built = "build/leakage/backend/views/pacg.lef"

[[rebuilt]]
committed = "views/3.1/pacg_*.lib"
built = "build/leakage/backend/views/pacg_*.lib"

# PLANTED FAULTS
# Release 3.0's faults in this release's build. The macro is turned in the routed layout, since the
# swap keeps release 3.0's placed database, and the frozen check must catch it. One swapped cell
# moved by a site is the fault that such a swap could make.
[[fault]]
name = "m7_wire_on_reserved_track"
build = "python3 tests/cases/plant_m7_wire.py build/leakage/backend/final.gds build/leakage/backend/final.gds"
command = "python3 scripts/check_m7_reservation --gds build/leakage/backend/final.gds"
says = "FAIL  m7 reservation"

[[fault]]
name = "abstract_fully_obstructed"
build = "cp build/leakage/backend/abstract_full.lef build/leakage/backend/views/pacg.lef"
command = "python3 scripts/check_abstract --lef build/leakage/backend/views/pacg.lef"
says = "FAIL  abstract"

[[fault]]
name = "signal_on_m8"
build = '''awk '/^NETS /{nets=1} nets && !done && sub(/\+ ROUTED M2 /, "+ ROUTED M8 "){done=1} {print}' build/leakage/backend/final.def > build/leakage/backend/planted.def && mv build/leakage/backend/planted.def build/leakage/backend/final.def'''
command = "python3 scripts/check_routing_layers --def build/leakage/backend/final.def --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
says = "FAIL  routing layers"

[[fault]]
name = "all_cells_slvt"
build = '''sed -i -E 's/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)(L|R)( \+ (PLACED|FIXED))/\1SL\3/' build/leakage/backend/final.def'''
command = "python3 scripts/check_slvt_share --def build/leakage/backend/final.def --limit 25"
says = "FAIL  slvt share"

[[fault]]
name = "amam_macro_turned_upright"
build = '''sed -i -E 's/^( *- g_phase\\\[0\\\]\.u_amam_ram\.u_sram .* \) )FN ;/\1N ;/' build/leakage/backend/final.def'''
fails = "frozen"

[[fault]]
name = "swapped_cell_moved_one_site"
build = "python3 tests/cases/move_swapped_cell.py build/leakage/backend/final.def build/leakage/backend/vt_swaps.tsv 54"
fails = "frozen"
needs = ["build/leakage/backend/vt_swaps.tsv"]

# One output register is moved onto the clock root, ahead of the whole tree.
[[fault]]
name = "unbalanced_clock"
build = "make leakage-unbalanced-clock && mv build/leakage/backend/checks/unbalanced.odb build/leakage/backend/final.odb"
command = "make leakage-check-clock-as-built"
needs = ["build/leakage/backend/final.odb"]
says = "FAIL  port registers from mean"

[[fault]]
name = "scan_record_inversion_turned"
build = '''awk '$1 == "chain" && $2 == 7 { $5 = ($5 == "plain" ? "inverted" : "plain") } { print }' build/compact/layout/scan_chains.txt > build/compact/layout/planted.txt && mv build/compact/layout/planted.txt build/compact/layout/scan_chains.txt'''
command = "make leakage-scan-trace-as-built"
needs = ["build/leakage/backend/final.v"]
says = "chain 7: netlist and record disagree on the inversion"

[[fault]]
name = "scan_chain_one_flop_longer"
build = '''make leakage-scan-trace-as-built && awk -F= -v OFS== '$1 == "+chain_length_3" { $2 = $2 + 1 } { print }' build/leakage/scan/expected.f > build/leakage/scan/planted.f && mv build/leakage/scan/planted.f build/leakage/scan/expected.f'''
command = "make leakage-scan-shift-as-built"
needs = ["build/leakage/backend/final.v"]
says = "chain 3: length 570, expected 571"

[[fault]]
name = "scan_chain_inversion_turned"
build = '''make leakage-scan-trace-as-built && awk -F= -v OFS== '$1 == "+chain_inverted_7" { $2 = 1 - $2 } { print }' build/leakage/scan/expected.f > build/leakage/scan/planted.f && mv build/leakage/scan/planted.f build/leakage/scan/expected.f'''
command = "make leakage-scan-shift-as-built"
needs = ["build/leakage/backend/final.v"]
says = "chain 7: inverted output, expected plain"

# The fault edits release 1.1's RTL patch, which release 3.0's copy applies first. The bench's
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
