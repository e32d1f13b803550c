PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

TOP := clutha_htc
SYNTH_BUILD := build/synth
BUILD := build/flow
LOGS := $(BUILD)/logs
SETTINGS := flow/settings.tcl
SDC := $(wildcard constraints/*.sdc)

DESIGN := design.json
design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["$(1)"] or []))')
RTL_FILES := $(if $(wildcard $(DESIGN)),$(call design_key,files))
RTL_INCLUDES := $(if $(wildcard $(DESIGN)),$(call design_key,inc))
LIBERTY_SLOW := $(shell echo 'set ::env(PDK_ROOT) $(PDK_ROOT); set ::env(FLOW_HOME) $(FLOW_HOME); source $(SETTINGS); puts $$liberty_slow' | tclsh)

export FLOW_BUILD := $(BUILD)
export SYNTH_NETLIST := $(SYNTH_BUILD)/$(TOP).v
export SYNTH_STAGES := $(SYNTH_BUILD)/stages
export SYNTH_FILES := $(RTL_FILES)
export SYNTH_INCLUDES := $(RTL_INCLUDES)

.PHONY: all synth floorplan scan pdn spares place stitch placed timing-place check-floorplan \
    check-floorplan-catches check-flow equiv early ci-flow picture clean FORCE
.DELETE_ON_ERROR:

all: placed

# STAMPS
# Each stage keeps the hash of its inputs in a stamp that is rewritten only when the hash changes,
# so a stage is redone when the content of an input changes, not its date.
define stamp
$(BUILD)/$(1).inputs: FORCE $(2) | $(LOGS)
	@sha256sum $(2) | sha256sum | cmp -s - $$@ || sha256sum $(2) | sha256sum > $$@
endef

$(LOGS) $(SYNTH_BUILD):
	mkdir -p $@

# SYNTHESIS
$(eval $(call stamp,synth,$(DESIGN) $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk $(SETTINGS)))
$(SYNTH_NETLIST): $(BUILD)/synth.inputs | $(SYNTH_BUILD)
	$(call synthesize,$(LOGS)/synth.log)

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# stage name, database read, script
define stage
$(eval $(call stamp,$(1),$(2) flow/$(1).tcl $(SETTINGS) $(SDC)))
$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	$$(call layout,flow/$(1).tcl,$(LOGS)/$(1).log)

$(1): $(BUILD)/$(1).odb
endef

$(eval $(call stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage,scan,$(BUILD)/floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/scan.odb))
$(eval $(call stage,spares,$(BUILD)/pdn.odb))
$(eval $(call stage,place,$(BUILD)/spares.odb))

# Stitching writes the placed database under its own name, with its DEF and netlist.
$(eval $(call stamp,stitch,$(BUILD)/place.odb flow/stitch.tcl $(SETTINGS) $(SDC)))
$(BUILD)/placed.odb: $(BUILD)/stitch.inputs
	$(call layout,flow/stitch.tcl,$(LOGS)/stitch.log)
$(BUILD)/placed.def $(BUILD)/placed.v: $(BUILD)/placed.odb

stitch placed: $(BUILD)/placed.odb

# REPORTS
timing-place: $(BUILD)/placed.odb
	$(call layout,flow/report_timing.tcl,$(LOGS)/timing_place.log)
	@grep -E '^(wns|tns|hold|accumulate) ' $(LOGS)/timing_place.log

# CHECKS
check-floorplan: $(BUILD)/placed.odb
	$(call layout,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log); \
	    status=$$?; grep -E '^(MISS|ok|note|utilization|check_)' $(LOGS)/check_floorplan.log; exit $$status

# The floorplan check must catch a macro of the north row mirrored as the south row is.
check-floorplan-catches: $(BUILD)/placed.odb
	sed -E '/ u_bank0[^ ]* RM_/s/\) N ;/) FS ;/' $(BUILD)/placed.def > $(BUILD)/flipped.def
	! CHECK_DEF=$(BUILD)/flipped.def $(call layout,scripts/check_floorplan.tcl,$(LOGS)/check_flipped.log)
	grep '^MISS bank0 is R0' $(LOGS)/check_flipped.log

check-flow: $(BUILD)/placed.odb
	for mode in func shift; do \
	    FLOW_MODE=$$mode $(call layout,scripts/check_flow.tcl,$(LOGS)/check_flow_$$mode.log); \
	    status=$$?; grep -E '^(MISS|ok|check_)' $(LOGS)/check_flow_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# EQUIVALENCE
# The placed netlist against the RTL, with scan_en and scan_mode held low and the scan outputs,
# which the RTL ties low, left out of both.
equiv: $(BUILD)/equiv.pass
$(BUILD)/equiv.pass: $(BUILD)/placed.v $(SYNTH_NETLIST)
	$(call prove_equivalence,$(BUILD)/placed.v,$(realpath $(BUILD))/equiv,scan_out,$(LOGS))
	touch $@

# SIGN-OFF BEFORE ROUTING
early: $(BUILD)/placed.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/placed.def

ci-flow:
	scripts/ci_flow.sh

# PICTURE
# OpenROAD draws the placed design from its DEF.
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1

clean:
	rm -rf $(BUILD) $(SYNTH_BUILD)
