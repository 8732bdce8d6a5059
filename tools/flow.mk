GATESYN := gatesyn
LAYPNR_RUN := laypnr -no_init -no_splash -exit
LAYPNR := $(LAYPNR_RUN) -threads $(THREADS)
EQCHECK := eqcheck

SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

SYNTH_ENV = THREADS=$(THREADS) TOP=$(TOP) TAPS=$(TAPS) TECH_LEF='$(TECH_LEF)' \
            CELL_LEFS='$(CELL_LEFS) $(SRAM_LEF)' SYNTH_LIBS='$(SS_LIBS)' \
            DONT_USE_CELLS='$(DONT_USE_CELLS)' CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
            RTL_FILES='$(RTL_FILES)' SYNTH_SDC=$(FUNC_SDC) SYNCHRONIZERS='$(SYNCHRONIZERS)'

# SYNTHESIS
$(SYNTH_DIR)/synth.stamp: FORCE
	@flow/stamp $@ -t "$(TAPS) $(SS_LIBS) $(DONT_USE_CELLS) $(SYNCHRONIZERS) $(CLOCK_GATE_CELL)" \
	    tools/synth.tcl $(RTL_FILES) $(SDC_FILES)

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@$(SYNTH_ENV) SYNTH_DIR=$(SYNTH_DIR) SYNTH_HIERARCHY=0 $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log
	@! grep -E 'SDC-0[0-9]+\] [^ ]*\.sdc:' $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/synchronizers.txt: $(SYNTH_NETLIST)
	@test -f $@

.PHONY: synth synth-units
synth: $(SYNTH_NETLIST)

# Hierarchy kept, for the cell count of each unit. The flat netlist above is the one laid out.
synth-units: $(SYNTH_DIR)/units/$(TOP).v
$(SYNTH_DIR)/units/$(TOP).v: $(SYNTH_DIR)/synth.stamp
	mkdir -p $(SYNTH_DIR)/units
	@$(SYNTH_ENV) SYNTH_DIR=$(SYNTH_DIR)/units SYNTH_HIERARCHY=1 $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/units/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/units/synth.log; exit 1; }

# EQUIVALENCE
# eqcheck refuses paths through the build link and inputs in its own folder, so each job runs in
# the real folder with its inputs one level below. Scan ports are held, and the stitched scan
# outputs are taken off both sides.
EQ_LIBS := $(SS_LIBS)

