SCAN_DIR := build/scan
SCAN_NETLIST := $(BACKEND_DIR)/final.v
SCAN_TIMEOUT := 600

# CELL MODELS
# Models come from the Liberty files, since the kit has Verilog only for RVT. Clock gates get
# none from the libraries, so the project's own clock gate and SRAM models are added.
SCAN_CELL_LIBS := $(filter-out $(SRAM_LIB),$(SS_LIBS))
SCAN_MODELS := $(SCAN_DIR)/cells.v models/$(CLOCK_GATE_CELL).sv models/$(SRAM).sv

$(SCAN_DIR)/cells.v: $(SCAN_CELL_LIBS)
	@mkdir -p $(SCAN_DIR)
	gatesyn models $(foreach lib,$(SCAN_CELL_LIBS),--lib $(lib)) -o $@ > $(SCAN_DIR)/models.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/models.log; exit 1; }

# EXPECTED CHAINS
$(SCAN_DIR)/expected.f: $(SCAN_NETLIST) $(LAYOUT_DIR)/scan_chains.txt tests/scan/trace_chains.py $(SCAN_MODELS)
	python3 tests/scan/trace_chains.py --netlist $(SCAN_NETLIST) --record $(LAYOUT_DIR)/scan_chains.txt \
	    --models $(SCAN_MODELS) --output $@

# SHIFT SIMULATION
# The simulation is four-state and every flop starts unknown. A run passes only on a zero exit
# and a last line of PASS.
scan_shift = timeout $(SCAN_TIMEOUT) poppy sim --timescale 1ns/1ps --top scan_shift_tb --threads 3 --build-threads 3 \
    tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SCAN_MODELS) -f $(1) > $(2) 2>&1

scan_shift_check = $(call scan_shift,$(1),$(SCAN_DIR)/shift.log); status=$$?; \
    grep -E '^(chain|PASS|FAIL|ERROR)' $(SCAN_DIR)/shift.log; \
    test $$status -eq 0 && tail -1 $(SCAN_DIR)/shift.log | grep -q '^PASS  scan shift'

.PHONY: scan-shift scan-shift-fails
scan-shift: $(SCAN_DIR)/expected.f
	@$(call scan_shift_check,$<)

# One chain is expected one flop longer, and another with the opposite inversion. Each run must
# fail on that chain's own check. The trace must also refuse a stitch record with one chain's
# inversion turned.
scan-shift-fails: $(SCAN_DIR)/expected.f
	awk '$$1 == "chain" && $$2 == 7 { $$5 = ($$5 == "plain" ? "inverted" : "plain") } { print }' \
	    $(LAYOUT_DIR)/scan_chains.txt > $(SCAN_DIR)/turned_record.txt
	test "$$(diff $(LAYOUT_DIR)/scan_chains.txt $(SCAN_DIR)/turned_record.txt | grep -c '^>')" = 1
	! python3 tests/scan/trace_chains.py --netlist $(SCAN_NETLIST) --record $(SCAN_DIR)/turned_record.txt \
	    --models $(SCAN_MODELS) --output $(SCAN_DIR)/turned_record.f > $(SCAN_DIR)/turned_record.log 2>&1
	grep '^chain 7: netlist and record disagree on the inversion' $(SCAN_DIR)/turned_record.log
	awk -F= -v OFS== '$$1 == "+chain_length_3" { $$2 = $$2 + 1 } { print }' $< > $(SCAN_DIR)/wrong_length.f
	test "$$(diff $< $(SCAN_DIR)/wrong_length.f | grep -c '^>')" = 1
	! $(call scan_shift,$(SCAN_DIR)/wrong_length.f,$(SCAN_DIR)/wrong_length.log)
	grep -E '^ERROR: .*chain 3: length [0-9]+, expected [0-9]+' $(SCAN_DIR)/wrong_length.log
	tail -1 $(SCAN_DIR)/wrong_length.log | grep '^FAIL  scan shift'
	awk -F= -v OFS== '$$1 == "+chain_inverted_7" { $$2 = 1 - $$2 } { print }' $< > $(SCAN_DIR)/wrong_inversion.f
	test "$$(diff $< $(SCAN_DIR)/wrong_inversion.f | grep -c '^>')" = 1
	! $(call scan_shift,$(SCAN_DIR)/wrong_inversion.f,$(SCAN_DIR)/wrong_inversion.log)
	grep -E '^ERROR: .*chain 7: (plain|inverted) output, expected' $(SCAN_DIR)/wrong_inversion.log
	tail -1 $(SCAN_DIR)/wrong_inversion.log | grep '^FAIL  scan shift'

# AS BUILT
# The trace and the shift simulation on the routed netlist and stitch record as they stand. Only
# the cell models are prerequisites, so that a copy of the build with new file dates reruns no
# layout stage. The shift takes the expected chains already traced, if any. Sign-off plants its
# scan faults with these.
.PHONY: scan-trace-as-built scan-shift-as-built
scan-trace-as-built: $(SCAN_MODELS)
	python3 tests/scan/trace_chains.py --netlist $(SCAN_NETLIST) --record $(LAYOUT_DIR)/scan_chains.txt \
	    --models $(SCAN_MODELS) --output $(SCAN_DIR)/expected.f

scan-shift-as-built: $(SCAN_MODELS)
	@test -f $(SCAN_DIR)/expected.f || $(MAKE) --no-print-directory scan-trace-as-built
	@$(call scan_shift_check,$(SCAN_DIR)/expected.f)
