BACKEND_DIR := build/backend
VIEWS_DIR := $(BACKEND_DIR)/views
RESERVED_DIR := $(BACKEND_DIR)/reserved
FINAL_RESERVED := $(RESERVED_DIR)/final
CHECKS_DIR := $(BACKEND_DIR)/checks
BACKEND_THREADS = $(THREADS)
BACKEND_LAYPNR := laypnr -no_init -no_splash -exit -threads $(BACKEND_THREADS)

TT_LIBS := $(foreach vt,$(VT_FLAVORS),$(call corner_libs,$(vt)VT,TT)) $(SRAM_LIB)
CELL_GDS := $(foreach vt,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Tree settings of the clock plan. The bound on skew is laypnr's own, which includes its reserve
# for routing; the edge rate and the two masters give the six levels that the plan counts on.
CTS_ARGS := -max_skew 15 -max_slew 25 -root_buf BUFx16f_ASAP7_75t_L \
            -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
CTS_LEVELS := 6
# Leaf cluster sizes of the plan, in the order tried.
CTS_LEAF_SIZES := 20 18 22 16
ROUTE_HOOK := tools/hooks/clock_leaf_layers.tcl
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L $(FILL_CELLS)
# The routed block keeps 6 ps of hold at FF, since flat timing at the top has read hold inside a
# block 4 to 6 ps worse than the block alone.
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 6

# Clock targets at every corner, in ps. The insertion bound is the planned 237 ps at SS with 5%
# margin, so that one more level of the tree fails it.
SKEW_LIMIT := 25
PORT_SPREAD_LIMIT := 30
INSERTION_LIMIT := 250
SLVT_LIMIT := 25

BACKEND_ENV = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
              SRAM_LEF=$(SRAM_LEF) SRAM=$(SRAM) SRAM_COUNT=$(SRAM_COUNT) SS_LIBS='$(SS_LIBS)' FF_LIBS='$(FF_LIBS)' \
              DONT_USE_CELLS='$(DONT_USE_CELLS)' SDC=$(FUNC_SDC) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
              BACKEND_DIR=$(BACKEND_DIR) BACKEND_THREADS=$(BACKEND_THREADS) CTS_ARGS='$(CTS_ARGS)' CTS_LEVELS=$(CTS_LEVELS) CTS_LEAF_SIZES='$(CTS_LEAF_SIZES)' \
              INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) ROUTE_HOOK=$(ROUTE_HOOK) \
              FILL_CELLS='$(FILL_CELLS)' PHYSICAL_CELLS='$(PHYSICAL_CELLS)' \
              ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)

BACKEND_SETTINGS = $(SS_LIBS) $(FF_LIBS) $(DONT_USE_CELLS)

# STAGES
# Each stage is redone when its script, the shared procedures, the constraints or its own
# settings change, and fails on a constraint that matches nothing.
define backend_stage
$(BACKEND_DIR)/$(1).stamp: FORCE
	@mkdir -p $(BACKEND_DIR)
	@flow/stamp $$@ -t "$(BACKEND_SETTINGS) $(5)" flow/$(2).tcl flow/backend.tcl flow/common.tcl $(SDC_FILES) $(6)

$(BACKEND_DIR)/$(3).odb: $(BACKEND_DIR)/$(1).stamp $(4)
	@echo "back end $(1): $(BACKEND_DIR)/$(1).log"
	@$(BACKEND_ENV) $(BACKEND_LAYPNR) -log $(BACKEND_DIR)/$(1).log flow/$(2).tcl > /dev/null 2>&1 \
	    || { tail -30 $(BACKEND_DIR)/$(1).log; exit 1; }
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(BACKEND_DIR)/$(1).log
endef

$(eval $(call backend_stage,7_cts,cts,7_cts,$(LAYOUT_DIR)/6_detail.odb,$(CTS_ARGS) $(CTS_LEVELS) $(CTS_LEAF_SIZES) $(INSERTION_LIMIT) \
    $(SKEW_LIMIT),flow/clock_levels.tcl))
