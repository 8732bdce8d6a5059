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

# SYNTHESIS
# The patched RTL, synthesized as release 1.0's was. Sign-off compares the ECO's routed netlist
# with it.
ECO_SYNTH_DIR := $(ECO_DIR)/synth

.PHONY: eco-synth
eco-synth: $(ECO_DESIGN)
	@$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$(ECO_RTL_FILES)'

# LAYOUT
# The ECO stage edits release 1.0's routed database. Its results have their own back-end folder,
# in which a second make builds the views, extractions and checks of backend.mk again.
ECO_BACKEND := $(ECO_DIR)/backend
RELEASE_BACKEND := build/backend
ECO_MAKE = $(MAKE) --no-print-directory SPARE_ECO=1 BACKEND_DIR=$(ECO_BACKEND)

ifdef SPARE_ECO
$(BACKEND_DIR)/spare_eco.stamp: FORCE
	@mkdir -p $(BACKEND_DIR)
	@flow/stamp $@ -t "$(BACKEND_SETTINGS)" flow/spare_eco.tcl flow/backend.tcl flow/common.tcl $(SDC_FILES)

$(BACKEND_DIR)/final.odb: $(BACKEND_DIR)/spare_eco.stamp $(RELEASE_BACKEND)/final.odb
	@echo "ECO: $(BACKEND_DIR)/spare_eco.log"
	@$(BACKEND_ENV) ECO_START=$(RELEASE_BACKEND)/final.odb $(BACKEND_LAYPNR) -log $(BACKEND_DIR)/spare_eco.log \
	    flow/spare_eco.tcl > /dev/null 2>&1 || { tail -30 $(BACKEND_DIR)/spare_eco.log; exit 1; }
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(BACKEND_DIR)/spare_eco.log
	grep '^ECO:' $(BACKEND_DIR)/spare_eco.log
endif

.PHONY: eco-layout eco-views
eco-layout: $(RELEASE_BACKEND)/final.odb
	@$(ECO_MAKE) $(ECO_BACKEND)/final.odb

eco-views: $(VIEWS)
	@$(ECO_MAKE) views

# EQUIVALENCE
# The ECO's routed netlist against the patched RTL, in full, with the scan outputs taken off.
ECO_EQ_DIR := $(ECO_DIR)/eq

# The job reads RTL_FILES, so it runs in a second make that has the patched copy's. A
# target-specific value would reach release 1.0's prerequisites as well.
.PHONY: eco-equivalence eco-equivalence-job
eco-equivalence: eco-synth eco-layout
	@$(MAKE) --no-print-directory eco-equivalence-job RTL_FILES='$(ECO_RTL_FILES)'

eco-equivalence-job:
	$(call eqcheck_job,$(ECO_EQ_DIR),$(ECO_BACKEND)/final.v,$(ECO_SYNTH_DIR)/stages,--remove-port scan_out,scan_out)