define eqcheck_job
	rm -rf $(1) && mkdir -p $(1)/ref $(1)/net
	$(GATESYN) ref --top $(TOP) $(if $(TAPS),-G TAPS=$(TAPS)) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(4) \
	    --findings $(1)/ref/findings.txt -o $(1)/ref/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(2) $(1)/net/$(TOP).v $(5)
	cp -r $(3) $(1)/st
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['ref/ref.v', 'ref/ref.v.boxes']" \
	    "  - ['net/$(TOP).v', 'ref/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'apb_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "ignored_cells: ['TAPCELL_ASAP7_75t_L']" \
	    "hints: ['st']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1500" \
	    "report_json: report.json" \
	    > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	    status=$$?; tail -5 eqcheck.log; exit $$status
endef
comma := ,

.PHONY: equivalence equivalence-layout
equivalence: $(SYNTH_DIR)/eq/done
$(SYNTH_DIR)/eq/done: $(SYNTH_NETLIST)
	$(call eqcheck_job,$(SYNTH_DIR)/eq,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,,)
	touch $@

equivalence-layout: $(LAYOUT_DIR)/eq/done
$(LAYOUT_DIR)/eq/done: $(LAYOUT_DIR)/6_detail.v
	$(call eqcheck_job,$(LAYOUT_DIR)/eq,$<,$(SYNTH_DIR)/stages,--remove-port scan_out,scan_out)
	touch $@

# The routed netlist of the final database, with the clock tree, repair buffers and spare cells.
.PHONY: equivalence-routed
equivalence-routed: $(BACKEND_DIR)/eq/done
$(BACKEND_DIR)/eq/done: $(BACKEND_DIR)/final.v
	$(call eqcheck_job,$(BACKEND_DIR)/eq,$<,$(SYNTH_DIR)/stages,--remove-port scan_out,scan_out)
	touch $@

# LAYOUT
# Strap pitches of the grid in um, as release 1.0 has them. The 1.2 GHz grade may set its own.
GRID_M5_PITCH := 5.4
GRID_M7_PITCH := 5.376
GRID_SETTINGS = $(GRID_M5_PITCH) $(GRID_M7_PITCH)

# Outline of release 1.0's slot: core in um, macro halo, and the SRAM band and south pins placed as
# the floorplan derives them when these are empty. A smaller slot sets its own.
CORE_WIDTH := 145.692
CORE_HEIGHT := 90.99
MACRO_HALO := 2.0
SRAM_PAIR_GAP :=
BAND_Y :=
SOUTH_PIN_PITCH :=
# The SRAMs stand in mirrored pairs unless a release with one macro a phase sets its arrangement,
# and the pins are placed as the floorplan derives them unless a released LEF is named.
SRAM_ARRANGEMENT := pairs
PIN_LEF :=
FLOORPLAN_SETTINGS = $(CORE_WIDTH) $(CORE_HEIGHT) $(MACRO_HALO) pair-gap=$(SRAM_PAIR_GAP) band=$(BAND_Y) \
                     south-pitch=$(SOUTH_PIN_PITCH) $(SRAM_ARRANGEMENT) $(PIN_LEF)

LAYOUT_ENV = GRID_M5_PITCH=$(GRID_M5_PITCH) GRID_M7_PITCH=$(GRID_M7_PITCH) CORE_WIDTH=$(CORE_WIDTH) \
             CORE_HEIGHT=$(CORE_HEIGHT) MACRO_HALO=$(MACRO_HALO) SRAM_PAIR_GAP=$(SRAM_PAIR_GAP) BAND_Y=$(BAND_Y) \
             SOUTH_PIN_PITCH=$(SOUTH_PIN_PITCH) SRAM_ARRANGEMENT=$(SRAM_ARRANGEMENT) PIN_LEF=$(PIN_LEF) THREADS=$(THREADS) TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF='$(TECH_LEF)' \
             CELL_LEFS='$(CELL_LEFS)' SRAM_LEF=$(SRAM_LEF) SRAM=$(SRAM) LIBS='$(SS_LIBS)' \
             DONT_USE_CELLS='$(DONT_USE_CELLS)' SDC=$(FUNC_SDC) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
             SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_DIR=$(SYNTH_DIR)

LAYOUT_COMMON := flow/common.tcl $(SDC_FILES)

# A stage fails on a constraint that matches nothing (STA-0366 and kin, or an exception that the
# timer says does nothing), besides its own checks.
define layout_stage
$(LAYOUT_DIR)/$(1).stamp: FORCE $(4)
	@flow/stamp $$@ -t "$(LAYPNR_RUN) $(SS_LIBS) $(DONT_USE_CELLS) $(GRID_SETTINGS) $(FLOORPLAN_SETTINGS)" flow/$(2).tcl $(LAYOUT_COMMON) $(4)

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).stamp $(3)
	@echo "layout $(1): $(LAYOUT_DIR)/$(1).log"
	@$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_DIR)/$(1).log flow/$(2).tcl > /dev/null 2>&1 \
	    || { tail -30 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(LAYOUT_DIR)/$(1).log
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_NETLIST),$(PIN_LEF)))
$(eval $(call layout_stage,2_grid,grid,$(LAYOUT_DIR)/1_floorplan.odb,))
$(eval $(call layout_stage,3_scan,scan_swap,$(LAYOUT_DIR)/2_grid.odb,$(SYNTH_DIR)/synchronizers.txt))
$(eval $(call layout_stage,4_place,place_global,$(LAYOUT_DIR)/3_scan.odb,))
$(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/5_stitch.odb
	@test -f $@
$(eval $(call layout_stage,5_stitch,scan_stitch,$(LAYOUT_DIR)/4_place.odb,))
$(eval $(call layout_stage,5_1_spares,spares,$(LAYOUT_DIR)/5_stitch.odb,))
$(LAYOUT_DIR)/spares.txt: $(LAYOUT_DIR)/5_1_spares.odb
	@test -f $@
$(eval $(call layout_stage,6_detail,place_detail,$(LAYOUT_DIR)/5_1_spares.odb,))

$(LAYOUT_DIR)/6_detail.def $(LAYOUT_DIR)/6_detail.v: $(LAYOUT_DIR)/6_detail.odb
	@test -f $@

.PHONY: floorplan grid scan place stitch spares detail timing
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
grid: $(LAYOUT_DIR)/2_grid.odb
scan: $(LAYOUT_DIR)/3_scan.odb
place: $(LAYOUT_DIR)/4_place.odb
stitch: $(LAYOUT_DIR)/5_stitch.odb
spares: $(LAYOUT_DIR)/5_1_spares.odb
detail: $(LAYOUT_DIR)/6_detail.odb

timing: $(LAYOUT_DIR)/6_detail.odb
	@$(LAYOUT_ENV) $(LAYPNR) -log $(LAYOUT_DIR)/timing.log flow/timing.tcl > /dev/null 2>&1 \
	    || { tail -30 $(LAYOUT_DIR)/timing.log; exit 1; }
	cat $(LAYOUT_DIR)/timing_summary.rpt