$(eval $(call backend_stage,8_route_global,route_global,8_route_global,$(BACKEND_DIR)/7_cts.odb,,$(ROUTE_HOOK)))
$(eval $(call backend_stage,9_route_detail,route_detail,9_route_detail,$(BACKEND_DIR)/8_route_global.odb,))
$(eval $(call backend_stage,10_finish,finish,10_finish,$(BACKEND_DIR)/9_route_detail.odb,$(FILL_CELLS)))

# ECO
# Two rounds on the routed database, each timed on its input's extractions with the reserved tracks
# empty and wired. The second round covers what the first one's routing changed, and only copies its
# input when both extractions keep the margins.
ECO_SETTINGS = $(BACKEND_SETTINGS) $(FILL_CELLS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)

define eco_round
$(BACKEND_DIR)/$(1).stamp: FORCE
	@mkdir -p $(BACKEND_DIR)
	@flow/stamp $$@ -t "$(ECO_SETTINGS)" flow/eco.tcl flow/backend.tcl flow/common.tcl $(SDC_FILES)

$(BACKEND_DIR)/$(3).odb: $(BACKEND_DIR)/$(1).stamp $(BACKEND_DIR)/$(2).odb \
        $(foreach spef,empty wired_setup wired_hold,$(RESERVED_DIR)/$(2)/$(spef).spef)
	@echo "back end $(1): $(BACKEND_DIR)/$(1).log"
	@$(BACKEND_ENV) SS_WIRED_LIBS='$(SS_LIBS)' FF_WIRED_LIBS='$(FF_LIBS)' \
	    ECO_STAGE=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_PARASITICS=$(RESERVED_DIR)/$(2) \
	    $(BACKEND_LAYPNR) -log $(BACKEND_DIR)/$(1).log flow/eco.tcl > /dev/null 2>&1 \
	    || { tail -30 $(BACKEND_DIR)/$(1).log; exit 1; }
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(BACKEND_DIR)/$(1).log
	grep -E '^(input|ECO:)' $(BACKEND_DIR)/$(1).log
endef
# Releases 1.1, 3.1 and the mended releases make their final databases by their own ECO stages
# (eco.mk, threshold.mk, gate.mk).
ifeq ($(SPARE_ECO)$(LEAKAGE)$(RESET_GATE),)
$(eval $(call eco_round,11_eco,10_finish,11_eco))
$(eval $(call eco_round,12_eco,11_eco,final))
endif

ROUTED_STAGES := 10_finish 11_eco final

$(foreach stage,$(ROUTED_STAGES),$(BACKEND_DIR)/$(stage).def): $(BACKEND_DIR)/%.def: $(BACKEND_DIR)/%.odb
	@test -f $@

$(BACKEND_DIR)/final.v: $(BACKEND_DIR)/final.odb
	@test -f $@

.PHONY: cts route-global route-detail finish eco
cts: $(BACKEND_DIR)/7_cts.odb
route-global: $(BACKEND_DIR)/8_route_global.odb
route-detail: $(BACKEND_DIR)/9_route_detail.odb
finish: $(BACKEND_DIR)/10_finish.odb
eco: $(BACKEND_DIR)/final.odb

# GDS
# KLayout streams the DEF with the platform's layer map and the kit's cell layouts. The SRAM has
# no layout in the kit and stays an empty cell.
GDS_ARGS = --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --gds $(CELL_GDS) \
           --black-box $(SRAM) --top $(TOP)

$(BACKEND_DIR)/final.gds: $(BACKEND_DIR)/final.def flow/gds.py
	python3 flow/gds.py --def $< $(GDS_ARGS) --out $@ > $(BACKEND_DIR)/gds.log 2>&1 \
	    || { tail -20 $(BACKEND_DIR)/gds.log; exit 1; }
	tail -1 $(BACKEND_DIR)/gds.log

.PHONY: gds
gds: $(BACKEND_DIR)/final.gds

# VIEWS
# The committed LEF and Liberty views must equal the built ones, so the tool's own first line is
# replaced by the release header in both.
VIEW_HEADER := Generated by make release-views from the routed layout of $(TOP).
view_header = sed -i -e '1i $(1) $(VIEW_HEADER)$(if $(2), $(2))' -e '1{/generated-by/d}' $(3) && \
    test "$$(head -1 $(3))" = "$(1) $(VIEW_HEADER)$(if $(2), $(2))"

