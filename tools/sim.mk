SIM_DIR := build/sim
SIM_MODELS := models/fakeram7_256x32.sv models/ICGx1_ASAP7_75t_L.sv
BENCH_FILES := tb/pacg_model.sv tb/pacg_tb.sv
SIM_SOURCES = $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES)
SIM_PERIOD := +period_ns=0.889
SIM_TIMEOUT := 120

# The runs are the bench's plusargs in design.json, with spaces inside a run turned to commas.
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# A run passes on a zero exit with BENCH PASS as the last verdict it prints. $(1) is the
# command before the plusargs, $(2) the log folder.
define run_bench
	@mkdir -p $(2); passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    name=$$(echo $$run | tr -d +); log=$(2)/$$name.log; \
	    if timeout $(SIM_TIMEOUT) $(1) $$(echo $$run | tr , ' ') $(SIM_PERIOD) > $$log 2>&1 \
	        && test "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS"; then \
	        passed=$$((passed + 1)); echo "pass  $$name  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$name  $$log"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# VERILATOR
VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_BENCH := $(VERILATOR_DIR)/Vpacg_tb

$(VERILATOR_BENCH): $(SIM_SOURCES) design.json
	@mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --build-jobs $(THREADS) --top-module pacg_tb \
	    -Mdir $(VERILATOR_DIR) $(SIM_SOURCES) > $(VERILATOR_DIR)/build.log 2>&1 \
	    || { tail -20 $(VERILATOR_DIR)/build.log; exit 1; }

# The raised error limit lets a failing run report every mismatch and its verdict.
.PHONY: sim-verilator
sim-verilator: $(VERILATOR_BENCH)
	$(call run_bench,$(VERILATOR_BENCH) +verilator+error+limit+1000,$(VERILATOR_DIR)/runs)

# POPPY
POPPY_DIR := $(SIM_DIR)/poppy
POPPY_VERILATE_DIR := $(SIM_DIR)/poppy-verilate
POPPY_VERILATE_BENCH := $(POPPY_VERILATE_DIR)/obj/Vpacg_tb

# Four-state, as poppy sim runs by default; it compiles on every call.
.PHONY: sim-poppy
sim-poppy:
	$(call run_bench,poppy sim $(SIM_SOURCES) --top pacg_tb,$(POPPY_DIR))

$(POPPY_VERILATE_BENCH): $(SIM_SOURCES) design.json
	@mkdir -p $(POPPY_VERILATE_DIR)
	poppy verilate --binary --timing -Wno-fatal -j $(THREADS) --top-module pacg_tb \
	    -Mdir $(POPPY_VERILATE_DIR)/obj $(SIM_SOURCES) > $(POPPY_VERILATE_DIR)/build.log 2>&1 \
	    || { tail -20 $(POPPY_VERILATE_DIR)/build.log; exit 1; }

.PHONY: sim-verilate
sim-verilate: $(POPPY_VERILATE_BENCH)
	$(call run_bench,$(POPPY_VERILATE_BENCH),$(POPPY_VERILATE_DIR)/runs)

# FOUR-STATE RESET CHECK
# Starts from unknown registers and inputs, applies both resets, and fails on any unknown
# valid, pready or pslverr once the resets have acted.
XCHECK = poppy sim $(SIM_MODELS) $(RTL_FILES) tb/pacg_xcheck_tb.sv --top pacg_xcheck_tb $(SIM_PERIOD)

.PHONY: sim-xcheck
sim-xcheck:
	@mkdir -p $(POPPY_DIR)
	@$(XCHECK) > $(POPPY_DIR)/xcheck.log 2>&1; status=$$?; \
	    grep -E '^(ERROR|BENCH)' $(POPPY_DIR)/xcheck.log; \
	    test $$status -eq 0 && test "$$(grep -E '^BENCH (PASS|FAIL)' $(POPPY_DIR)/xcheck.log | tail -1)" = "BENCH PASS"

# SYNTHESIZED NETLIST
# Every run and the reset check on the synthesized netlist, four-state from unknown flops, with
# cell models made from the Liberty files. It takes the netlist as it stands and starts no synthesis.
GATE_DIR := $(SIM_DIR)/gate
GATE_SOURCES = $(SCAN_DIR)/cells.v $(SIM_MODELS) $(SYNTH_NETLIST)
GATE_SIM = poppy sim --timescale 1ns/1ps -nospecify $(GATE_SOURCES)

.PHONY: sim-gate
sim-gate: $(SCAN_DIR)/cells.v
	@test -s $(SYNTH_NETLIST) || { echo "no synthesized netlist at $(SYNTH_NETLIST)"; exit 1; }
	@mkdir -p $(GATE_DIR); $(GATE_SIM) tb/pacg_xcheck_tb.sv --top pacg_xcheck_tb $(SIM_PERIOD) > $(GATE_DIR)/xcheck.log 2>&1; \
	    status=$$?; echo "xcheck  $$(grep -E '^(ERROR|BENCH)' $(GATE_DIR)/xcheck.log | tail -1)"; \
	    test $$status -eq 0 && test "$$(grep -E '^BENCH (PASS|FAIL)' $(GATE_DIR)/xcheck.log | tail -1)" = "BENCH PASS"
	$(call run_bench,$(GATE_SIM) $(BENCH_FILES) --top pacg_tb,$(GATE_DIR))

.PHONY: sim
sim: sim-verilator sim-poppy sim-verilate sim-xcheck

# CHECKS SEEN TO FAIL
# Each +inject plants one wrong expectation in the bench. The run must fail and name the check.
# Entries are plusargs, a colon, and a word of the expected message.
SIM_FAILS := +test=gaps,+inject=data:explains \
             +test=apb,+inject=latency:latency \
             +test=apb,+inject=slverr:PSLVERR \
             +test=dpd_off,+inject=quiet:none.may \
             +test=startstop,+inject=window:exactly.once \
             +test=corners,+inject=model:pure.delay \
             +test=workload,+inject=rate:samples.per.cycle \
             +test=apb,+inject=idle:not.zero.outside \
             +test=apb,+inject=pready:PREADY.watchdog \
             +test=core_reset,+inject=watchdog:did.not.finish

.PHONY: sim-fails
sim-fails: $(VERILATOR_BENCH)
	@mkdir -p $(VERILATOR_DIR)/fails $(POPPY_DIR); caught=0; missed=0; \
	for entry in $(SIM_FAILS); do \
	    run=$${entry%%:*}; word=$${entry#*:}; name=$$(echo $$run | tr -d +); log=$(VERILATOR_DIR)/fails/$$name.log; \
	    timeout $(SIM_TIMEOUT) $(VERILATOR_BENCH) $$(echo $$run | tr , ' ') $(SIM_PERIOD) > $$log 2>&1; \
	    if test "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" != "BENCH PASS" && grep -q "%Error.*$$word" $$log; then \
	        caught=$$((caught + 1)); echo "caught  $$name  $$(grep -m1 '%Error' $$log | sed 's/.*fail: //')"; \
	    else \
	        missed=$$((missed + 1)); echo "MISSED  $$name  $$log"; \
	    fi; \
	done; \
	$(XCHECK) +inject=x > $(POPPY_DIR)/xcheck_inject.log 2>&1; status=$$?; \
	if test $$status -ne 0 && grep -q '^ERROR.*apb_prdata is unknown' $(POPPY_DIR)/xcheck_inject.log; then \
	    caught=$$((caught + 1)); echo "caught  xcheck,inject=x  apb_prdata is unknown"; \
	else \
	    missed=$$((missed + 1)); echo "MISSED  xcheck,inject=x  $(POPPY_DIR)/xcheck_inject.log"; \
	fi; \
	echo "$$caught passed, $$missed failed"; \
	test $$missed -eq 0

# WORKLOAD ACTIVITY
# The workload run on the routed netlist, two-state with the cell models, dumping every net of
# the block for the power analysis. It passes only with BENCH PASS as its last verdict.
ACTIVITY_DIR := $(SIM_DIR)/activity
ACTIVITY_BENCH := $(ACTIVITY_DIR)/obj/Vpacg_tb
ACTIVITY_TIMEOUT := 600
ACTIVITY_SOURCES = $(SCAN_DIR)/cells.v $(SIM_MODELS) $(BACKEND_DIR)/final.v $(BENCH_FILES) \
                   tests/power/activity_dump.sv

$(ACTIVITY_BENCH): $(ACTIVITY_SOURCES)
	@mkdir -p $(ACTIVITY_DIR)
	poppy verilate --binary --timing -Wno-fatal -j $(THREADS) --build-jobs $(THREADS) --top-module pacg_tb \
	    --trace-vcd --trace-underscore --trace-depth 2 -Mdir $(ACTIVITY_DIR)/obj $(ACTIVITY_SOURCES) \
	    > $(ACTIVITY_DIR)/build.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/build.log; exit 1; }

$(WORKLOAD_VCD) $(WORKLOAD_LOG) &: $(ACTIVITY_BENCH)
	@mkdir -p $(POWER_DIR)
	timeout $(ACTIVITY_TIMEOUT) $(ACTIVITY_BENCH) +test=workload $(SIM_PERIOD) +vcd=$(WORKLOAD_VCD) > $(WORKLOAD_LOG) 2>&1 \
	    || { tail -20 $(WORKLOAD_LOG); exit 1; }
	test "$$(grep -E '^BENCH (PASS|FAIL)' $(WORKLOAD_LOG) | tail -1)" = "BENCH PASS"
	grep '^FIGURE' $(WORKLOAD_LOG)
