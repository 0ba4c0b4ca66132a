THREADS      ?= 8
NUM_BANKS    ?= 8
BUILD        ?= build/osb
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
KLAYOUT      ?= klayout
MAGICK       ?= magick
RTL          ?= $(sort $(wildcard rtl/*.v))

export BUILD PLATFORM_DIR THREADS

# A speed grade's settings file and mode constraints. Release 1.1 has none.
GRADE_SETTINGS ?=
GRADE_SDC      ?=
PINS_LEF       ?=
GRADE_INPUTS    = flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_SDC)
export GRADE_SETTINGS PINS_LEF

.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:

include tools/tools.mk
-include models/model.mk

.PHONY: views test flow synth floorplan pdn scan global_place stitch place picture check check_bad_floorplan FORCE \
	cts repair hold hold_shift global_route route antenna fill eco final gds handoff checks signoff \
	clock_report check_bad_clock_report check_bad_clock_slew check_cells check_bad_cells macro_inputs macro_inputs_bad scan_sim scan_sim_bad equiv equiv_bad equiv_placed

flow: gds

# TEST
# What CI runs on every landing.
test:
	sh scripts/test.sh

# BUILD FOLDER
# build/ is never committed. On a work machine it is made by hand as a link into a cache, so that
# a clean checkout, as CI has, starts with a plain empty folder.
build:
	mkdir -p build

# CONTENT STAMPS
# A stage runs again when the content of its inputs or settings changes, not their dates. A stamp
# holds their sums and is rewritten only when these differ, so its date moves only then. The new
# sums go to a file of the shell's own, since two makes of the sign-off can check a stamp at once.
define stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; { sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $$new; \
		if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

# A layout stage: flow/NAME.tcl with its log in the stage's folder.
define layout
	@mkdir -p $(dir $@)
	$(PNR) $(PNR_FLAGS) -log $(dir $@)$(1).log flow/$(1).tcl > /dev/null || \
		{ tail -n 30 $(dir $@)$(1).log; exit 1; }
	$(PNR_LOG_GATE) $(dir $@)$(1).log
endef

# In an ECO's own build (ECO_LAYOUT set), the ECO stage has written the filled database, and the
# stages before it are not part of that build.
ifndef ECO_LAYOUT

# SYNTHESIS
synth: $(BUILD)/synth/osb.v

# A layout that starts from another build's synthesized netlist (START_SYNTH, that build's synthesis
# folder) takes a copy of it.
ifdef START_SYNTH

$(BUILD)/stamps/synth: $(START_SYNTH)/osb.v FORCE | build
	$(call stamp,)

$(BUILD)/synth/osb.v: $(BUILD)/stamps/synth
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(START_SYNTH)/osb.v $(START_SYNTH)/stages $(START_SYNTH)/vt.rpt $(@D)/

else

$(BUILD)/stamps/synth: $(RTL) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE | build
	$(call stamp,NUM_BANKS=$(NUM_BANKS) PLATFORM_DIR=$(PLATFORM_DIR))

$(BUILD)/synth/osb.v: $(BUILD)/stamps/synth
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	@mkdir -p $(@D)
	$(SYNTH_RUN) out=$(@D) sdc=constraints/func.sdc banks=$(NUM_BANKS) threads=$(THREADS) \
		platform=$(PLATFORM_DIR) $(addprefix rtl=,$(RTL)) > $(@D)/synth.log 2>&1 || \
		{ tail -n 30 $(@D)/synth.log; exit 1; }

endif

# FLOORPLAN
floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/stamps/floorplan: $(BUILD)/synth/osb.v flow/floorplan.tcl flow/corner.tcl constraints/func.sdc $(GRADE_INPUTS) \
		$(PINS_LEF) FORCE
	$(call stamp,)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/stamps/floorplan
	$(call layout,floorplan)

# POWER GRID
pdn: $(BUILD)/pdn/pdn.odb

$(BUILD)/stamps/pdn: $(BUILD)/floorplan/floorplan.odb flow/pdn.tcl FORCE
	$(call stamp,)

$(BUILD)/pdn/pdn.odb: $(BUILD)/stamps/pdn
	$(call layout,pdn)

# SCAN FLOPS
scan: $(BUILD)/scan/scan.odb

$(BUILD)/stamps/scan: $(BUILD)/pdn/pdn.odb flow/scan.tcl FORCE
	$(call stamp,)

$(BUILD)/scan/scan.odb: $(BUILD)/stamps/scan
	$(call layout,scan)

# PLACEMENT
global_place: $(BUILD)/global_place/global_place.odb

$(BUILD)/stamps/global_place: $(BUILD)/scan/scan.odb flow/global_place.tcl flow/corner.tcl \
		flow/reports.tcl constraints/func.sdc $(GRADE_INPUTS) FORCE
	$(call stamp,)

$(BUILD)/global_place/global_place.odb: $(BUILD)/stamps/global_place
	$(call layout,global_place)

stitch: $(BUILD)/stitch/stitch.odb

$(BUILD)/stamps/stitch: $(BUILD)/global_place/global_place.odb flow/stitch.tcl FORCE
	$(call stamp,)

$(BUILD)/stitch/stitch.odb: $(BUILD)/stamps/stitch
	$(call layout,stitch)

place: $(BUILD)/place/place.odb

$(BUILD)/stamps/place: $(BUILD)/stitch/stitch.odb flow/place.tcl flow/corner.tcl \
		flow/reports.tcl constraints/func.sdc $(GRADE_INPUTS) FORCE
	$(call stamp,)

$(BUILD)/place/place.odb: $(BUILD)/stamps/place
	$(call layout,place)

# CLOCK TREE
REPAIR_INPUTS = flow/corners.tcl flow/reports.tcl flow/clocks.tcl constraints/func.sdc $(GRADE_INPUTS)

cts: $(BUILD)/cts/cts.odb

$(BUILD)/stamps/cts: $(BUILD)/place/place.odb flow/cts.tcl $(REPAIR_INPUTS) FORCE
	$(call stamp,)

$(BUILD)/cts/cts.odb: $(BUILD)/stamps/cts
	$(call layout,cts)

# TIMING REPAIR AFTER THE TREE
repair: $(BUILD)/repair/repair.odb

$(BUILD)/stamps/repair: $(BUILD)/cts/cts.odb flow/repair.tcl $(REPAIR_INPUTS) FORCE
	$(call stamp,)

$(BUILD)/repair/repair.odb: $(BUILD)/stamps/repair
	$(call layout,repair)

# HOLD REPAIR
hold: $(BUILD)/hold/hold.odb

$(BUILD)/stamps/hold: $(BUILD)/repair/repair.odb flow/hold.tcl $(REPAIR_INPUTS) FORCE
	$(call stamp,)

$(BUILD)/hold/hold.odb: $(BUILD)/stamps/hold
	$(call layout,hold)

# Shift mode times the crossing between the two clocks, which func sets aside.
hold_shift: $(BUILD)/hold_shift/hold_shift.odb

$(BUILD)/stamps/hold_shift: $(BUILD)/hold/hold.odb flow/hold_shift.tcl $(REPAIR_INPUTS) constraints/shift.sdc FORCE
	$(call stamp,)

$(BUILD)/hold_shift/hold_shift.odb: $(BUILD)/stamps/hold_shift
	$(call layout,hold_shift)

# GLOBAL ROUTE
global_route: $(BUILD)/global_route/global_route.odb

$(BUILD)/stamps/global_route: $(BUILD)/hold_shift/hold_shift.odb flow/global_route.tcl $(REPAIR_INPUTS) FORCE
	$(call stamp,)

$(BUILD)/global_route/global_route.odb: $(BUILD)/stamps/global_route
	$(call layout,global_route)
	@mkdir -p $(BUILD)/picture
	PICTURE_DEF=$(BUILD)/global_route/global_route.def PICTURE_PNG=$(BUILD)/picture/global_route.png \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit -threads $(THREADS) \
		-log $(BUILD)/picture/global_route.log flow/picture.tcl > /dev/null 2>&1 || \
		{ tail -n 30 $(BUILD)/picture/global_route.log; exit 1; }

# DETAILED ROUTE, ANTENNAS, FILL AND ECO
route: $(BUILD)/route/route.odb

$(BUILD)/stamps/route: $(BUILD)/global_route/global_route.odb flow/route.tcl $(REPAIR_INPUTS) tools/tools.mk FORCE
	$(call stamp,)

$(BUILD)/route/route.odb: $(BUILD)/stamps/route
	$(call layout,route)

antenna: $(BUILD)/antenna/antenna.odb

$(BUILD)/stamps/antenna: $(BUILD)/route/route.odb flow/antenna.tcl FORCE
	$(call stamp,)

$(BUILD)/antenna/antenna.odb: $(BUILD)/stamps/antenna
	$(call layout,antenna)

fill: $(BUILD)/fill/fill.odb

$(BUILD)/stamps/fill: $(BUILD)/antenna/antenna.odb flow/fill.tcl FORCE
	$(call stamp,)

$(BUILD)/fill/fill.odb: $(BUILD)/stamps/fill
	$(call layout,fill)

endif

eco: $(BUILD)/eco/eco.odb

$(BUILD)/stamps/eco: $(BUILD)/fill/fill.odb flow/eco.tcl $(REPAIR_INPUTS) FORCE
	$(call stamp,)

$(BUILD)/eco/eco.odb: $(BUILD)/stamps/eco
	$(call layout,eco)

# FINAL DATABASE
# The routed database, its DEF and netlist, and the parasitics of each corner.
final: $(BUILD)/final/osb.def

$(BUILD)/stamps/final: $(BUILD)/eco/eco.odb flow/final.tcl $(REPAIR_INPUTS) FORCE
	$(call stamp,)

$(BUILD)/final/osb.def: $(BUILD)/stamps/final
	$(call layout,final)

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cells' layouts. The register
# files have no layout of their own.
gds: $(BUILD)/final/osb.gds

$(BUILD)/stamps/gds: $(BUILD)/final/osb.def flow/gds.py FORCE
	$(call stamp,)

$(BUILD)/final/osb.gds: $(BUILD)/stamps/gds
	GDS_DEF=$(BUILD)/final/osb.def GDS_OUT=$@ GDS_ALLOW_EMPTY='fakeregfile_.*' \
		$(KLAYOUT) -zz -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 || \
		{ tail -n 30 $(BUILD)/final/gds.log; exit 1; }

# HAND-OFF VIEWS
# Each corner's timing view is written in a session of its own, from the constraints without the
# port drivers. A view writer can count the driver into every arc, which hides hold at the top;
# a view of R18 written with the drivers came out the same, so the guard is kept for safety.
HANDOFF = $(BUILD)/handoff

HANDOFF_DESIGN = $(HANDOFF)/osb.lef $(HANDOFF)/osb.v $(HANDOFF)/osb.spef

handoff: $(HANDOFF)/osb.gds $(HANDOFF_DESIGN) $(HANDOFF)/osb_func.sdc $(HANDOFF)/osb_shift.sdc \
	$(foreach corner,slow typical fast,$(HANDOFF)/osb_$(corner).lib) views

$(HANDOFF)/osb.gds: $(BUILD)/final/osb.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DESIGN) &: $(BUILD)/final/osb.def flow/handoff.tcl $(GRADE_INPUTS)
	@mkdir -p $(@D)
	$(PNR) $(PNR_FLAGS) -log $(HANDOFF)/handoff.log flow/handoff.tcl > /dev/null || \
		{ tail -n 30 $(HANDOFF)/handoff.log; exit 1; }

$(HANDOFF)/osb_%.sdc: $(BUILD)/final/osb.def $(HANDOFF)/osb.spef flow/handoff_sdc.tcl constraints/%.sdc $(GRADE_INPUTS)
	@mkdir -p $(@D)
	SDC_MODE=$* $(PNR) $(PNR_FLAGS) -log $(HANDOFF)/sdc_$*.log flow/handoff_sdc.tcl > /dev/null || \
		{ tail -n 30 $(HANDOFF)/sdc_$*.log; exit 1; }

$(HANDOFF)/osb_%.lib: $(BUILD)/final/osb.def flow/timing_view.tcl constraints/func.sdc $(GRADE_INPUTS)
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) -log $(HANDOFF)/view_$*.log flow/timing_view.tcl > /dev/null || \
		{ tail -n 30 $(HANDOFF)/view_$*.log; exit 1; }

# RELEASE VIEWS
# views/ is what the partition receives. The LEF, Liberty and constraints are committed
# compressed, with a writer's banner line replaced by this target's name. The GDS, netlist and
# parasitics are not committed, so a manifest gives their checksums. Sign-off holds each
# committed file equal to the one built here.
VIEWS     = $(BUILD)/views
RELEASED  = osb.lef osb_slow.lib osb_typical.lib osb_fast.lib osb_func.sdc osb_shift.sdc

views: $(addprefix $(VIEWS)/,$(addsuffix .gz,$(RELEASED))) $(VIEWS)/MANIFEST.sha256

$(VIEWS)/%.gz: $(HANDOFF)/%
	@mkdir -p $(@D)
	sed '1s/generated-by: [^*]*/generated by make views /' $< | gzip -9 -n > $@
	! gzip -dc $@ | head -n 5 | grep -q 'generated-by'

$(VIEWS)/MANIFEST.sha256: $(HANDOFF)/osb.gds $(HANDOFF)/osb.v $(HANDOFF)/osb.spef
	@mkdir -p $(@D)
	cd $(HANDOFF) && sha256sum osb.gds osb.v osb.spef > $(abspath $@)

# TIMING VIEWS AGAINST THE ROUTED NETLIST
# Each corner's Liberty is timed beside the routed netlist and its parasitics, one session a corner,
# and every port with a delay in the functional constraints must agree within the tolerance of the
# integration notes. The bad case gives FF the slow view under the fast name, and must fail on the
# clock-to-output times, which the right view passes.
VIEW_CHECK = $(BUILD)/view_check
VIEW_INPUTS = VIEW_LEF=$(HANDOFF)/osb.lef VIEW_NETLIST=$(HANDOFF)/osb.v VIEW_SDC=$(HANDOFF)/osb_func.sdc
VIEW_RUN   = $(OPENROAD) -no_init -no_splash -exit -threads 2

.PHONY: view_check view_check_bad

view_check: $(HANDOFF)/osb.lef $(HANDOFF)/osb.v $(HANDOFF)/osb_func.sdc \
		$(HANDOFF)/osb_slow.lib $(HANDOFF)/osb_fast.lib $(HANDOFF)/osb.spef
	@mkdir -p $(VIEW_CHECK)
	@status=0; for corner in slow fast; do \
		$(VIEW_INPUTS) VIEW_LIB=$(HANDOFF)/osb_$$corner.lib VIEW_SPEF=$(HANDOFF)/osb.spef \
		VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_CHECK) \
		$(VIEW_RUN) -log $(VIEW_CHECK)/$$corner.log scripts/view_check.tcl > /dev/null || status=1; \
		grep -v '^\[' $(VIEW_CHECK)/$$corner.log; \
	done; exit $$status

view_check_bad: $(HANDOFF)/osb.lef $(HANDOFF)/osb.v $(HANDOFF)/osb_func.sdc \
		$(HANDOFF)/osb_slow.lib $(HANDOFF)/osb.spef
	@mkdir -p $(VIEW_CHECK)/bad
	cp $(HANDOFF)/osb_slow.lib $(VIEW_CHECK)/bad/osb_fast.lib
	! $(VIEW_INPUTS) VIEW_LIB=$(VIEW_CHECK)/bad/osb_fast.lib VIEW_SPEF=$(HANDOFF)/osb.spef \
		VIEW_CORNER=fast VIEW_DIR=$(VIEW_CHECK)/bad \
		$(VIEW_RUN) -log $(VIEW_CHECK)/bad/fast.log scripts/view_check.tcl > /dev/null
	grep -m 1 '^FAIL op_data\[[0-9]*\] c2q_max' $(VIEW_CHECK)/bad/fast.log

# OWN CHECKS OF THE ROUTED LAYOUT
# Figures that sign-off does not measure: clock trees, SLVT share, the scan chains, equivalence
# of the routed netlist with the RTL and the four-state reset check. Each check has a case that it
# must fail.
REPORTS = $(BUILD)/reports

checks: clock_report check_cells macro_inputs scan_sim equiv xcheck view_check path_classes

clock_report: $(HANDOFF)/osb.lef
	@mkdir -p $(REPORTS)
	CLOCK_DEF=$(BUILD)/final/osb.def CLOCK_SPEF_SLOW=$(HANDOFF)/osb.spef \
		CLOCK_SPEF_FAST=$(HANDOFF)/osb.spef CLOCK_REPORT=$(REPORTS)/clocks.rpt \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl

# The placed design has no tree, so no macro is clocked ahead.
PLACED_DEF ?= $(BUILD)/place/place.def

check_bad_clock_report: $(HANDOFF)/osb.lef
	! CLOCK_DEF=$(PLACED_DEF) CLOCK_SPEF_SLOW=$(HANDOFF)/osb.spef \
		CLOCK_SPEF_FAST=$(HANDOFF)/osb.spef CLOCK_REPORT=$(REPORTS)/clocks_bad.rpt \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl

# The cells that drive the register files' clock pins (the branch's BUFx12, or the macro gates'
# ICGx5) made the weakest of their kind, BUFx2 or ICGx1, which passes the pins' slew limits.
check_bad_clock_slew: $(HANDOFF)/osb.lef
	@mkdir -p $(REPORTS)
	sed -E 's/^( +- macro_clock_[0-9]+ )BUFx12_ASAP7_75t_L /\1BUFx2_ASAP7_75t_L /; s/^( +- \S+u_[rw]gate\.u_icg )ICGx5_ASAP7_75t_L /\1ICGx1_ASAP7_75t_L /' \
		$(BUILD)/final/osb.def > $(REPORTS)/weak_macro_clock.def
	! cmp -s $(BUILD)/final/osb.def $(REPORTS)/weak_macro_clock.def
	! CLOCK_DEF=$(REPORTS)/weak_macro_clock.def CLOCK_SPEF_SLOW=$(HANDOFF)/osb.spef \
		CLOCK_SPEF_FAST=$(HANDOFF)/osb.spef CLOCK_REPORT=$(REPORTS)/clocks_weak.rpt \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/clock_report.tcl > $(REPORTS)/clocks_weak.log 2>&1
	grep -m 1 '^FAIL .*/rclk has a slew of' $(REPORTS)/clocks_weak.log

check_cells: $(BUILD)/final/osb.def
	CELLS_DEF=$< $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_cells.tcl

# Every RVT cell turned SLVT takes the share over its limit.
check_bad_cells: $(BUILD)/final/osb.def
	@mkdir -p $(REPORTS)
	sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $(REPORTS)/all_slvt.def
	! CELLS_DEF=$(REPORTS)/all_slvt.def $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
		scripts/check_cells.tcl

# MACRO INPUTS
macro_inputs: $(BUILD)/final/osb.def
	CELLS_DEF=$< $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/macro_inputs.tcl

# The routed layout has two cells ahead of some inputs, so a limit of one must fail.
macro_inputs_bad: $(BUILD)/final/osb.def
	! MACRO_INPUT_LIMIT=1 CELLS_DEF=$< $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
		scripts/macro_inputs.tcl

# CLOCK PIN TRANSITION
# The routed block at SS and FF in both modes, with each clock pin at either end of the corner's
# range that the partition's tree is asked for (10 to 90% of the swing, as the Liberty measures
# it), and with sign-off's port driver for comparison. A session runs on two threads for about
# three minutes, so make -j4 runs the 20 in about 15 minutes. It is not part of make signoff.
CLOCK_PINS          = $(REPORTS)/clock_pins
CLOCK_PIN_SLOW_PS  ?= 20 60
CLOCK_PIN_FAST_PS  ?= 10 25
CLOCK_PIN_SESSIONS  = $(foreach mode,func shift,\
	$(foreach core,$(CLOCK_PIN_SLOW_PS),$(foreach ring,$(CLOCK_PIN_SLOW_PS),slow_$(mode)_$(core)_$(ring))) \
	$(foreach core,$(CLOCK_PIN_FAST_PS),$(foreach ring,$(CLOCK_PIN_FAST_PS),fast_$(mode)_$(core)_$(ring)))) \
	$(foreach corner,slow fast,$(foreach mode,func shift,$(corner)_$(mode)_driver_driver))
CLOCK_PIN_INPUTS    = $(BUILD)/final/osb.def $(HANDOFF)/osb.spef scripts/clock_pins.tcl flow/clocks.tcl \
	constraints/func.sdc constraints/shift.sdc $(GRADE_INPUTS)

# A session's name is CORNER_MODE_CORE_RING, with each transition in ps or the word driver.
define clock_pin_session
	@mkdir -p $(@D)
	set -- $$(echo $(1) | tr _ ' '); \
	CLOCK_PINS_DESIGN=$(BUILD)/final/osb.def CLOCK_PINS_SPEF=$(HANDOFF)/osb.spef \
		CLOCK_PINS_CORNER=$$1 CLOCK_PINS_MODE=$$2 CLOCK_PINS_CORE_PS=$$3 CLOCK_PINS_RING_PS=$$4 \
		CLOCK_PINS_REPORT=$@ $(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/clock_pins.tcl \
		> $(basename $@).log 2>&1 || { tail -n 3 $(basename $@).log; exit 1; }
	@tail -n 1 $(basename $@).log
endef

.PHONY: clock_pins clock_pins_bad

clock_pins: $(CLOCK_PINS)/summary.txt
	@cat $<

$(CLOCK_PINS)/%.rpt: $(CLOCK_PIN_INPUTS)
	$(call clock_pin_session,$*)

$(CLOCK_PINS)/summary.txt: $(addprefix $(CLOCK_PINS)/,$(addsuffix .rpt,$(CLOCK_PIN_SESSIONS)))
	awk 'FNR == 1 { if (NR > 1) check(); found = "" } \
		/^session / { corner = $$3; mode = $$5; found = found "s" } \
		/^port core_clk / { core = ($$4 == "transition" ? "" : "BUFx2 ") $$6; found = found "c" } \
		/^port ring_clk / { ring = ($$4 == "transition" ? "" : "BUFx2 ") $$6; found = found "r" } \
		/^setup slack_ps / { setup = $$3; setup_end = $$7; found = found "u" } \
		/^hold slack_ps / { hold = $$3; hold_end = $$7; found = found "h" } \
		function check() { \
			if (found != "scruh") { print "FAIL " name ": result lines missing" > "/dev/stderr"; failed = 1 } \
			printf "%-8s %-6s %-12s %-12s %9s  %-52s %8s  %s\n", corner, mode, core, ring, setup, setup_end, hold, hold_end } \
		FNR == 1 { name = FILENAME } \
		BEGIN { printf "%-8s %-6s %-12s %-12s %9s  %-52s %8s  %s\n", "corner", "mode", "core_clk ps", "ring_clk ps", \
			"setup ps", "setup endpoint", "hold ps", "hold endpoint" } \
		END { check(); exit failed }' $^ > $@

# A slow ring_clk edge, far above the range, comes late enough at the ring registers to break hold
# from the core_clk registers in shift at FF, and the session must fail on it.
clock_pins_bad: $(CLOCK_PIN_INPUTS)
	@mkdir -p $(CLOCK_PINS)
	! CLOCK_PINS_DESIGN=$(BUILD)/final/osb.def CLOCK_PINS_SPEF=$(HANDOFF)/osb.spef \
		CLOCK_PINS_CORNER=fast CLOCK_PINS_MODE=shift CLOCK_PINS_CORE_PS=10 \
		CLOCK_PINS_RING_PS=200 CLOCK_PINS_REPORT=$(CLOCK_PINS)/bad.rpt \
		$(OPENROAD) -no_init -no_splash -exit -threads 2 scripts/clock_pins.tcl > $(CLOCK_PINS)/bad.log 2>&1
	grep -m 1 '^FAIL negative slack' $(CLOCK_PINS)/bad.log

# PATH CLASSES
# Setup and hold of each path class on the extracted route, one mode and corner a session. A
# session takes about 90 s on two threads, most of it in building the timing, so make -j2 runs the
# six in about five minutes. The merged report holds the six tables and ends with the clock limit
# from func at SS.
PATH_CLASSES         = $(REPORTS)/path_classes
PATH_CLASS_THREADS  ?= 2
PATH_CLASS_SESSIONS  = $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
PATH_CLASS_INPUTS    = CLASS_NETLIST=$(HANDOFF)/osb.v CLASS_SPEF=$(HANDOFF)/osb.spef
PATH_CLASS_RUN       = $(OPENROAD) -no_init -no_splash -exit -threads $(PATH_CLASS_THREADS)

.PHONY: path_classes path_classes_bad

path_classes: $(PATH_CLASSES)/path_classes.rpt

$(PATH_CLASSES)/path_classes.rpt: $(addprefix $(PATH_CLASSES)/,$(addsuffix .rpt,$(PATH_CLASS_SESSIONS)))
	grep -q '^CLOCK LIMIT' $(PATH_CLASSES)/func_slow.rpt
	for session in $(PATH_CLASS_SESSIONS); do sed '/^CLOCK LIMIT/,$$d' $(PATH_CLASSES)/$$session.rpt; echo; done > $@
	sed -n '/^CLOCK LIMIT/,$$p' $(PATH_CLASSES)/func_slow.rpt >> $@

$(PATH_CLASSES)/%.rpt: $(HANDOFF)/osb.v $(HANDOFF)/osb.spef scripts/path_classes.tcl constraints/func.sdc constraints/shift.sdc \
		$(GRADE_INPUTS)
	@mkdir -p $(@D)
	$(PATH_CLASS_INPUTS) CLASS_MODE=$(firstword $(subst _, ,$*)) CLASS_CORNER=$(lastword $(subst _, ,$*)) \
		CLASS_REPORT=$@ $(PATH_CLASS_RUN) -log $(@D)/$*.log scripts/path_classes.tcl > /dev/null || \
		{ tail -n 30 $(@D)/$*.log; exit 1; }

# The classes at global route, at SS in func, from the stage's database timed on its global route
# by the flow's program, to judge a layout before it is routed.
.PHONY: path_classes_global_route

path_classes_global_route: $(BUILD)/global_route/global_route.odb
	@mkdir -p $(PATH_CLASSES)
	CLASS_DB=$< CLASS_MODE=func CLASS_CORNER=slow CLASS_REPORT=$(PATH_CLASSES)/global_route.rpt \
		$(PNR) $(PNR_FLAGS) -log $(PATH_CLASSES)/global_route.log scripts/path_classes.tcl > /dev/null || \
		{ tail -n 30 $(PATH_CLASSES)/global_route.log; exit 1; }
	@sed -n '1,/^all /p' $(PATH_CLASSES)/global_route.rpt

# Both must stop the report: a class on a register file instance under a name that the netlist
# does not have, and a SPEF that is missing.
path_classes_bad: $(HANDOFF)/osb.v $(HANDOFF)/osb.spef
	@mkdir -p $(PATH_CLASSES)
	rm -f $(PATH_CLASSES)/bad_class.rpt $(PATH_CLASSES)/bad_spef.rpt $(PATH_CLASSES)/missing.spef
	! $(PATH_CLASS_INPUTS) CLASS_BAD=1 CLASS_MODE=func CLASS_CORNER=slow CLASS_REPORT=$(PATH_CLASSES)/bad_class.rpt \
		$(PATH_CLASS_RUN) -log $(PATH_CLASSES)/bad_class.log scripts/path_classes.tcl > /dev/null
	grep -m 1 '^FAIL class macro_renamed' $(PATH_CLASSES)/bad_class.log
	! CLASS_NETLIST=$(HANDOFF)/osb.v CLASS_SPEF=$(PATH_CLASSES)/missing.spef CLASS_MODE=func CLASS_CORNER=slow \
		CLASS_REPORT=$(PATH_CLASSES)/bad_spef.rpt $(PATH_CLASS_RUN) -log $(PATH_CLASSES)/bad_spef.log \
		scripts/path_classes.tcl > /dev/null
	grep -m 1 '^FAIL CLASS_SPEF' $(PATH_CLASSES)/bad_spef.log
	test ! -e $(PATH_CLASSES)/bad_class.rpt && test ! -e $(PATH_CLASSES)/bad_spef.rpt

# SCAN SHIFT
# The routed netlist runs in the simulator in four states, from X, with cell models made from the slow
# Liberty. The clock gate has no function there, so tests/scan/icg_model.v stands in for each size of
# it, the register file takes its own model, and taps and fillers get empty modules. Chain lengths come
# from the stitching report.
SCAN_SIM  = $(BUILD)/scan_sim
SCAN_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach kind,SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 \
	OA_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind).lib.gz) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SCAN_LENGTHS = $(shell awk '/^chain/ {printf "+length%d=%d ", $$2, $$4}' $(BUILD)/stitch/chains.rpt 2>/dev/null)