# A later release's LEF and Liberty from views folder $(1) into committed folder $(2), each of which
# must carry the header of make target $(3).
define copy_release_views
	mkdir -p $(2)
	cp $(1)/$(TOP).lef $(foreach corner,ss tt ff,$(1)/$(TOP)_$(corner).lib) $(2)/
	for view in $(2)/*; do head -1 $$view | grep -q 'Generated by make $(3)' || exit 1; done
endef

# The timing views read a copy of the constraints without the driving cell of the inputs.
VIEWS_FUNC_SDC = $(VIEWS_DIR)/sdc/$(notdir $(FUNC_SDC))

$(VIEWS_FUNC_SDC): $(SDC_FILES)
	rm -rf $(VIEWS_DIR)/sdc && mkdir -p $(VIEWS_DIR)/sdc
	cp $(SDC_FILES) $(VIEWS_DIR)/sdc/
	sed -i '/^set_driving_cell /d' $(VIEWS_DIR)/sdc/*.sdc
	test "$$(cat $(SDC_FILES) | grep -c '^set_driving_cell ')" -ge 1
	! grep -q 'set_driving_cell' $(VIEWS_DIR)/sdc/*.sdc

VIEWS_ENV = $(BACKEND_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_FUNC_SDC)

# Each corner's SPEF and Liberty view come from the copy with the top's M7 wires in place: SS
# counts their coupling twice, TT once and FF not at all. The session's copy of the SPEF keeps the
# source's time in whole seconds, which can read older than the source, so it is touched.
# A release with VIEW_LEAKAGE set adds the block's leakage at the corner, from the power report.
define corner_view
$(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP)_$(1).spef &: $(BACKEND_DIR)/final.odb $(RESERVED_DIR)/final/wired_$(3).spef \
        $(VIEWS_FUNC_SDC) flow/views.tcl flow/common.tcl $(if $(VIEW_LEAKAGE),$(BACKEND_DIR)/power/power_$(1).rpt scripts/liberty_leakage)
	@$(VIEWS_ENV) CORNER=$(1) LIBS='$(2)' PARASITICS=$(RESERVED_DIR)/final/wired_$(3).spef \
	    $(BACKEND_LAYPNR) -log $(VIEWS_DIR)/$(1).log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -30 $(VIEWS_DIR)/$(1).log; exit 1; }
	test -s $(VIEWS_DIR)/$(TOP)_$(1).lib && test -s $(VIEWS_DIR)/$(TOP)_$(1).spef
	touch $(VIEWS_DIR)/$(TOP)_$(1).spef
	$$(call view_header,/*,*/,$(VIEWS_DIR)/$(TOP)_$(1).lib)
	$(if $(VIEW_LEAKAGE),python3 scripts/liberty_leakage --lib $(VIEWS_DIR)/$(TOP)_$(1).lib --power $(BACKEND_DIR)/power/power_$(1).rpt)
endef
$(eval $(call corner_view,ss,$(SS_LIBS),setup))
$(eval $(call corner_view,tt,$(TT_LIBS),typical))
$(eval $(call corner_view,ff,$(FF_LIBS),hold))

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(BACKEND_DIR)/final.odb flow/abstract.tcl flow/common.tcl
	@mkdir -p $(VIEWS_DIR)
	@$(VIEWS_ENV) LIBS='$(SS_LIBS)' $(BACKEND_LAYPNR) -log $(VIEWS_DIR)/abstract.log flow/abstract.tcl > /dev/null 2>&1 \
	    || { tail -30 $(VIEWS_DIR)/abstract.log; exit 1; }
	tail -1 $(VIEWS_DIR)/abstract.log
	$(call view_header,#,,$(VIEWS_DIR)/$(TOP).lef)

# Each mode's constraints as the top receives them, written from the routed layout with the SS
# parasitics, so that the port budgets name this layout's reference registers.
define mode_sdc
$(VIEWS_DIR)/$(TOP)_$(1).sdc: $(BACKEND_DIR)/final.odb $(FINAL_RESERVED)/wired_setup.spef $(SDC_FILES) flow/view_sdc.tcl flow/common.tcl
	@mkdir -p $(VIEWS_DIR)
	@$(VIEWS_ENV) LIBS='$(SS_LIBS)' PARASITICS=$(FINAL_RESERVED)/wired_setup.spef MODE_SDC=$(2) \
	    MODE_SDC_OUT=$$@ $(BACKEND_LAYPNR) -log $(VIEWS_DIR)/sdc_$(1).log flow/view_sdc.tcl > /dev/null 2>&1 \
	    || { tail -30 $(VIEWS_DIR)/sdc_$(1).log; exit 1; }
	grep -q '^create_clock -name core_clk ' $$@ && grep -q '^set_driving_cell ' $$@
endef
$(eval $(call mode_sdc,func,$(FUNC_SDC)))
$(eval $(call mode_sdc,shift,$(SHIFT_SDC)))

SCAN_DESCRIPTION := $(VIEWS_DIR)/$(TOP)_scan_chains.txt

VIEWS := $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
         $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc \
         $(SCAN_DESCRIPTION) $(BACKEND_DIR)/final.gds

.PHONY: views lef netlist liberty spef sdc
views: $(VIEWS)
lef: $(VIEWS_DIR)/$(TOP).lef
netlist: $(VIEWS_DIR)/$(TOP).v
liberty: $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(TOP)_$(corner).lib)
spef: $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(TOP)_$(corner).spef)
sdc: $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc

# TOP WIRES ON THE RESERVED TRACKS
# For each routed stage, a copy of its DEF gets a wire on every reserved M7 track over the die
# height, as the top will lay them. Both DEFs are extracted with couplings by net, each in a
# session of its own, and the coupling to the top's wires is grounded at twice its value for setup,
# once for typical and not at all for hold.
RESERVED_ENV = $(BACKEND_ENV) RESERVED_DIR=$(RESERVED_DIR)
RESERVED_SPEFS = $(foreach spef,empty wired wired_setup wired_typical wired_hold,$(RESERVED_DIR)/%/$(spef).spef)

.NOTINTERMEDIATE: $(RESERVED_DIR)/%/wired.def $(RESERVED_SPEFS) $(RESERVED_DIR)/%/coupled_nets.tsv

$(RESERVED_DIR)/%/wired.def: $(BACKEND_DIR)/%.def flow/fill_reserved_tracks.py
	@mkdir -p $(@D)
	python3 flow/fill_reserved_tracks.py --def $< --out $@

reserved_extract = @$(RESERVED_ENV) LAYOUT_DEF=$(1) SPEF=$(2) $(BACKEND_LAYPNR) -log $(2:.spef=.log) \
    flow/reserved_extract.tcl > /dev/null 2>&1 || { tail -20 $(2:.spef=.log); exit 1; }; grep 'RCX-0045' $(2:.spef=.log)

$(RESERVED_DIR)/%/empty.spef: $(BACKEND_DIR)/%.def flow/reserved_extract.tcl
	@mkdir -p $(@D)
	$(call reserved_extract,$<,$@)

$(RESERVED_DIR)/%/wired.spef: $(RESERVED_DIR)/%/wired.def flow/reserved_extract.tcl
	$(call reserved_extract,$<,$@)

$(RESERVED_DIR)/%/wired_setup.spef $(RESERVED_DIR)/%/wired_typical.spef $(RESERVED_DIR)/%/wired_hold.spef \
        $(RESERVED_DIR)/%/coupled_nets.tsv: $(RESERVED_DIR)/%/wired.spef flow/scale_track_coupling.py
	python3 flow/scale_track_coupling.py --spef $< --out 2=$(@D)/wired_setup.spef \
	    --out 1=$(@D)/wired_typical.spef --out 0=$(@D)/wired_hold.spef --nets $(@D)/coupled_nets.tsv

# Timing of the final database on both extractions at SS and FF, one corner a session.
define reserved_timing
$(FINAL_RESERVED)/timing_$(1).rpt: $(BACKEND_DIR)/final.odb $(subst %,final,$(RESERVED_SPEFS)) \
        $(FINAL_RESERVED)/coupled_nets.tsv flow/reserved_timing.tcl flow/common.tcl
	@$(RESERVED_ENV) CORNER=$(1) LIBS='$(2)' DATABASE=$(BACKEND_DIR)/final.odb PARASITICS=$(FINAL_RESERVED) \
	    REPORT=$$@ $(BACKEND_LAYPNR) -log $(FINAL_RESERVED)/timing_$(1).log flow/reserved_timing.tcl > /dev/null 2>&1 \
	    || { tail -20 $(FINAL_RESERVED)/timing_$(1).log; exit 1; }
