include = "signoff/pacg.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pacg.v"
def = "build/backend/final.def"
gds = "build/backend/final.gds"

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

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/pacg.lef"
built = "build/backend/views/pacg.lef"

[[rebuilt]]
committed = "views/pacg_*.lib"
built = "build/backend/views/pacg_*.lib"

# PLANTED FAULTS
# Each is planted in a copy of the project and its build. Layout faults edit the built files in
# that copy by relative path, and their checks run on the files as they stand, so no stage reruns.
# A large built file that only a fault reads is named under needs, so that the copy holds it.
[[fault]]
name = "m7_wire_on_reserved_track"
build = "python3 tests/cases/plant_m7_wire.py build/backend/final.gds build/backend/final.gds"
command = "python3 scripts/check_m7_reservation --gds build/backend/final.gds"
says = "FAIL  m7 reservation"

[[fault]]
name = "abstract_fully_obstructed"
build = "cp build/backend/abstract_full.lef build/backend/views/pacg.lef"
command = "python3 scripts/check_abstract --lef build/backend/views/pacg.lef"
says = "FAIL  abstract"

[[fault]]
name = "signal_on_m8"
build = '''awk '/^NETS /{nets=1} nets && !done && sub(/\+ ROUTED M2 /, "+ ROUTED M8 "){done=1} {print}' build/backend/final.def > build/backend/planted.def && mv build/backend/planted.def build/backend/final.def'''
command = "python3 scripts/check_routing_layers --def build/backend/final.def --lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef"
says = "FAIL  routing layers"

[[fault]]
name = "all_cells_slvt"
build = '''sed -i -E 's/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)L( \+ (PLACED|FIXED))/\1SL\2/' build/backend/final.def'''
command = "python3 scripts/check_slvt_share --def build/backend/final.def --limit 25"
says = "FAIL  slvt share"

# The -o keeps make from remaking the placed DEF, whose stage stamps may differ in the copy.
[[fault]]
name = "amam_macro_turned_upright"
build = '''sed -i -E 's/^( *- g_phase\\\[0\\\]\.u_amam_ram\.u_sram .* \) )FN ;/\1N ;/' build/layout/6_detail.def'''
command = "make -o build/layout/6_detail.def check-floorplan"
needs = ["build/layout/6_detail.def"]
says = "FAIL  macro orientation"

# One output register is moved onto the clock root, ahead of the whole tree.
[[fault]]
name = "unbalanced_clock"
build = "make unbalanced-clock && mv build/backend/checks/unbalanced.odb build/backend/final.odb"
command = "make check-clock-as-built"
needs = ["build/backend/final.odb"]
says = "FAIL  port registers from mean"

[[fault]]
name = "scan_record_inversion_turned"
build = '''awk '$1 == "chain" && $2 == 7 { $5 = ($5 == "plain" ? "inverted" : "plain") } { print }' build/layout/scan_chains.txt > build/layout/planted.txt && mv build/layout/planted.txt build/layout/scan_chains.txt'''
command = "make scan-trace-as-built"
needs = ["build/backend/final.v"]
says = "chain 7: netlist and record disagree on the inversion"

[[fault]]
name = "scan_chain_one_flop_longer"
build = '''make scan-trace-as-built && awk -F= -v OFS== '$1 == "+chain_length_3" { $2 = $2 + 1 } { print }' build/scan/expected.f > build/scan/planted.f && mv build/scan/planted.f build/scan/expected.f'''
command = "make scan-shift-as-built"
needs = ["build/backend/final.v"]
says = "chain 3: length 570, expected 571"

[[fault]]
name = "scan_chain_inversion_turned"
build = '''make scan-trace-as-built && awk -F= -v OFS== '$1 == "+chain_inverted_7" { $2 = 1 - $2 } { print }' build/scan/expected.f > build/scan/planted.f && mv build/scan/planted.f build/scan/expected.f'''
command = "make scan-shift-as-built"
needs = ["build/backend/final.v"]
says = "chain 7: inverted output, expected plain"

# RTL AND MODEL FAULTS
[[fault]]
patch = "tests/faults/status_without_reset.patch"
command = "make sim-xcheck"
says = "is unknown at"

[[fault]]
patch = "tests/faults/pointer_moves_in_gaps.patch"
fails = "bench:run/test=gaps"
release = true

[[fault]]
patch = "tests/faults/word_held_in_gaps.patch"
fails = "bench:run/test=gaps"
release = true

[[fault]]
patch = "tests/faults/coefficient_taps_unbounded.patch"
fails = "bench:run/test=apb"
release = true

[[fault]]
patch = "tests/faults/intake_while_idle.patch"
fails = "bench:run/test=startstop"
release = true

[[fault]]
patch = "tests/faults/outputs_cut_at_stop.patch"
fails = "bench:run/test=startstop"
release = true

[[fault]]
patch = "tests/faults/rounding_truncates.patch"
fails = "bench:run/test=corners"
release = true

[[fault]]
patch = "tests/faults/ready_flag_level.patch"
fails = "bench:run/test=core_reset"
release = true

[[fault]]
patch = "tests/faults/model_table_rounding.patch"
fails = "bench:run/test=slopes"
release = true