define cell_models
	@mkdir -p $(@D)
	for lib in $(SCAN_LIBS); do case $$lib in *.gz) gzip -dc $$lib ;; *) cat $$lib ;; esac > $(@D)/$$(basename $$lib .gz); done
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(@D)/$(notdir $(lib:.gz=));) \
		write_verilog -noattr $@"
	for cell in TAPCELL_ASAP7_75t_L $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt)); do \
		printf 'module %s();\nendmodule\n' $$cell; done >> $@
endef

$(SCAN_SIM)/cells.v: $(BUILD)/final/osb.def
	$(cell_models)

SCAN_SOURCES   = tests/scan/scan_tb.sv tests/scan/icg_model.v macros/fakeregfile_128x64.v $(SCAN_SIM)/cells.v
SCAN_RUN_FLAGS = $(SCAN_LENGTHS)

scan_sim: $(SCAN_SIM)/cells.v $(BUILD)/final/osb.v
	$(SIM_RUN) scan_tb $(SCAN_SOURCES) $(BUILD)/final/osb.v $(SCAN_RUN_FLAGS) > $(SCAN_SIM)/routed.log 2>&1 || \
		{ tail -n 30 $(SCAN_SIM)/routed.log; exit 1; }
	@tail -n 1 $(SCAN_SIM)/routed.log