endef
$(eval $(call reserved_timing,ss,$(SS_LIBS)))
$(eval $(call reserved_timing,ff,$(FF_LIBS)))

# Both extractions must keep the ECO stage's margins at both corners.
CHECK_TOP_WIRE_SLACK = python3 scripts/check_top_wire_slack --setup-margin $(ECO_SETUP_MARGIN) \
                       --hold-margin $(ECO_HOLD_MARGIN)

.PHONY: reserved-tracks reserved-tracks-fails
reserved-tracks: $(FINAL_RESERVED)/timing_ss.rpt $(FINAL_RESERVED)/timing_ff.rpt
	$(CHECK_TOP_WIRE_SLACK) --summary $(FINAL_RESERVED)/summary.rpt $^

# The check must fail on a copy of the FF report whose wired hold misses the margin by 0.1 ps, and on
# one without its wired row.
reserved-tracks-fails: $(FINAL_RESERVED)/timing_ss.rpt $(FINAL_RESERVED)/timing_ff.rpt
	@mkdir -p $(CHECKS_DIR)
	awk '/^top tracks wired / {$$6 = sprintf("%.1f", $(ECO_HOLD_MARGIN) - 0.1)} {print}' \
	    $(FINAL_RESERVED)/timing_ff.rpt > $(CHECKS_DIR)/timing_ff_short_hold.rpt
	test "$$(diff $(FINAL_RESERVED)/timing_ff.rpt $(CHECKS_DIR)/timing_ff_short_hold.rpt | grep -c '^>')" = 1
	! $(CHECK_TOP_WIRE_SLACK) --summary $(CHECKS_DIR)/summary_short_hold.rpt \
	    $(FINAL_RESERVED)/timing_ss.rpt $(CHECKS_DIR)/timing_ff_short_hold.rpt
	grep -v '^top tracks wired ' $(FINAL_RESERVED)/timing_ff.rpt > $(CHECKS_DIR)/timing_ff_no_wired.rpt
	! $(CHECK_TOP_WIRE_SLACK) --summary $(CHECKS_DIR)/summary_no_wired.rpt \
	    $(FINAL_RESERVED)/timing_ss.rpt $(CHECKS_DIR)/timing_ff_no_wired.rpt

# STATIC DROP
# Power at TT from the timer's default activity, with the limit's power added to each SRAM (1.5 mW,
# and 1.6 mW in the 1.2 GHz grade), fed over the M9 supply pins.
SRAM_ADDED_MW := 1.5
IR_DIR := $(BACKEND_DIR)/ir
IR_LIMIT := 2.0
TT_SUPPLY := 0.70

.PHONY: ir-drop
ir-drop: $(BACKEND_DIR)/final.odb $(VIEWS_DIR)/$(TOP)_tt.spef flow/ir_drop.tcl flow/common.tcl
	@mkdir -p $(IR_DIR)
	@$(BACKEND_ENV) LIBS='$(TT_LIBS)' SPEF=$(VIEWS_DIR)/$(TOP)_tt.spef IR_DIR=$(IR_DIR) IR_LIMIT=$(IR_LIMIT) \
	    SRAM_POWER_MW=$(SRAM_ADDED_MW) SUPPLY_VOLTAGE=$(TT_SUPPLY) $(BACKEND_LAYPNR) -log $(IR_DIR)/ir_drop.log flow/ir_drop.tcl > /dev/null 2>&1; \
	    status=$$?; cat $(IR_DIR)/ir_drop.rpt 2>/dev/null || tail -20 $(IR_DIR)/ir_drop.log; exit $$status

# OWN CHECKS
CLOCK_CHECK_ENV = $(BACKEND_ENV) SKEW_LIMIT=$(SKEW_LIMIT) PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT) \
                  INSERTION_LIMIT=$(INSERTION_LIMIT)

clock_check = ( $(CLOCK_CHECK_ENV) CORNER=$(1) LIBS='$(2)' DATABASE=$(3) SPEF=$(4) \
    $(BACKEND_LAYPNR) -log $(CHECKS_DIR)/clock_$(5).log scripts/check_clock_tree.tcl > /dev/null 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL|clock tree|      |Error)' $(CHECKS_DIR)/clock_$(5).log; exit $$status )

.PHONY: check-backend check-m7 check-abstract check-layers check-slvt check-clock
check-m7: $(BACKEND_DIR)/final.gds
	python3 scripts/check_m7_reservation --gds $<

check-abstract: $(VIEWS_DIR)/$(TOP).lef
	python3 scripts/check_abstract --lef $<

check-layers: $(BACKEND_DIR)/final.def
	python3 scripts/check_routing_layers --def $< --lef $(TECH_LEF)

check-slvt: $(BACKEND_DIR)/final.def
	python3 scripts/check_slvt_share --def $< --limit $(SLVT_LIMIT)

check-clock: $(BACKEND_DIR)/final.odb $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(TOP)_$(corner).spef)
	@mkdir -p $(CHECKS_DIR)
	@$(call clock_check,ss,$(SS_LIBS),$(BACKEND_DIR)/final.odb,$(VIEWS_DIR)/$(TOP)_ss.spef,ss)
	@$(call clock_check,tt,$(TT_LIBS),$(BACKEND_DIR)/final.odb,$(VIEWS_DIR)/$(TOP)_tt.spef,tt)
	@$(call clock_check,ff,$(FF_LIBS),$(BACKEND_DIR)/final.odb,$(VIEWS_DIR)/$(TOP)_ff.spef,ff)

check-backend: check-m7 check-abstract check-layers check-slvt check-clock

# Each check must fail on a copy of the final layout with one fault planted.
.PHONY: check-backend-fails
check-backend-fails: $(BACKEND_DIR)/final.gds $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.odb $(VIEWS_DIR)/$(TOP).lef
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/plant_m7_wire.py $(BACKEND_DIR)/final.gds $(CHECKS_DIR)/m7_wire.gds
	! python3 scripts/check_m7_reservation --gds $(CHECKS_DIR)/m7_wire.gds
	! python3 scripts/check_abstract --lef $(BACKEND_DIR)/abstract_full.lef
	awk '/^NETS /{nets=1} nets && !done && sub(/\+ ROUTED M2 /, "+ ROUTED M8 "){done=1} {print}' \
	    $(BACKEND_DIR)/final.def > $(CHECKS_DIR)/signal_on_m8.def
	test "$$(diff $(BACKEND_DIR)/final.def $(CHECKS_DIR)/signal_on_m8.def | grep -c '^>')" = 1
	! python3 scripts/check_routing_layers --def $(CHECKS_DIR)/signal_on_m8.def --lef $(TECH_LEF)
	sed -E 's/^( *- [^ ]+ [A-Za-z0-9]+_ASAP7_75t_)L( \+ (PLACED|FIXED))/\1SL\2/' $(BACKEND_DIR)/final.def \
	    > $(CHECKS_DIR)/all_slvt.def
	! python3 scripts/check_slvt_share --def $(CHECKS_DIR)/all_slvt.def --limit $(SLVT_LIMIT)
	@$(MAKE) --no-print-directory unbalanced-clock
	@! $(call clock_check,ss,$(SS_LIBS),$(CHECKS_DIR)/unbalanced.odb,,unbalanced_ss)

# AS BUILT
# The clock tree check at SS on the final database as it stands, and the copy with one output
# register moved to the clock root. Neither has prerequisites, so that a copy of the build with new
# file dates reruns no stage. Sign-off plants its clock fault with these.
.PHONY: check-clock-as-built unbalanced-clock
check-clock-as-built:
	@mkdir -p $(CHECKS_DIR)
	@$(call clock_check,ss,$(SS_LIBS),$(BACKEND_DIR)/final.odb,,as_built_ss)

unbalanced-clock:
	@mkdir -p $(CHECKS_DIR)
	@$(BACKEND_ENV) $(BACKEND_LAYPNR) -log $(CHECKS_DIR)/unbalanced.log tests/cases/unbalance_clock.tcl > /dev/null 2>&1 \
	    || { tail -20 $(CHECKS_DIR)/unbalanced.log; exit 1; }

