BACKEND_DIR := build/backend
VIEWS_DIR := $(BACKEND_DIR)/views
RESERVED_DIR := $(BACKEND_DIR)/reserved
CHECKS_DIR := $(BACKEND_DIR)/checks
BACKEND_THREADS = $(THREADS)
BACKEND_LAYPNR := laypnr -no_init -no_splash -exit -threads $(BACKEND_THREADS)

TT_LIBS := $(call corner_libs,LVT,TT) $(call corner_libs,SLVT,TT) $(SRAM_LIB)
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# laypnr's own bound on the skew of the tree it builds, in ps. The tree is measured at about
# 10 ps more than the builder's own figure once derates and wires are counted.
CTS_ARGS := -max_skew 15
ROUTE_HOOK := tools/hooks/clock_leaf_layers.tcl
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
PHYSICAL_CELLS := TAPCELL_ASAP7_75t_L $(FILL_CELLS)
# The routed block keeps 6 ps of hold at FF, since flat timing at the top has read hold inside a
# block 4 to 6 ps worse than the block alone.
ECO_SETUP_MARGIN := 0
ECO_HOLD_MARGIN := 6

# Clock targets at every corner, in ps. The insertion bound follows the first routed tree.
SKEW_LIMIT := 25
PORT_SPREAD_LIMIT := 30
INSERTION_LIMIT := 280
SLVT_LIMIT := 25

BACKEND_ENV = TOP=$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
              SRAM_LEF=$(SRAM_LEF) SRAM=$(SRAM) SS_LIBS='$(SS_LIBS)' FF_LIBS='$(FF_LIBS)' \
              DONT_USE_CELLS='$(DONT_USE_CELLS)' SDC=$(FUNC_SDC) LAYOUT_SDC=$(LAYOUT_SDC) LAYOUT_DIR=$(LAYOUT_DIR) \
              BACKEND_DIR=$(BACKEND_DIR) BACKEND_THREADS=$(BACKEND_THREADS) CTS_ARGS='$(CTS_ARGS)' ROUTE_HOOK=$(ROUTE_HOOK) \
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

$(eval $(call backend_stage,7_cts,cts,7_cts,$(LAYOUT_DIR)/6_detail.odb,$(CTS_ARGS)))
$(eval $(call backend_stage,8_route_global,route_global,8_route_global,$(BACKEND_DIR)/7_cts.odb,,$(ROUTE_HOOK)))
$(eval $(call backend_stage,9_route_detail,route_detail,9_route_detail,$(BACKEND_DIR)/8_route_global.odb,))
$(eval $(call backend_stage,10_finish,finish,10_finish,$(BACKEND_DIR)/9_route_detail.odb,$(FILL_CELLS)))
$(eval $(call backend_stage,11_eco,eco,final,$(BACKEND_DIR)/10_finish.odb,$(FILL_CELLS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN)))

$(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.v: $(BACKEND_DIR)/final.odb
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
# The timing views read a copy of the constraints without the driving cell of the inputs.
$(VIEWS_DIR)/sdc/$(TOP)_func.sdc: $(SDC_FILES)
	rm -rf $(VIEWS_DIR)/sdc && mkdir -p $(VIEWS_DIR)/sdc
	cp $(SDC_FILES) $(VIEWS_DIR)/sdc/
	sed -i '/^set_driving_cell /d' $(VIEWS_DIR)/sdc/*.sdc
	test "$$(cat $(SDC_FILES) | grep -c '^set_driving_cell ')" -ge 1
	! grep -q 'set_driving_cell' $(VIEWS_DIR)/sdc/*.sdc

VIEWS_ENV = $(BACKEND_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC=$(VIEWS_DIR)/sdc/$(TOP)_func.sdc

# Each corner's SPEF and Liberty view come from the copy with the top's M7 wires in place: SS
# counts their coupling twice, TT once and FF not at all.
define corner_view
$(VIEWS_DIR)/$(TOP)_$(1).lib $(VIEWS_DIR)/$(TOP)_$(1).spef &: $(BACKEND_DIR)/final.odb $(RESERVED_DIR)/wired_$(3).spef \
        $(VIEWS_DIR)/sdc/$(TOP)_func.sdc flow/views.tcl flow/common.tcl
	@$(VIEWS_ENV) CORNER=$(1) LIBS='$(2)' PARASITICS=$(RESERVED_DIR)/wired_$(3).spef \
	    $(BACKEND_LAYPNR) -log $(VIEWS_DIR)/$(1).log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -30 $(VIEWS_DIR)/$(1).log; exit 1; }
	test -s $(VIEWS_DIR)/$(TOP)_$(1).lib && test -s $(VIEWS_DIR)/$(TOP)_$(1).spef
endef
$(eval $(call corner_view,ss,$(SS_LIBS),setup))
$(eval $(call corner_view,tt,$(TT_LIBS),typical))
$(eval $(call corner_view,ff,$(FF_LIBS),hold))

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc &: $(BACKEND_DIR)/final.odb $(VIEWS_DIR)/sdc/$(TOP)_func.sdc flow/abstract.tcl flow/common.tcl
	@$(VIEWS_ENV) LIBS='$(SS_LIBS)' $(BACKEND_LAYPNR) -log $(VIEWS_DIR)/abstract.log flow/abstract.tcl > /dev/null 2>&1 \
	    || { tail -30 $(VIEWS_DIR)/abstract.log; exit 1; }
	tail -1 $(VIEWS_DIR)/abstract.log

VIEWS := $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef) \
         $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).sdc $(BACKEND_DIR)/final.gds

.PHONY: views lef liberty spef
views: $(VIEWS)
lef: $(VIEWS_DIR)/$(TOP).lef
liberty: $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(TOP)_$(corner).lib)
spef: $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(TOP)_$(corner).spef)

# TOP WIRES ON THE RESERVED TRACKS
# A copy of the routed DEF gets a wire on every reserved M7 track over the die height, as the top
# will lay them. Both DEFs are extracted with couplings by net, and the coupling to the top's wires
# is grounded at twice its value for setup, once for typical and not at all for hold.
RESERVED_ENV = $(BACKEND_ENV) RESERVED_DIR=$(RESERVED_DIR)

$(RESERVED_DIR)/wired.def: $(BACKEND_DIR)/final.def flow/fill_reserved_tracks.py
	mkdir -p $(RESERVED_DIR)
	python3 flow/fill_reserved_tracks.py --def $< --out $@

define reserved_extract
$(RESERVED_DIR)/$(1).spef: $(2) flow/reserved_extract.tcl
	@mkdir -p $(RESERVED_DIR)
	@$(RESERVED_ENV) LAYOUT_DEF=$(2) SPEF=$$@ $(BACKEND_LAYPNR) -log $(RESERVED_DIR)/extract_$(1).log \
	    flow/reserved_extract.tcl > /dev/null 2>&1 || { tail -20 $(RESERVED_DIR)/extract_$(1).log; exit 1; }
	grep 'RCX-0045' $(RESERVED_DIR)/extract_$(1).log
endef
$(eval $(call reserved_extract,empty,$(BACKEND_DIR)/final.def))
$(eval $(call reserved_extract,wired,$(RESERVED_DIR)/wired.def))

RESERVED_SPEFS := $(foreach side,setup typical hold,$(RESERVED_DIR)/wired_$(side).spef)
$(RESERVED_SPEFS) $(RESERVED_DIR)/coupled_nets.tsv &: $(RESERVED_DIR)/wired.spef flow/scale_track_coupling.py
	python3 flow/scale_track_coupling.py --spef $< --out 2=$(RESERVED_DIR)/wired_setup.spef \
	    --out 1=$(RESERVED_DIR)/wired_typical.spef --out 0=$(RESERVED_DIR)/wired_hold.spef \
	    --nets $(RESERVED_DIR)/coupled_nets.tsv

define reserved_timing
$(RESERVED_DIR)/timing_$(1).rpt: $(BACKEND_DIR)/final.odb $(RESERVED_DIR)/empty.spef $(RESERVED_SPEFS) flow/reserved_timing.tcl flow/common.tcl
	@$(RESERVED_ENV) CORNER=$(1) LIBS='$(2)' $(BACKEND_LAYPNR) -log $(RESERVED_DIR)/timing_$(1).log \
	    flow/reserved_timing.tcl > /dev/null 2>&1 || { tail -20 $(RESERVED_DIR)/timing_$(1).log; exit 1; }
	head -3 $$@
endef
$(eval $(call reserved_timing,ss,$(SS_LIBS)))
$(eval $(call reserved_timing,ff,$(FF_LIBS)))

.PHONY: reserved-tracks
reserved-tracks: $(RESERVED_DIR)/timing_ss.rpt $(RESERVED_DIR)/timing_ff.rpt
	cat $^

# STATIC DROP
# Power at TT from the timer's default activity, with 1.5 mW added to each SRAM, fed over the M9
# supply pins.
IR_DIR := $(BACKEND_DIR)/ir
IR_LIMIT := 2.0
TT_SUPPLY := 0.70

.PHONY: ir-drop
ir-drop: $(BACKEND_DIR)/final.odb $(VIEWS_DIR)/$(TOP)_tt.spef flow/ir_drop.tcl flow/common.tcl
	@mkdir -p $(IR_DIR)
	@$(BACKEND_ENV) LIBS='$(TT_LIBS)' SPEF=$(VIEWS_DIR)/$(TOP)_tt.spef IR_DIR=$(IR_DIR) IR_LIMIT=$(IR_LIMIT) \
	    SUPPLY_VOLTAGE=$(TT_SUPPLY) $(BACKEND_LAYPNR) -log $(IR_DIR)/ir_drop.log flow/ir_drop.tcl > /dev/null 2>&1; \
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
signoff-build: $(VIEWS) check-backend check-backend-fails reserved-tracks ir-drop

# SIGN-OFF BETWEEN LAYOUTS
# Slack, electrical and clock checks on the back end's database, with a copy of the configuration
# that points at it.
.PHONY: backend-slack
backend-slack: $(BACKEND_DIR)/final.def $(BACKEND_DIR)/final.gds
	sed -e 's|^def = .*|def = "$(BACKEND_DIR)/final.def"|' -e 's|^gds = .*|gds = "$(BACKEND_DIR)/final.gds"|' \
	    -e '1i name = "$(TOP)"' signoff/$(TOP).toml > $(BACKEND_DIR)/$(TOP).toml
	signoff run $(BACKEND_DIR)/$(TOP).toml -j $(BACKEND_THREADS) --only slack,electrical,clocks --out build/signoff/backend