# The simulation must fail when two chains end on each other's port.
scan_sim_bad: $(SCAN_SIM)/cells.v $(BUILD)/final/osb.v
	sed -e 's/(scan_out\[0\])/(SWAP_A)/; s/(scan_out\[1\])/(scan_out[0])/; s/(SWAP_A)/(scan_out[1])/' \
		$(BUILD)/final/osb.v > $(SCAN_SIM)/swapped.v
	! cmp -s $(BUILD)/final/osb.v $(SCAN_SIM)/swapped.v
	! $(SIM_RUN) scan_tb $(SCAN_SOURCES) $(SCAN_SIM)/swapped.v $(SCAN_RUN_FLAGS) > $(SCAN_SIM)/swapped.log 2>&1
	grep -m 1 'FAIL scan shift' $(SCAN_SIM)/swapped.log

# POWER BY GROUP
# The routed netlist runs the port bench's workload and an idle bench of our own in the simulator,
# with the cell models of the scan shift simulation, and scripts/power_groups.tcl splits the power
# of each run by group at the typical corner. The workload's logic part (total less the register
# files) must agree with sign-off's power of the same layout, in POWER_SO, within 0.3 mW; the idle
# run is reported only. The parasitics are extracted again from the final DEF by OpenROAD's
# extractor, because the router's hand-off SPEF holds 8% more wire capacitance than sign-off's
# extraction, which moved the switching power by 0.3 mW on release 1.2. The 1.2 GHz grade runs it
# with POWER_PERIOD_NS=0.833, and each level names its own limits file, which gives the fixed
# power that the limits add for each register file.
.PHONY: power_groups power_groups_bad

POWER_GROUPS       ?= $(BUILD)/power_groups
POWER_SO           ?= $(BUILD)/so
POWER_PERIOD_NS    ?= 0.909
POWER_LIMITS       ?= signoff/osb.limits.toml
POWER_SPEF         ?= $(POWER_GROUPS)/osb.spef
POWER_IDLE_CYCLES  ?= 5000
POWER_IDLE_FROM_PS ?= 200000
POWER_SRC           = $(patsubst %rtl/,%,$(dir $(firstword $(RTL))))
POWER_MODELS        = $(POWER_GROUPS)/cells.v tests/scan/icg_model.v macros/fakeregfile_128x64.v
POWER_REPORT_RUN    = POWER_NETLIST=$(BUILD)/final/osb.v POWER_SPEF=$(POWER_SPEF) POWER_LIMITS=$(POWER_LIMITS) \
	$(OPENROAD) -no_init -no_splash -exit -threads 4

power_groups: $(POWER_GROUPS)/workload.rpt $(POWER_GROUPS)/idle.rpt
	cat $^

$(POWER_GROUPS)/cells.v:
	@mkdir -p $(@D)
	for lib in $(SCAN_LIBS); do case $$lib in *.gz) gzip -dc $$lib ;; *) cat $$lib ;; esac > $(@D)/$$(basename $$lib .gz); done
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(SCAN_LIBS),read_liberty -ignore_miss_func $(@D)/$(notdir $(lib:.gz=));) \
		write_verilog -noattr $@"
	for cell in TAPCELL_ASAP7_75t_L $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt)); do \
		printf 'module %s();\nendmodule\n' $$cell; done >> $@

$(POWER_GROUPS)/osb.spef: $(BUILD)/final/osb.def scripts/power_parasitics.tcl
	@mkdir -p $(@D)
	POWER_DEF=$< POWER_SPEF=$@ $(OPENROAD) -no_init -no_splash -exit -threads 4 -log $(@D)/osb_spef.log \
		scripts/power_parasitics.tcl > /dev/null || { tail -n 30 $(@D)/osb_spef.log; exit 1; }

# The workload's activity covers the whole run, as sign-off's does.
$(POWER_GROUPS)/workload.saif: $(POWER_MODELS) $(BUILD)/final/osb.v $(POWER_SRC)tb/osb_tb.sv $(POWER_SRC)tb/osb_ref_pkg.sv
	$(SIM_RUN) osb_tb $(POWER_MODELS) $(POWER_SRC)tb/osb_ref_pkg.sv $(POWER_SRC)tb/osb_tb.sv $(BUILD)/final/osb.v \
		+test=workload +period_ns=$(POWER_PERIOD_NS) $(call SIM_ACTIVITY,osb_tb.dut,0,$@) \
		> $(@D)/workload_sim.log 2>&1 || { tail -n 30 $(@D)/workload_sim.log; exit 1; }
	grep -m 1 '^BENCH PASS' $(@D)/workload_sim.log

$(POWER_GROUPS)/idle.saif: $(POWER_MODELS) $(BUILD)/final/osb.v tests/cases/idle/idle_tb.sv
	$(SIM_RUN) idle_tb $(POWER_MODELS) tests/cases/idle/idle_tb.sv $(BUILD)/final/osb.v \
		+period_ns=$(POWER_PERIOD_NS) +from_ps=$(POWER_IDLE_FROM_PS) +cycles=$(POWER_IDLE_CYCLES) \
		$(call SIM_ACTIVITY,idle_tb.dut,$(POWER_IDLE_FROM_PS),$@) \
		> $(@D)/idle_sim.log 2>&1 || { tail -n 30 $(@D)/idle_sim.log; exit 1; }
	grep -m 1 '^IDLE PASS' $(@D)/idle_sim.log

$(POWER_GROUPS)/workload.rpt: $(POWER_GROUPS)/workload.saif $(POWER_SPEF) scripts/power_groups.tcl $(POWER_LIMITS)
	POWER_RUN=workload POWER_ACTIVITY=$< POWER_SCOPE=osb_tb/dut POWER_REPORT=$@ POWER_SIGNOFF=$(POWER_SO) \
		POWER_DEF=$(BUILD)/final/osb.def $(POWER_REPORT_RUN) -log $(@D)/workload.log scripts/power_groups.tcl \
		> /dev/null || { grep '^FAIL' $(@D)/workload.log; exit 1; }

$(POWER_GROUPS)/idle.rpt: $(POWER_GROUPS)/idle.saif $(POWER_SPEF) scripts/power_groups.tcl $(POWER_LIMITS)
	POWER_RUN=idle POWER_ACTIVITY=$< POWER_SCOPE=idle_tb/dut POWER_REPORT=$@ POWER_CYCLES=$(POWER_IDLE_CYCLES) \
		$(POWER_REPORT_RUN) -log $(@D)/idle.log scripts/power_groups.tcl \
		> /dev/null || { grep '^FAIL' $(@D)/idle.log; exit 1; }

# The report must fail on a partial activity file, the workload's without the cells of bank 7, and on
# a window that is not the workload's, the idle run's given in its place.
POWER_PARTIAL = awk 'skip == 0 && /^\(INSTANCE g_bank\\\[7\\\]/ { skip = 1; base = depth } \
	{ depth += gsub(/\(/, "(") - gsub(/\)/, ")"); if (!skip) print; else if (depth == base) skip = 0 }'

power_groups_bad: $(POWER_GROUPS)/workload.saif $(POWER_GROUPS)/idle.saif $(POWER_SPEF)
	$(POWER_PARTIAL) $(POWER_GROUPS)/workload.saif > $(POWER_GROUPS)/partial.saif
	! cmp -s $(POWER_GROUPS)/workload.saif $(POWER_GROUPS)/partial.saif
	! POWER_RUN=workload POWER_ACTIVITY=$(POWER_GROUPS)/partial.saif POWER_SCOPE=osb_tb/dut \
		POWER_REPORT=$(POWER_GROUPS)/partial.rpt POWER_SIGNOFF=$(POWER_SO) POWER_DEF=$(BUILD)/final/osb.def \
		$(POWER_REPORT_RUN) -log $(POWER_GROUPS)/partial.log scripts/power_groups.tcl > /dev/null
	grep -m 1 '^FAIL .* nets have no activity' $(POWER_GROUPS)/partial.log
	! POWER_RUN=workload POWER_ACTIVITY=$(POWER_GROUPS)/idle.saif POWER_SCOPE=idle_tb/dut \
		POWER_REPORT=$(POWER_GROUPS)/short.rpt POWER_SIGNOFF=$(POWER_SO) POWER_DEF=$(BUILD)/final/osb.def \
		$(POWER_REPORT_RUN) -log $(POWER_GROUPS)/short.log scripts/power_groups.tcl > /dev/null
	grep -m 1 '^FAIL the activity covers' $(POWER_GROUPS)/short.log

# EQUIVALENCE
equiv: $(BUILD)/final/osb.v
	$(EQUIV_RUN) $(BUILD) $(PLATFORM_DIR) $(RTL) macros/fakeregfile_128x64.v

# The check must decide a netlist unequal whose fill_ready output buffer is an inverter: a cone
# with no adder tree, which the checker settles on every level. (An AND gate made an OR, the
# earlier bad case, fell into an adder tree on the 1.2 GHz grade and ended undecided.)
equiv_bad: $(BUILD)/final/osb.v
	@mkdir -p $(REPORTS)
	perl -0pe 's/\bBUFx\w+_ASAP7_75t_(L|R|SL)(\s+\S+\s*\(\s*\.A\([^()]*\),\s*\.Y\(fill_ready\)\);)/INVx2_ASAP7_75t_$$1$$2/' \
		$< > $(REPORTS)/fill_ready_inverted.v
	! cmp -s $< $(REPORTS)/fill_ready_inverted.v
	EQUIV_NETLIST=$(REPORTS)/fill_ready_inverted.v EQUIV_NAME=bad EQUIV_EXPECT=unequal \
		$(EQUIV_RUN) $(BUILD) $(PLATFORM_DIR) $(RTL) macros/fakeregfile_128x64.v

# The placed, stitched netlist against the RTL, as CI runs it.
equiv_placed: $(BUILD)/place/place.odb
	EQUIV_NETLIST=$(BUILD)/place/osb.v EQUIV_NAME=placed \
		$(EQUIV_RUN) $(BUILD) $(PLATFORM_DIR) $(RTL) macros/fakeregfile_128x64.v

# SCAN ENABLE SLEWS
# The worst slew at SS on each net of the scan_en tree, from the routed netlist and SPEF, without
# the modes' case analysis. A report only: sign-off's slew check judges the limit.
.PHONY: scan_en_slew

scan_en_slew: $(HANDOFF)/osb.v $(HANDOFF)/osb.spef
	@mkdir -p $(REPORTS)
	SLEW_NETLIST=$(HANDOFF)/osb.v SLEW_SPEF=$(HANDOFF)/osb.spef $(OPENROAD) -no_init -no_splash -exit \
		-threads $(THREADS) scripts/scan_en_slew.tcl > $(REPORTS)/scan_en_slew.log 2>&1 || \
		{ tail -n 20 $(REPORTS)/scan_en_slew.log; exit 1; }
	grep '^net ' $(REPORTS)/scan_en_slew.log > $(REPORTS)/scan_en_slew.rpt
	grep -m 1 '^net scan_en driver port' $(REPORTS)/scan_en_slew.rpt

# SUPPLY DROP BY LAYER
# From sign-off's static IR run: the drop per metal layer and via level, from the M9 pins to the
# worst macro and to the worst other cell on each rail. Each branch takes sign-off's current and
# the resistance of the grid that sign-off solved, and the traced drop must equal sign-off's. The
# bad case doubles every current, and the trace must then fail.
.PHONY: ir_layers ir_layers_bad

IR_LAYERS = $(BUILD)/ir_layers
IR_TRACE  = python3 scripts/ir_layers.py --supply 0.70 --terminal 'u_macro$$' --others

ir_layers:
	@mkdir -p $(IR_LAYERS)
	for net in VDD VSS; do \
		SO_DIR=$(BUILD)/so NET=$$net OUT=$(IR_LAYERS)/$$net.sp $(OPENROAD) -no_init -no_splash -exit \
			-threads $(THREADS) scripts/ir_spice.tcl > $(IR_LAYERS)/$$net.log 2>&1 || \
			{ tail -n 20 $(IR_LAYERS)/$$net.log; exit 1; }; \
		$(IR_TRACE) --net $$net --netlist $(IR_LAYERS)/$$net.sp --currents $(BUILD)/so/ir/$$net.current.csv \
			--voltages $(BUILD)/so/ir/$$net.voltage.csv > $(IR_LAYERS)/$$net.txt || \
			{ cat $(IR_LAYERS)/$$net.txt; exit 1; }; \
	done
	cat $(IR_LAYERS)/VDD.txt $(IR_LAYERS)/VSS.txt

ir_layers_bad: ir_layers
	awk -F, 'BEGIN { OFS = "," } NR > 1 { $$7 = 2 * $$7 } { print }' $(BUILD)/so/ir/VDD.current.csv \
		> $(IR_LAYERS)/doubled.current.csv
	! $(IR_TRACE) --net VDD --netlist $(IR_LAYERS)/VDD.sp --currents $(IR_LAYERS)/doubled.current.csv \
		--voltages $(BUILD)/so/ir/VDD.voltage.csv > $(IR_LAYERS)/bad.txt
	grep -m 1 'differs from sign-off' $(IR_LAYERS)/bad.txt

# SIGN-OFF
# From a clean checkout: the flow to GDS, the hand-off views, the sign-off command and the own
# checks, each of which must also fail on its bad case, for each level. Every layout is built
# first, since the gated levels' and the grade's [frozen] tables start from the ECO's final
# database. Then release 1.1 and the ECO are signed off as one chain and the 1.2 GHz grade, osb_lp
# and osb_lp_1200 as another, side by side under make -j2; every level runs even when another
# fails. SIGNOFF_FLAGS=--record
# renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff_release signoff_levels

signoff: signoff_release signoff_levels

signoff_release: gds handoff eco1_layout
	status=0; \
	signoff run signoff/osb.toml -D build=$(BUILD) --out $(BUILD)/so $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k CHANNEL_ROWS_MISS=1 checks check_bad_clock_report check_bad_clock_slew check_bad_cells macro_inputs_bad scan_sim_bad equiv_bad \
		check_bad_floorplan check xcheck_bad view_check_bad path_classes_bad ir_layers ir_layers_bad scan_en_slew \
		power_groups power_groups_bad || status=1; \
	$(MAKE) eco1_signoff || status=1; \
	exit $$status

signoff_levels: eco1_layout osb_1200_layout osb_lp_layout osb_lp_1200_layout
	status=0; \
	$(MAKE) osb_1200_signoff || status=1; \
	$(MAKE) osb_lp_signoff || status=1; \
	$(MAKE) osb_lp_1200_signoff || status=1; \
	exit $$status

# PICTURE
# OpenROAD draws both from the final DEF, since it can't read the router's database: the logic cells
# coloured by unit (units), and the routed clock nets (clock). Its antialiasing leaves tens of
# thousands of shades, so ImageMagick cuts each picture to 64 colours, about a fifth of the size.
picture: $(BUILD)/picture/osb_units.png $(BUILD)/picture/osb_clock.png

$(BUILD)/stamps/picture: $(BUILD)/final/osb.def flow/picture.tcl FORCE
	$(call stamp,)

$(BUILD)/picture/osb_%.png: $(BUILD)/stamps/picture
	@mkdir -p $(@D)
	PICTURE_KIND=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit -threads $(THREADS) \
		-log $(@D)/$*.log flow/picture.tcl > /dev/null 2>&1 || \
		{ tail -n 30 $(@D)/$*.log; exit 1; }
	@test -s $@
	$(MAGICK) $@ -dither None -colors 64 PNG8:$@

# FLOORPLAN AND SCAN CHECK
# scripts/check_floorplan.tcl holds the placed design to the floorplan and scan targets, each pair
# channel to 14 um of rows between keep-outs of 2.16 um in x and 1.08 um in y. Release 1.1's
# floorplan, which release 1.2 and the 1.2 GHz grade keep, has 13.986 um of rows in each channel,
# so for those levels CHANNEL_ROWS_MISS=1 asks that the check fail on exactly the four channels'
# rows, a listed miss, and pass every other item.
CHECK_RUN = CHECK_FLOORPLAN=$(BUILD)/scan/scan.def $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	scripts/check_floorplan.tcl
CHANNEL_ROWS_MISS ?=

ifeq ($(CHANNEL_ROWS_MISS),1)
check: $(BUILD)/place/place.odb
	@mkdir -p $(REPORTS)
	! CHECK_PLACED=$(BUILD)/place/place.def $(CHECK_RUN) > $(REPORTS)/floorplan_check.log 2>&1
	@grep -E '^(ok|FAIL) ' $(REPORTS)/floorplan_check.log
	test $$(grep -c '^FAIL ' $(REPORTS)/floorplan_check.log) -eq 4
	test $$(grep -c '^FAIL the channel of banks [0-9] and [0-9] has 13.986 um of rows, under 14.0 um' \
		$(REPORTS)/floorplan_check.log) -eq 4
	@echo "FLOORPLAN CHECK: the listed miss of this level (13.986 um of rows in each pair channel) and no other"
else
check: $(BUILD)/place/place.odb
	CHECK_PLACED=$(BUILD)/place/place.def $(CHECK_RUN)
endif

# The check must fail on a layout that breaks its rules, and on three cases made from the level's
# placed design, each just past one bound: the rows of the channel of banks 0 and 1 cut to 13.986 um
# (the longest whole number of sites under 14 um), bank 1 0.001 um closer to those rows than its
# keep-out in x, and the upper row of banks 0.001 um closer to the row above bank 0 than the
# keep-out in y.
BAD_FLOORPLAN = $(REPORTS)/bad_floorplan
BAD_FLOORPLAN_rows_short = FAIL the channel of banks 0 and 1 has [0-9.]* um of rows, under 14.0 um
BAD_FLOORPLAN_keepout_x  = FAIL [0-9]* rows of the channel of banks 0 and 1 enter a keep-out of 2.16 um
BAD_FLOORPLAN_keepout_y  = FAIL [0-9]* rows enter the macros. keep-outs of 2.16 um in x and 1.08 um in y

check_bad_floorplan: $(BUILD)/place/place.def
	! CHECK_FLOORPLAN=tests/cases/bad_floorplan/osb.def CHECK_PLACED=tests/cases/bad_floorplan/osb.def \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl
	@mkdir -p $(BAD_FLOORPLAN)
	for case in rows_short keepout_x keepout_y; do \
		python3 scripts/bad_floorplan.py --def $< --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --case $$case \
			--out $(BAD_FLOORPLAN)/$$case.def || exit 1; \
		! CHECK_PLACED=$(BAD_FLOORPLAN)/$$case.def $(CHECK_RUN) > $(BAD_FLOORPLAN)/$$case.log 2>&1 || \
			{ echo "$$case: the floorplan check passed"; exit 1; }; \
		done
	grep -m 1 '$(BAD_FLOORPLAN_rows_short)' $(BAD_FLOORPLAN)/rows_short.log
	grep -m 1 '$(BAD_FLOORPLAN_keepout_x)' $(BAD_FLOORPLAN)/keepout_x.log
	grep -m 1 '$(BAD_FLOORPLAN_keepout_y)' $(BAD_FLOORPLAN)/keepout_y.log

# FOUR-STATE CHECK
# From an all-X start, no control output may be unknown once both resets have been applied. The clock
# gate takes the model of the scan simulation. The bad case removes the reset of the fill skid's head
# valid flop in a copy of the RTL, and the check must fail on it.
.PHONY: xcheck xcheck_bad

XCHECK         = $(BUILD)/xcheck
XCHECK_SOURCES = tests/xcheck/xcheck_tb.sv tests/scan/icg_model.v macros/fakeregfile_128x64.v

xcheck:
	@mkdir -p $(XCHECK)
	$(SIM_RUN) xcheck_tb $(XCHECK_SOURCES) $(RTL) > $(XCHECK)/xcheck.log 2>&1 || \
		{ tail -n 30 $(XCHECK)/xcheck.log; exit 1; }
	@tail -n 1 $(XCHECK)/xcheck.log

xcheck_bad:
	@mkdir -p $(XCHECK)/bad_rtl
	cp $(RTL) $(XCHECK)/bad_rtl/
	sed -i "/head_valid <= 1'b0;/d" $(XCHECK)/bad_rtl/osb_fill.v
	! cmp -s rtl/osb_fill.v $(XCHECK)/bad_rtl/osb_fill.v
	! $(SIM_RUN) xcheck_tb $(XCHECK_SOURCES) $(addprefix $(XCHECK)/bad_rtl/,$(notdir $(RTL))) \
		> $(XCHECK)/xcheck_bad.log 2>&1
	grep -m 1 -E 'xcheck: (core cycle|ring_out_valid|ring packet)' $(XCHECK)/xcheck_bad.log

# RESET WINDOW CHECK
# The level's synthesized netlist runs tests/reset_window/reset_window_tb.sv in four states, with the
# cell models of the scan shift simulation. A reset's asynchronous assertion is made unknown at the
# flops of its synchronizer around a core_clk edge, swept across a ring read under a core reset and
# a ring write under a ring reset; responses and registers must come out known and whole. The bad
# case is release 1.2's synthesized netlist, whose registers take the assertion, and it must fail in
# both sweeps.
.PHONY: reset_window reset_window_bad

RESET_WINDOW         = $(BUILD)/reset_window
RESET_WINDOW_PS     ?= 909
RESET_WINDOW_BAD    ?=
RESET_WINDOW_SOURCES = tests/reset_window/reset_window_tb.sv tests/scan/icg_model.v macros/fakeregfile_128x64.v \
	$(RESET_WINDOW)/cells.v

$(RESET_WINDOW)/cells.v:
	$(cell_models)

# The include file of the synchronizer flops' names, from a netlist into a folder.
define reset_window_names
	@mkdir -p $(2)
	python3 scripts/reset_window_names.py --netlist $(1) --out $(2)/reset_window_names.svh > $(2)/names.log
endef

# One run in a folder, on a netlist, into a log: a single command, which the bad case negates.
reset_window_sim = (cd $(1) && $(SIM_RUN) reset_window_tb -I $(abspath $(1)) $(abspath $(RESET_WINDOW_SOURCES) $(2)) \
	+core_ps=$(RESET_WINDOW_PS) > $(abspath $(1))/$(3) 2>&1)

reset_window: $(RESET_WINDOW)/cells.v $(BUILD)/synth/osb.v
	$(call reset_window_names,$(BUILD)/synth/osb.v,$(RESET_WINDOW))
	$(call reset_window_sim,$(RESET_WINDOW),$(BUILD)/synth/osb.v,reset_window.log) || \
		{ grep -m 20 'RESET WINDOW FAIL' $(RESET_WINDOW)/reset_window.log; tail -n 5 $(RESET_WINDOW)/reset_window.log; exit 1; }
	@tail -n 1 $(RESET_WINDOW)/reset_window.log

reset_window_bad: $(RESET_WINDOW)/cells.v
	@test -s "$(RESET_WINDOW_BAD)" || { echo "reset_window_bad: no netlist in RESET_WINDOW_BAD"; exit 1; }
	$(call reset_window_names,$(RESET_WINDOW_BAD),$(RESET_WINDOW)/bad)
	! $(call reset_window_sim,$(RESET_WINDOW)/bad,$(RESET_WINDOW_BAD),reset_window_bad.log)
	grep -m 1 'RESET WINDOW FAIL core reset' $(RESET_WINDOW)/bad/reset_window_bad.log
	grep -m 1 'RESET WINDOW FAIL ring reset' $(RESET_WINDOW)/bad/reset_window_bad.log

# ECO 1: HEAD-STALL REPORT
# Release 1.2 is release 1.1's routed layout with a functional ECO. The RTL and the bench stay
# frozen; eco/ holds the change as patches, which make applies to a copy of the RTL, the bench and
# the design description under $(ECO)/src. The copy is synthesized by the same synthesis script
# into the reference netlist of the ECO.
ECO         = $(BUILD)/eco1
ECO_SRC     = $(ECO)/src
ECO_RTL     = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_PATCHES = eco/rtl.patch eco/tb.patch
PATCH       = patch -p1 --fuzz=0 --no-backup-if-mismatch -s

.PHONY: eco_src eco_synth

eco_src: $(ECO_SRC)/design.json

$(ECO)/stamps/src: $(RTL) $(wildcard tb/*.sv) design.json $(ECO_PATCHES) FORCE | build
	$(call stamp,)

$(ECO_SRC)/design.json: $(ECO)/stamps/src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do $(PATCH) -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#g' -e 's#"tb/#"$(ECO_SRC)/tb/#g' $@

eco_synth: $(ECO)/synth/osb.v

$(ECO)/stamps/synth: $(ECO_SRC)/design.json constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,NUM_BANKS=$(NUM_BANKS) PLATFORM_DIR=$(PLATFORM_DIR) $(shell cat $(ECO_RTL) 2>/dev/null | sha256sum))

$(ECO)/synth/osb.v: $(ECO)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTH_RUN) out=$(@D) sdc=constraints/func.sdc banks=$(NUM_BANKS) threads=$(THREADS) \
		platform=$(PLATFORM_DIR) $(addprefix rtl=,$(ECO_RTL)) > $(@D)/synth.log 2>&1 || \
		{ tail -n 30 $(@D)/synth.log; exit 1; }

# THE ECO'S NETLIST CHANGE
# The new synthesized netlist is compared with the routed one register by register; the routed
# netlist also gives the nets that the change may read. The scan outputs are the layout's own.
ECO_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach kind,SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
	OA_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
	--lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(kind))) --lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The held count of the new netlist is built from another adder tree than release 1.1's, and
# sign-off's equivalence check leaves the two undecided, so the ECO takes the new count as well.
ECO_TAKE ?= u_residency.held[

$(ECO)/stamps/patch: $(ECO)/synth/osb.v $(BUILD)/final/osb.def scripts/eco_patch.py FORCE
	$(call stamp,ECO_TAKE=$(ECO_TAKE))

$(ECO)/patch/patch.tsv: $(ECO)/stamps/patch
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --new $(ECO)/synth/osb.v --routed $(BUILD)/final/osb.v --inserted scan_out \
		$(addprefix --take ,$(ECO_TAKE)) $(ECO_LIBS) --out $@ > $(@D)/patch.log 2>&1 || { cat $(@D)/patch.log; exit 1; }
	@cat $(@D)/patch.log

# THE ECO ON THE ROUTED DATABASE
# flow/eco1.tcl edits release 1.1's routed database, places and routes the change and fills,
# which gives the ECO's filled database. Its closure, final database, GDS, views and own checks
# are the block's own targets, run in the ECO's build folder.
ECO_MAKE = $(MAKE) BUILD=$(ECO) ECO_LAYOUT=1 RTL="$(ECO_RTL)" PLACED_DEF=$(BUILD)/place/place.def \
	POWER_LIMITS=signoff/osb_eco1.limits.toml

.PHONY: eco1 eco1_layout eco1_signoff eco1_picture

$(ECO)/stamps/eco1: $(BUILD)/final/osb.def $(ECO)/patch/patch.tsv flow/eco1.tcl $(REPAIR_INPUTS) FORCE
	$(call stamp,)

$(ECO)/fill/fill.odb: $(ECO)/stamps/eco1
	@mkdir -p $(ECO)/eco1
	BUILD=$(ECO) ECO_START=$(BUILD) ECO_PATCH=$(ECO)/patch/patch.tsv $(PNR) $(PNR_FLAGS) \
		-log $(ECO)/eco1/eco1.log flow/eco1.tcl > /dev/null || { tail -n 30 $(ECO)/eco1/eco1.log; exit 1; }
	$(PNR_LOG_GATE) $(ECO)/eco1/eco1.log

eco1: $(ECO)/fill/fill.odb

# The ECO stage's cells in red on the final layout, beside the block's own pictures of it.
eco1_picture: eco1_layout
	@mkdir -p $(ECO)/picture
	PICTURE_KIND=eco PICTURE_CELLS=$(ECO)/eco1/added.txt BUILD=$(ECO) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_init -no_splash -exit -threads $(THREADS) -log $(ECO)/picture/eco.log \
		flow/picture.tcl > /dev/null 2>&1 || { tail -n 30 $(ECO)/picture/eco.log; exit 1; }
	$(MAGICK) $(ECO)/picture/osb_eco.png -dither None -colors 64 PNG8:$(ECO)/picture/osb_eco.png
	$(ECO_MAKE) picture

eco1_layout: eco1 eco_src
	$(ECO_MAKE) gds handoff

# Sign-off of the ECO's layout, and the own checks on it with their bad cases.
eco1_signoff: eco1_layout
	status=0; \
	signoff run signoff/osb_eco1.toml -D build=$(BUILD) --out $(ECO)/so $(SIGNOFF_FLAGS) || status=1; \
	$(ECO_MAKE) -k checks check_bad_clock_report check_bad_clock_slew check_bad_cells macro_inputs_bad scan_sim_bad equiv_bad \
		xcheck_bad view_check_bad path_classes_bad ir_layers ir_layers_bad scan_en_slew power_groups power_groups_bad || status=1; \
	exit $$status

# SPEED GRADE: 1.2 GHZ
# osb_1200 is release 1.2's function laid out afresh at a core period of 833 ps, by the block's own
# stages in a build folder of its own, with the grade's settings (flow/osb_1200.tcl) and its mode
# constraints (constraints/osb_1200.sdc, read ahead of each mode's file). It starts from release
# 1.2's synthesized netlist, the patched copy synthesized by the block's script.
GRADE      = $(BUILD)/osb_1200
GRADE_MAKE = $(MAKE) BUILD=$(GRADE) RTL="$(ECO_RTL)" START_SYNTH=$(ECO)/synth CHANNEL_ROWS_MISS=1 \
	GRADE_SETTINGS=flow/osb_1200.tcl GRADE_SDC=constraints/osb_1200.sdc PINS_LEF=views/osb.lef.gz \
	PLACED_DEF=$(GRADE)/place/place.def POWER_PERIOD_NS=0.833 POWER_LIMITS=signoff/osb_1200.limits.toml

.PHONY: osb_1200_place osb_1200_equiv_placed osb_1200_layout osb_1200_signoff osb_1200_picture osb_1200_clock_pins

# What CI runs of the grade: the flow through global placement and the floorplan check.
osb_1200_place: eco_synth eco_src
	$(GRADE_MAKE) place check

osb_1200_equiv_placed: osb_1200_place
	$(GRADE_MAKE) equiv_placed

osb_1200_layout: eco_synth eco_src
	$(GRADE_MAKE) gds handoff

osb_1200_picture: osb_1200_layout
	$(GRADE_MAKE) picture

# The clock-pin sessions on the grade's layout, four at a time, as for release 1.1.
osb_1200_clock_pins: osb_1200_layout
	$(GRADE_MAKE) -j4 clock_pins

# Sign-off of the grade's layout, and the own checks on it with their bad cases.
osb_1200_signoff: osb_1200_layout
	status=0; \
	signoff run signoff/osb_1200.toml -D build=$(BUILD) --out $(GRADE)/so $(SIGNOFF_FLAGS) || status=1; \
	$(GRADE_MAKE) -k checks check_bad_clock_report check_bad_clock_slew check_bad_cells macro_inputs_bad scan_sim_bad equiv_bad \
		check_bad_floorplan check xcheck_bad view_check_bad path_classes_bad ir_layers ir_layers_bad \
		scan_en_slew power_groups power_groups_bad || status=1; \
	exit $$status

# POWER RECOVERY AT 1.1 GHZ: osb_lp
# osb_lp is release 1.2's function with each register file's read and write clocks gated by the
# port's enable, laid out afresh at 909 ps in release 1.2's slot by the block's own stages, in a
# build folder of its own with its settings (flow/osb_lp.tcl). lp/ holds the change as patches,
# which make applies after ECO 1's to a copy of the RTL, the bench and the design description
# under $(LP_SRC), followed by reset/'s, which give the registers that keep their contents through
# a reset a clocked copy of it; the block's synthesis script synthesizes that copy, whose file list
# adds the macro clock gate's file to the block's.
LP         = $(BUILD)/osb_lp
LP_SRC     = $(LP)/src
LP_RTL     = $(addprefix $(LP_SRC)/,$(sort $(RTL) rtl/osb_macro_clock_gate.v))
LP_PATCHES = lp/rtl.patch lp/tb.patch reset/rtl.patch reset/tb.patch
LP_MAKE    = $(MAKE) BUILD=$(LP) RTL="$(LP_RTL)" GRADE_SETTINGS=flow/osb_lp.tcl PINS_LEF=views/osb.lef.gz \
	PLACED_DEF=$(LP)/place/place.def POWER_LIMITS=signoff/osb_lp.limits.toml

.PHONY: osb_lp_src osb_lp_place osb_lp_equiv_placed osb_lp_layout osb_lp_signoff osb_lp_picture osb_lp_clock_pins \
	osb_lp_probes_bad osb_lp_reset_window

osb_lp_src: $(LP_SRC)/design.json

$(LP)/stamps/src: $(RTL) $(wildcard tb/*.sv) design.json $(ECO_PATCHES) $(LP_PATCHES) FORCE | build
	$(call stamp,)

$(LP_SRC)/design.json: $(LP)/stamps/src
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r rtl tb design.json $(LP_SRC)/
	for patch in $(ECO_PATCHES) $(LP_PATCHES); do $(PATCH) -d $(LP_SRC) < $$patch || exit 1; done
	sed -i -e 's#"rtl/#"$(LP_SRC)/rtl/#g' -e 's#"tb/#"$(LP_SRC)/tb/#g' $@

# What CI runs of the level: the flow through global placement and the floorplan check.
osb_lp_place: osb_lp_src
	$(LP_MAKE) place check

osb_lp_equiv_placed: osb_lp_place
	$(LP_MAKE) equiv_placed

# osb_lp_1200 starts from the same synthesized netlist, which is made once, ahead of both layouts.
osb_lp_layout: osb_lp_synth
	$(LP_MAKE) gds handoff

osb_lp_picture: osb_lp_layout
	$(LP_MAKE) picture

# The reset window check on the synthesized netlist, and its bad case on release 1.2's netlist.
osb_lp_reset_window: osb_lp_synth eco_synth
	$(LP_MAKE) reset_window reset_window_bad RESET_WINDOW_BAD=$(ECO)/synth/osb.v

# The clock-pin sessions on the level's layout, four at a time, as for release 1.1.
osb_lp_clock_pins: osb_lp_layout
	$(LP_MAKE) -j4 clock_pins

# Sign-off of the level's layout, and the own checks on it with their bad cases.
osb_lp_signoff: osb_lp_layout
	status=0; \
	signoff run signoff/osb_lp.toml -D build=$(BUILD) --out $(LP)/so $(SIGNOFF_FLAGS) || status=1; \
	$(LP_MAKE) -k checks check_bad_clock_report check_bad_clock_slew check_bad_cells macro_inputs_bad scan_sim_bad equiv_bad \
		check_bad_floorplan check xcheck_bad view_check_bad path_classes_bad ir_layers ir_layers_bad \
		scan_en_slew power_groups power_groups_bad || status=1; \
	$(MAKE) osb_lp_reset_window || status=1; \
	exit $$status

# POWER RECOVERY AT 1.2 GHZ: osb_lp_1200
# osb_lp_1200 is osb_lp's function laid out afresh at the 1.2 GHz grade's period in release 1.2's
# slot, by the block's own stages in a build folder of its own, with its settings
# (flow/osb_lp_1200.tcl) and the grade's mode constraints. It starts from osb_lp's synthesized
# netlist and reads osb_lp's patched copy.
LP1200      = $(BUILD)/osb_lp_1200
LP1200_MAKE = $(MAKE) BUILD=$(LP1200) RTL="$(LP_RTL)" START_SYNTH=$(LP)/synth \
	GRADE_SETTINGS=flow/osb_lp_1200.tcl GRADE_SDC=constraints/osb_1200.sdc PINS_LEF=views/osb.lef.gz \
	PLACED_DEF=$(LP1200)/place/place.def POWER_PERIOD_NS=0.833 POWER_LIMITS=signoff/osb_lp_1200.limits.toml

.PHONY: osb_lp_synth osb_lp_1200_place osb_lp_1200_equiv_placed osb_lp_1200_layout osb_lp_1200_signoff \
	osb_lp_1200_picture osb_lp_1200_clock_pins osb_lp_1200_reset_window

osb_lp_synth: osb_lp_src
	$(LP_MAKE) synth

# What CI runs of the level: the flow through global placement and the floorplan check.
osb_lp_1200_place: osb_lp_synth
	$(LP1200_MAKE) place check

osb_lp_1200_equiv_placed: osb_lp_1200_place
	$(LP1200_MAKE) equiv_placed

osb_lp_1200_layout: osb_lp_synth
	$(LP1200_MAKE) gds handoff

# The reset window check on the synthesized netlist at the level's period, and its bad case on
# release 1.2's netlist.
osb_lp_1200_reset_window: osb_lp_synth eco_synth
	$(LP1200_MAKE) reset_window reset_window_bad RESET_WINDOW_PS=833 RESET_WINDOW_BAD=$(ECO)/synth/osb.v

osb_lp_1200_picture: osb_lp_1200_layout
	$(LP1200_MAKE) picture

# The clock-pin sessions on the level's layout, four at a time, as for release 1.1.
osb_lp_1200_clock_pins: osb_lp_1200_layout
	$(LP1200_MAKE) -j4 clock_pins

# Sign-off of the level's layout, and the own checks on it with their bad cases.
osb_lp_1200_signoff: osb_lp_1200_layout
	status=0; \
	signoff run signoff/osb_lp_1200.toml -D build=$(BUILD) --out $(LP1200)/so $(SIGNOFF_FLAGS) || status=1; \
	$(LP1200_MAKE) -k checks check_bad_clock_report check_bad_clock_slew check_bad_cells macro_inputs_bad scan_sim_bad equiv_bad \
		check_bad_floorplan check xcheck_bad view_check_bad path_classes_bad ir_layers ir_layers_bad \
		scan_en_slew power_groups power_groups_bad || status=1; \
	$(MAKE) osb_lp_1200_reset_window || status=1; \
	exit $$status

# MACRO CLOCK PROBE
# Sign-off runs the probe bench on the patched copy with +macro_clocks=1, which checks that each
# register file's clocks pulse on exactly the cycles with the port's enable (or scan_en) high. Each
# bad copy breaks one gate: the read gate stuck on, the write gate stuck off, and the read gate
# enabled a cycle late. The workload run of each, built in Verilator as sign-off builds the bench,
# must fail on the check's own message.
LP_PROBES      = $(LP)/probes
LP_PROBE_BENCH = tests/scan/icg_model.v macros/fakeregfile_128x64.v \
	$(addprefix $(LP_SRC)/tb/,osb_ref_pkg.sv osb_tb.sv osb_probes.sv)
LP_VERILATOR   = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	--top-module osb_tb -o bench -j $(THREADS)

osb_lp_probes_bad: osb_lp_src
	@status=0; for bad in read_on write_off read_late; do \
		dir=$(LP_PROBES)/$$bad; rm -rf $$dir; mkdir -p $$dir/rtl; cp $(LP_RTL) $$dir/rtl/; \
		case $$bad in \
		read_on) sed -i "/u_rgate (/,/);/ s/(rd_en)/(1'b1)/" $$dir/rtl/osb_sram_1r1w.v ;; \
		write_off) sed -i "/u_wgate (/,/);/ s/(wr_en)/(1'b0)/" $$dir/rtl/osb_sram_1r1w.v ;; \
		read_late) sed -i -e "/u_rgate (/,/);/ s/(rd_en)/(rd_en_late)/" \
			-e 's/^    wire rclk;$$/    wire rclk;\n    reg  rd_en_late;\n    always @(posedge clk) rd_en_late <= rd_en;/' \
			$$dir/rtl/osb_sram_1r1w.v ;; \
		esac; \
		! cmp -s $(LP_SRC)/rtl/osb_sram_1r1w.v $$dir/rtl/osb_sram_1r1w.v || { echo "$$bad: the copy is unchanged"; exit 1; }; \
		$(LP_VERILATOR) --Mdir $$dir/obj $(addprefix $$dir/rtl/,$(notdir $(LP_RTL))) $(LP_PROBE_BENCH) \
			> $$dir/build.log 2>&1 || { tail -n 20 $$dir/build.log; exit 1; }; \
		$$dir/obj/bench +test=workload +macro_reads=1 +macro_clocks=1 > $$dir/run.log 2>&1; \
		grep -m 1 -E 'BENCH FAIL.*(rclk|wclk) of the macro of bank' $$dir/run.log || \
			{ echo "$$bad: the macro clock check did not fail"; status=1; }; \
	done; exit $$status