# FULL BUILD
# Every result from a clean checkout, to GDS, views and the project's own checks.
.PHONY: signoff-build
signoff-build: $(VIEWS) check-backend check-backend-fails reserved-tracks reserved-tracks-fails ir-drop

# SIGN-OFF BETWEEN LAYOUTS
# Slack, electrical and clock checks on the back end's database, with a copy of the configuration
# that points at it.
.PHONY: backend-slack
backend-slack: $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.gds
	sed -e 's|^def = .*|def = "$(BACKEND_DIR)/final.def"|' -e 's|^gds = .*|gds = "$(BACKEND_DIR)/final.gds"|' \
	    -e '1i name = "$(TOP)"' signoff/$(TOP).toml > $(BACKEND_DIR)/$(TOP).toml
	signoff run $(BACKEND_DIR)/$(TOP).toml -j $(BACKEND_THREADS) --only slack,electrical,clocks --out build/signoff/backend

# SRAM TIMING
# Slack at each SRAM pin class, setup at SS and hold at FF, on the block alone and with the top's
# wires on the reserved tracks, and the budget that a real memory view of each corner must meet.
SRAM_DIR := $(BACKEND_DIR)/sram
SRAM_BUDGET = python3 scripts/sram_budget --macros $(SRAM_COUNT) --setup $(SRAM_DIR)/timing_ss.rpt

define sram_timing
$(SRAM_DIR)/timing_$(1).rpt: $(BACKEND_DIR)/final.odb $(FINAL_RESERVED)/empty.spef $(VIEWS_DIR)/$(TOP)_$(1).spef \
        flow/sram_timing.tcl flow/common.tcl $(SDC_FILES)
	@mkdir -p $(SRAM_DIR)
	@$(BACKEND_ENV) CORNER=$(1) CHECK=$(3) LIBS='$(2)' ALONE_SPEF=$(FINAL_RESERVED)/empty.spef \
	    WIRED_SPEF=$(VIEWS_DIR)/$(TOP)_$(1).spef REPORT=$$@ $(BACKEND_LAYPNR) -log $(SRAM_DIR)/timing_$(1).log \
	    flow/sram_timing.tcl > /dev/null 2>&1 || { tail -20 $(SRAM_DIR)/timing_$(1).log; exit 1; }
	test -s $$@
endef
$(eval $(call sram_timing,ss,$(SS_LIBS),setup))
$(eval $(call sram_timing,ff,$(FF_LIBS),hold))

# Macros whose rows the budget's failing cases edit.
SRAM_DROPPED := g_phase\[2\]\.u_ampm_ram\.u_sram
SRAM_GARBLED := g_phase\[1\]\.u_amam_ram\.u_sram
SRAM_NEGATIVE := g_phase\[0\]\.u_ampm_ram\.u_sram

.PHONY: sram-budget sram-budget-fails
sram-budget: $(SRAM_DIR)/timing_ss.rpt $(SRAM_DIR)/timing_ff.rpt scripts/sram_budget
	@$(SRAM_BUDGET) --hold $(SRAM_DIR)/timing_ff.rpt > $(SRAM_DIR)/budget.rpt; status=$$?; \
	    cat $(SRAM_DIR)/budget.rpt; exit $$status

