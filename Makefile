THREADS      ?= 4
NUM_BANKS    ?= 8
BUILD        ?= build/flow
BUILD_CACHE  ?= /var/cache/osb-build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad
RTL          ?= $(sort $(wildcard rtl/*.v))

export BUILD PLATFORM_DIR THREADS

.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:

include tools/tools.mk
-include models/model.mk

.PHONY: flow synth floorplan pdn scan global_place stitch place picture check check_bad_floorplan FORCE

flow: place

# BUILD FOLDER
# build/ is a link into the machine's cache and is never committed.
build:
	mkdir -p $(BUILD_CACHE)
	ln -sfn $(BUILD_CACHE) build

# CONTENT STAMPS
# A stage runs again when the content of its inputs or settings changes, not their dates. A stamp
# holds their sums and is rewritten only when these differ, so its date moves only then.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# A layout stage: flow/NAME.tcl with its log in the stage's folder.
define layout
	@mkdir -p $(dir $@)
	$(PNR) $(PNR_FLAGS) -log $(dir $@)$(1).log flow/$(1).tcl > /dev/null || \
		{ tail -n 30 $(dir $@)$(1).log; exit 1; }
endef

# SYNTHESIS
synth: $(BUILD)/synth/osb.v

$(BUILD)/stamps/synth: $(RTL) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk FORCE | build
	$(call stamp,NUM_BANKS=$(NUM_BANKS) PLATFORM_DIR=$(PLATFORM_DIR))

$(BUILD)/synth/osb.v: $(BUILD)/stamps/synth
	@test -n "$(RTL)" || { echo "no RTL in rtl/"; exit 1; }
	@mkdir -p $(@D)
	$(SYNTH_RUN) out=$(@D) sdc=constraints/func.sdc banks=$(NUM_BANKS) threads=$(THREADS) \
		platform=$(PLATFORM_DIR) $(addprefix rtl=,$(RTL)) > $(@D)/synth.log 2>&1 || \
		{ tail -n 30 $(@D)/synth.log; exit 1; }

# FLOORPLAN
floorplan: $(BUILD)/floorplan/floorplan.odb

$(BUILD)/stamps/floorplan: $(BUILD)/synth/osb.v flow/floorplan.tcl flow/corner.tcl constraints/func.sdc FORCE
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
		flow/reports.tcl constraints/func.sdc FORCE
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
		flow/reports.tcl constraints/func.sdc FORCE
	$(call stamp,)

$(BUILD)/place/place.odb: $(BUILD)/stamps/place
	$(call layout,place)

# PICTURE
# OpenROAD draws it from the DEF, since it can't read the router's database.
picture: $(BUILD)/picture/osb.png

$(BUILD)/stamps/picture: $(BUILD)/place/place.odb flow/picture.tcl FORCE
	$(call stamp,)

$(BUILD)/picture/osb.png: $(BUILD)/stamps/picture
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_init -no_splash -exit -threads $(THREADS) \
		-log $(@D)/picture.log flow/picture.tcl > /dev/null 2>&1 || \
		{ tail -n 30 $(@D)/picture.log; exit 1; }
	@test -s $@

# FLOORPLAN AND SCAN CHECK
check: $(BUILD)/place/place.odb
	CHECK_FLOORPLAN=$(BUILD)/scan/scan.def CHECK_PLACED=$(BUILD)/place/place.def \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl

# The check must fail on a layout that breaks its rules.
check_bad_floorplan:
	! CHECK_FLOORPLAN=tests/cases/bad_floorplan/osb.def CHECK_PLACED=tests/cases/bad_floorplan/osb.def \
		$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl
