# RELEASE 1.1
# The underrun flag is a metal-only ECO on release 1.0's routed database. Its RTL and bench
# changes are patches in eco/, applied to a copy of the sources in build/eco/src, so that the
# frozen sources still rebuild release 1.0.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/underrun_rtl.patch $(wildcard eco/underrun_bench.patch)
ECO_COPIED := $(RTL_FILES) tb/pacg_model.sv tb/pacg_tb.sv tb/pacg_xcheck_tb.sv
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_BENCH_RUNS := +test=underrun

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_COPIED) design.json scripts/relocate_design
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 scripts/relocate_design --design design.json --root $(ECO_SRC) --out $@ \
	    $(if $(wildcard eco/underrun_bench.patch),$(addprefix --bench-run ,$(ECO_BENCH_RUNS)))

.PHONY: eco-source eco-bench
eco-source: $(ECO_DESIGN)

eco-bench: $(ECO_DESIGN)
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench --out build/signoff/eco_function

# The four-state reset check on the patched RTL.
.PHONY: eco-xcheck
eco-xcheck: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory sim-xcheck RTL_FILES='$(ECO_RTL_FILES)' SIM_DIR=$(ECO_DIR)/sim
