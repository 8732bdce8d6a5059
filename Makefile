TOP := pacg
TAPS ?=
# Four threads a tool keep CI and runs side by side from crowding the machine. A run alone
# can take more with make THREADS=8.
THREADS ?= 4
export TMPDIR := /tmp

SYNTH_DIR := build/synth
LAYOUT_DIR := build/layout
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM := fakeram7_256x32
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef
SRAM_LIB := $(LIB_DIR)/$(SRAM).lib
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
SYNCHRONIZERS := $(TOP)_sync $(TOP)_reset_sync

corner_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# LVT first, since the first library sets the units. The SRAM comes last.
SS_LIBS := $(call corner_libs,LVT,SS) $(call corner_libs,SLVT,SS) $(SRAM_LIB)
FF_LIBS := $(call corner_libs,LVT,FF) $(call corner_libs,SLVT,FF) $(SRAM_LIB)

# Barred cells: the thin xp cells crowd pin access, scan flops come in after the floorplan,
# clock gates are instantiated, and every flop must have an SDFH twin with the same output.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* \
                  DFF*_ASAP7_75t_SL

FUNC_SDC := constraints/$(TOP)_func.sdc
SHIFT_SDC := constraints/$(TOP)_shift.sdc
LAYOUT_SDC := constraints/$(TOP)_layout.sdc
SDC_FILES := $(FUNC_SDC) $(SHIFT_SDC) $(LAYOUT_SDC) constraints/$(TOP)_common.sdc constraints/$(TOP)_async.sdc

PLACED_DEF := $(LAYOUT_DIR)/6_detail.def

.DELETE_ON_ERROR:
.PHONY: FORCE

include $(sort $(wildcard tools/*.mk))

# PICTURE
$(LAYOUT_DIR)/pacg_placed.png: $(LAYOUT_DIR)/6_detail.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' SRAM_LEF=$(SRAM_LEF) LAYOUT_DEF=$< PICTURE=$(abspath $@) \
	    openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	test -s $@

.PHONY: picture
picture: $(LAYOUT_DIR)/pacg_placed.png
	cp $< runs/pacg_placed.png

# The routed block at 0.35 um a pixel, small enough for the README.
$(BACKEND_DIR)/pacg_routed.png: $(BACKEND_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) CELL_LEFS='$(CELL_LEFS)' SRAM_LEF=$(SRAM_LEF) LAYOUT_DEF=$< PICTURE=$(abspath $@) \
	    PICTURE_RESOLUTION=0.35 openroad -no_splash -exit -threads $(THREADS) flow/picture.tcl > $(BACKEND_DIR)/picture.log 2>&1
	test -s $@

.PHONY: picture-routed
picture-routed: $(BACKEND_DIR)/pacg_routed.png
	cp $< runs/pacg_routed.png

# FLOORPLAN CHECK
CHECK_FLOORPLAN = python3 scripts/check_floorplan --netlist $(SYNTH_NETLIST) --cell-lefs "$(CELL_LEFS)" \
                  --sram-lef $(SRAM_LEF) --synchronizers $(SYNTH_DIR)/synchronizers.txt

.PHONY: check-floorplan check-floorplan-fails
check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF)

# The same check on a copy of the placed design with one AM-AM macro turned upright must fail.
check-floorplan-fails: $(PLACED_DEF)
	sed -E 's/^( *- g_phase\\\[0\\\]\.u_amam_ram\.u_sram .* \) )FN ;/\1N ;/' $(PLACED_DEF) > $(LAYOUT_DIR)/turned_macro.def
	test "$$(diff $(PLACED_DEF) $(LAYOUT_DIR)/turned_macro.def | grep -c '^>')" = 1
	! $(CHECK_FLOORPLAN) --def $(LAYOUT_DIR)/turned_macro.def

# SIGN-OFF IN CI
# Each sign-off run gets its own folder, since a run empties the folder it writes to.
.PHONY: early bench ci
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out build/signoff/early

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/function

CI_TARGETS := bench sim-xcheck place equivalence-layout check-floorplan check-floorplan-fails early

# Every step runs, and the last line counts them.
ci:
	@passed=0; failed=0; \
	for target in $(CI_TARGETS); do \
	    echo "== $$target"; \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$target FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# FULL SIGN-OFF
# Every result from the sources to GDS and the views, the project's own checks, then the whole
# sign-off run. A failing check does not stop the others. It runs outside CI. The sign-off run
# plants the layout and scan faults, so their failing cases are left out here. The bench's
# injections stay, because its RTL faults are planted only at a release.
OWN_CHECKS := check-backend check-abstract reserved-tracks ir-drop check-floorplan equivalence-layout \
              scan-shift sim-xcheck sim-fails picture-routed

.PHONY: signoff
signoff: $(VIEWS)
	@passed=0; failed=0; \
	for target in $(OWN_CHECKS); do \
	    echo "== $$target"; \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$target FAILED"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	signoff run signoff/$(TOP).toml; status=$$?; \
	test $$status -eq 0 && test $$failed -eq 0