# The budget must refuse a hold report with one class of one macro dropped, one with a garbled
# slack, and one with a negative slack.
sram-budget-fails: $(SRAM_DIR)/timing_ss.rpt $(SRAM_DIR)/timing_ff.rpt scripts/sram_budget
	grep -v '^$(SRAM_DROPPED) *chip_enable ' $(SRAM_DIR)/timing_ff.rpt > $(SRAM_DIR)/dropped_class.rpt
	test "$$(diff $(SRAM_DIR)/timing_ff.rpt $(SRAM_DIR)/dropped_class.rpt | grep -c '^<')" = 1
	! $(SRAM_BUDGET) --hold $(SRAM_DIR)/dropped_class.rpt 2> $(SRAM_DIR)/dropped_class.log
	grep '^FAIL  sram budget: .*no chip_enable row for $(SRAM_DROPPED)' $(SRAM_DIR)/dropped_class.log
	sed -E '0,/^($(SRAM_GARBLED) +address +[^ ]+ +)[0-9]/s//\1x/' $(SRAM_DIR)/timing_ff.rpt \
	    > $(SRAM_DIR)/garbled_line.rpt
	test "$$(diff $(SRAM_DIR)/timing_ff.rpt $(SRAM_DIR)/garbled_line.rpt | grep -c '^>')" = 1
	! $(SRAM_BUDGET) --hold $(SRAM_DIR)/garbled_line.rpt 2> $(SRAM_DIR)/garbled_line.log
	grep '^FAIL  sram budget: .*unparsed line' $(SRAM_DIR)/garbled_line.log
	sed -E '0,/^($(SRAM_NEGATIVE) +write_data +[^ ]+ +)[0-9.]+/s//\1-1.00/' $(SRAM_DIR)/timing_ff.rpt \
	    > $(SRAM_DIR)/negative_slack.rpt
	test "$$(diff $(SRAM_DIR)/timing_ff.rpt $(SRAM_DIR)/negative_slack.rpt | grep -c '^>')" = 1
	! $(SRAM_BUDGET) --hold $(SRAM_DIR)/negative_slack.rpt > /dev/null 2> $(SRAM_DIR)/negative_slack.log
	grep '^FAIL  sram budget: negative slack on write_data of $(SRAM_NEGATIVE)' $(SRAM_DIR)/negative_slack.log

# POWER BY GROUP
# Power of the routed block alone on the activity of the bench's workload run on the routed
# netlist, at TT and SS, split into clock tree, registers, combinational logic and SRAMs. The
# SRAMs also get the power each that the drop analysis adds to their view. Each report has a table
# of every instance's power over the whole run beside it.
POWER_DIR := $(BACKEND_DIR)/power
WORKLOAD_VCD := $(POWER_DIR)/workload.vcd
WORKLOAD_LOG := $(POWER_DIR)/workload.log
WORKLOAD_SCOPE := pacg_tb/dut

power_session = $(BACKEND_ENV) CORNER=$(1) LIBS='$(2)' SPEF=$(FINAL_RESERVED)/empty.spef ACTIVITY=$(WORKLOAD_VCD) \
    ACTIVITY_SCOPE=$(3) WORKLOAD_LOG=$(WORKLOAD_LOG) SRAM_POWER_MW=$(SRAM_ADDED_MW) REPORT=$(4) INSTANCES=$(4:.rpt=.tsv) \
    $(BACKEND_LAYPNR) -log $(5) flow/power_groups.tcl > /dev/null 2>&1

define power_groups
$(POWER_DIR)/power_$(1).rpt: $(BACKEND_DIR)/final.odb $(FINAL_RESERVED)/empty.spef $(WORKLOAD_VCD) \
        flow/power_groups.tcl flow/common.tcl $(SDC_FILES)
	@$(call power_session,$(1),$(2),$(WORKLOAD_SCOPE),$(POWER_DIR)/power_$(1).rpt,$(POWER_DIR)/power_$(1).log) \
	    || { tail -20 $(POWER_DIR)/power_$(1).log; exit 1; }
	test -s $$@
endef
$(eval $(call power_groups,tt,$(TT_LIBS)))
$(eval $(call power_groups,ss,$(SS_LIBS)))
$(eval $(call power_groups,ff,$(FF_LIBS)))

.PHONY: power-groups power-groups-fails
power-groups: $(POWER_DIR)/power_tt.rpt $(POWER_DIR)/power_ss.rpt
	cat $^

# Matched one level too high, under the bench, the dump names only the block's ports, and the
# analysis must stop on the pins left without activity.
power-groups-fails: $(BACKEND_DIR)/final.odb $(FINAL_RESERVED)/empty.spef $(WORKLOAD_VCD)
	rm -f $(POWER_DIR)/wrong_scope.rpt
	@echo "power at tt with the dump matched under pacg_tb: $(POWER_DIR)/wrong_scope.log"
	@! $(call power_session,tt,$(TT_LIBS),pacg_tb,$(POWER_DIR)/wrong_scope.rpt,$(POWER_DIR)/wrong_scope.log)
	grep -E 'pins got no activity' $(POWER_DIR)/wrong_scope.log
	test ! -e $(POWER_DIR)/wrong_scope.rpt
