PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk
include tools/sim.mk

TOP := clutha_htc
SETTINGS := flow/settings.tcl

# STEPPING
# A is the default. The C stepping, the area-recovery respin of A's RTL, runs the same stages into a
# folder of its own, with its settings read after A's (make STEPPING=c ...). B is the B change laid on
# A's routed database, D the same change on C's (eco/: make b ..., make STEPPING=c d ...). E, six lines
# a frame with the B change in its RTL on A's floorplan, is laid out anew from a patched copy of A's RTL
# (e/: make STEPPING=e ...).
STEPPING ?= a
DESIGN := design.json
ifeq ($(STEPPING),c)
LEVEL := $(TOP)_c
BUILD := build/flow_c
SYNTH_BUILD := $(BUILD)/synth
VIEWS_CHECK := $(BUILD)/views_check
export FLOW_STEPPING_SETTINGS := flow/settings_c.tcl
# Written by c-release-layout when C's rebuild matches release 1.1; D's change waits for it.
C_RELEASE_STAMP = $(BUILD)/release_1.1.match
else ifeq ($(STEPPING),e)
LEVEL := $(TOP)_e
BUILD := build/flow_e
SYNTH_BUILD := $(BUILD)/synth
VIEWS_CHECK := $(BUILD)/views_check
DESIGN := designs/$(TOP)_e.json
export FLOW_STEPPING_SETTINGS := flow/settings_e.tcl
# E takes A's pins from a table (pin_table in its settings).
FLOORPLAN_INPUTS := flow/pins_a.txt
else ifeq ($(STEPPING),a)
LEVEL := $(TOP)
BUILD := build/flow
SYNTH_BUILD := build/synth
VIEWS_CHECK := build/views_check
export FLOW_STEPPING_SETTINGS :=
else
$(error STEPPING is a, c or e, not $(STEPPING))
endif
LOGS := $(BUILD)/logs
STAGE_SETTINGS := $(SETTINGS) $(FLOW_STEPPING_SETTINGS)
SDC := $(wildcard constraints/*.sdc)

design_key = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["$(1)"] or []))')
RTL_FILES := $(if $(wildcard $(DESIGN)),$(call design_key,files))
RTL_INCLUDES := $(if $(wildcard $(DESIGN)),$(call design_key,inc))
# A's RTL, which the patched copies of B, D and E start from, whatever the stepping.
A_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LIBERTY_SLOW := $(shell echo 'set ::env(PDK_ROOT) $(PDK_ROOT); set ::env(FLOW_HOME) $(FLOW_HOME); set ::env(FLOW_STEPPING_SETTINGS) "$(FLOW_STEPPING_SETTINGS)"; source $(SETTINGS); puts $$liberty_slow' | tclsh)

export FLOW_BUILD := $(BUILD)
export SYNTH_NETLIST := $(SYNTH_BUILD)/$(TOP).v
export SYNTH_STAGES := $(SYNTH_BUILD)/stages
export SYNTH_FILES := $(RTL_FILES)
export SYNTH_INCLUDES := $(RTL_INCLUDES)

.PHONY: all synth floorplan scan pdn spares place stitch placed timing-place check-floorplan \
    check-floorplan-catches check-flow equiv early ci ci-flow picture clean FORCE \
    cts groute droute final routed gds views timing-final check-clock check-final check-catches \
    power-sources power-corners power-corners-catches signoff picture-final clock-corners release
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
$(eval $(call stamp,synth,$(DESIGN) $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk $(STAGE_SETTINGS)))
$(SYNTH_NETLIST): $(BUILD)/synth.inputs | $(SYNTH_BUILD)
	$(call synthesize,$(LOGS)/synth.log)

synth: $(SYNTH_NETLIST)

# LAYOUT STAGES
# stage name, database read, script
define stage
$(eval $(call stamp,$(1),$(2) flow/$(1).tcl $(STAGE_SETTINGS) $(SDC)))
$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	$$(call layout,flow/$(1).tcl,$(LOGS)/$(1).log)

$(1): $(BUILD)/$(1).odb
endef

$(eval $(call stage,floorplan,$(SYNTH_NETLIST) $(FLOORPLAN_INPUTS)))
$(eval $(call stage,scan,$(BUILD)/floorplan.odb))
$(eval $(call stage,pdn,$(BUILD)/scan.odb))
$(eval $(call stage,spares,$(BUILD)/pdn.odb))
$(eval $(call stage,place,$(BUILD)/spares.odb))

# Stitching writes the placed database under its own name, with its DEF and netlist.
$(eval $(call stamp,stitch,$(BUILD)/place.odb flow/stitch.tcl $(STAGE_SETTINGS) $(SDC)))
$(BUILD)/placed.odb: $(BUILD)/stitch.inputs
	$(call layout,flow/stitch.tcl,$(LOGS)/stitch.log)
$(BUILD)/placed.def $(BUILD)/placed.v: $(BUILD)/placed.odb

stitch placed: $(BUILD)/placed.odb

# CLOCK TREE, ROUTING AND FILL
$(eval $(call stage,cts,$(BUILD)/placed.odb flow/scenes.tcl))
$(eval $(call stage,groute,$(BUILD)/cts.odb flow/scenes.tcl))
$(eval $(call stage,droute,$(BUILD)/groute.odb flow/scenes.tcl))
$(eval $(call stage,final,$(BUILD)/droute.odb))
# Make keeps the date that it read for a file written beside another target, so it would not see a new
# final.def or final.v as new. Rules that read them depend on final.odb instead.
$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

routed: $(BUILD)/final.odb

# GDS
# KLayout merges the routed DEF with the cells' and SRAMs' own layouts.
PYTHON_EXE ?= python3
setting = $(shell echo 'set ::env(PDK_ROOT) $(PDK_ROOT); set ::env(FLOW_HOME) $(FLOW_HOME); set ::env(FLOW_STEPPING_SETTINGS) "$(FLOW_STEPPING_SETTINGS)"; source $(SETTINGS); puts [join $$$(1)]' | tclsh)
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py $(STAGE_SETTINGS)
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ $(call setting,layer_map) $(call setting,tech_lef) $(call setting,cell_lef) \
	    "$(call setting,macro_lefs)" $(call setting,cell_gds) "$(call setting,macro_gds)" > $(LOGS)/gds.log 2>&1

gds: $(BUILD)/final.gds

# HAND-OFF VIEWS
# One nominal extraction; each corner's SPEF scales its capacitance as sign-off does. Each corner's
# Liberty is written in a session of its own, from constraints without set_driving_cell, in functional
# mode and again in shift mode for the chip's scan integration.
VIEWS := $(BUILD)/views
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
export VIEWS
view_files := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).func.sdc \
    $(VIEWS)/$(TOP).shift.sdc $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/$(TOP)_$(corner).spef) \
    $(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_shift_$(corner).lib)

$(VIEWS) $(VIEWS)/sdc:
	mkdir -p $@

$(VIEWS)/$(TOP)_nominal.spef $(VIEWS)/$(TOP).lef &: $(BUILD)/final.odb flow/extract.tcl | $(VIEWS)
	$(call layout,flow/extract.tcl,$(LOGS)/extract.log)

$(VIEWS)/$(TOP)_%.spef: $(VIEWS)/$(TOP)_nominal.spef
	sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT $(call setting,capacitance_scale($*)) PF/' $< > $@

$(VIEWS)/sdc/%.sdc: constraints/%.sdc | $(VIEWS)/sdc
	sed '/set_driving_cell/d' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(patsubst constraints/%,$(VIEWS)/sdc/%,$(SDC)) flow/timing_model.tcl
	VIEW_MODE=func VIEW_CORNER=$* $(call layout,flow/timing_model.tcl,$(LOGS)/timing_model_$*.log)

# Make takes the rule with the shorter stem, so the shift views never fall to the rule above.
$(VIEWS)/$(TOP)_shift_%.lib: $(VIEWS)/$(TOP)_%.spef $(patsubst constraints/%,$(VIEWS)/sdc/%,$(SDC)) flow/timing_model.tcl
	VIEW_MODE=shift VIEW_CORNER=$* $(call layout,flow/timing_model.tcl,$(LOGS)/timing_model_shift_$*.log)

$(VIEWS)/$(TOP).%.sdc: $(VIEWS)/$(TOP)_slow_1p08V_125C.spef $(SDC) flow/write_sdc.tcl
	VIEW_MODE=$* $(call layout,flow/write_sdc.tcl,$(LOGS)/write_sdc_$*.log)

$(VIEWS)/$(TOP).gds: $(BUILD)/final.gds | $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).v: $(BUILD)/final.odb | $(VIEWS)
	cp $(BUILD)/final.v $@

views: $(view_files)

# REPORTS
timing-place: $(BUILD)/placed.odb
	$(call layout,flow/report_timing.tcl,$(LOGS)/timing_place.log)
	@grep -E "^(wns|tns|hold|accumulate|kpath) " $(LOGS)/timing_place.log

timing-final: $(VIEWS)/$(TOP)_slow_1p08V_125C.spef $(VIEWS)/$(TOP)_fast_1p32V_m40C.spef
	$(call layout,flow/report_final.tcl,$(LOGS)/timing_final.log)
	@grep -E "^(wns|tns|hold|hold_tns|kpath) " $(LOGS)/timing_final.log

# FLOORPLAN TRIALS
# trial-report gives a placed layout's figures: cells, WNS at placement and after a global route with the
# SRAM clocks' lead modelled, the router's use and overflow by layer before any repair, and a congestion
# map; it then adds the flow's own global-route stage (after repairs) from its log. A's figures come from
# make trial-report, a C trial's from make STEPPING=c c-trial TRIAL=flow/trials/NAME.tcl, which lays C
# out in build/c_trial_NAME with the trial's settings read after C's.
TRIAL_REPORT := $(BUILD)/trial
.PHONY: trial-report c-trial
trial-report: $(BUILD)/groute.odb
	mkdir -p $(TRIAL_REPORT)
	TRIAL_DIR=$(TRIAL_REPORT) $(call layout,scripts/trial_report.tcl,$(TRIAL_REPORT)/report.log)
	$(PYTHON_EXE) scripts/congestion_map.py $(TRIAL_REPORT)/route.guide $(BUILD)/placed.def \
	    $(TRIAL_REPORT)/congestion.png $$(awk '/^trial: channel/ { print $$3, $$5 }' $(TRIAL_REPORT)/report.log) \
	    "$(call setting,route_adjustments)" > $(TRIAL_REPORT)/congestion.log
	@grep -E '^trial: ' $(TRIAL_REPORT)/report.log
	@awk '/GRT-0096/ { table = 1; next } table && /^(Metal|Total)/ { print "trial: placed, " $$0 } \
	    table && /^Total/ { exit }' $(TRIAL_REPORT)/report.log
	@cat $(TRIAL_REPORT)/congestion.log
	@grep -E '^groute: func_(slow|fast)' $(LOGS)/groute.log | sed 's/^/trial: after repairs, /'
	@awk '/GRT-0096/ { table = 1; next } table && /^(Metal|Total)/ { print "trial: after repairs, " $$0 } \
	    table && /^Total/ { table = 0 }' $(LOGS)/groute.log | tail -6

c-trial:
	@[ -n "$(TRIAL)" ] && [ "$(STEPPING)" = c ] || { echo "c-trial: make STEPPING=c c-trial TRIAL=flow/trials/NAME.tcl"; exit 1; }
	$(MAKE) STEPPING=c BUILD=build/c_trial_$(basename $(notdir $(TRIAL))) \
	    FLOW_STEPPING_SETTINGS="flow/settings_c.tcl $(TRIAL)" trial-report

# An E trial (make STEPPING=e e-trial TRIAL=flow/trials/NAME.tcl) lays E out in build/e_trial_NAME.
.PHONY: e-trial
e-trial:
	@[ -n "$(TRIAL)" ] && [ "$(STEPPING)" = e ] || { echo "e-trial: make STEPPING=e e-trial TRIAL=flow/trials/NAME.tcl"; exit 1; }
	$(MAKE) STEPPING=e BUILD=build/e_trial_$(basename $(notdir $(TRIAL))) \
	    FLOW_STEPPING_SETTINGS="flow/settings_e.tcl $(TRIAL)" trial-report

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
$(BUILD)/equiv.pass: $(BUILD)/placed.odb $(SYNTH_NETLIST)
	$(call prove_equivalence,$(BUILD)/placed.v,$(realpath $(BUILD))/equiv,scan_out,$(LOGS))
	touch $@

# FINAL CHECKS
# Clock skew and insertion, utilization, spares, outline and the B stepping's margin on the routed
# layout with its slow-corner parasitics, for what sign-off does not measure.
FINAL_SPEF := $(VIEWS)/$(TOP)_slow_1p08V_125C.spef
check-clock: $(BUILD)/final.odb $(FINAL_SPEF)
	CHECK_DEF=$(BUILD)/final.def CHECK_SPEF=$(FINAL_SPEF) $(call layout,scripts/check_clock.tcl,$(LOGS)/check_clock.log); \
	    status=$$?; grep -E '^(MISS|ok|note|latency|  |check_)' $(LOGS)/check_clock.log; exit $$status

# The same latencies at the typical and fast corners, reported for the integration notes.
clock-corners: $(BUILD)/final.odb $(VIEWS)/$(TOP)_typ_1p20V_25C.spef $(VIEWS)/$(TOP)_fast_1p32V_m40C.spef
	for corner in typ_1p20V_25C fast_1p32V_m40C; do \
	    CHECK_CORNER=$$corner CHECK_DEF=$(BUILD)/final.def CHECK_SPEF=$(VIEWS)/$(TOP)_$$corner.spef \
	        $(call layout,scripts/check_clock.tcl,$(LOGS)/check_clock_$$corner.log) || exit 1; \
	    grep -E '^(corner|latency|check_)' $(LOGS)/check_clock_$$corner.log; \
	done

check-final: $(BUILD)/final.odb $(FINAL_SPEF)
	CHECK_DEF=$(BUILD)/final.def CHECK_SPEF=$(FINAL_SPEF) $(call layout,scripts/check_final.tcl,$(LOGS)/check_final.log); \
	    status=$$?; grep -E '^(MISS|ok|note|utilization|fill|check_)' $(LOGS)/check_final.log; exit $$status

# Each final check must fail on a layout that breaks it: one clock tap with a hundred times its wire
# capacitance, a DEF with a wider die, fill taken for decap cells and no spares, and (A and C) constraints
# whose clock period, cut from 8.316 to 5.7 ns, leaves the accumulate enable between the old bar of
# 4.5 ns and the distance cut's bar.
check-catches: $(BUILD)/final.odb $(FINAL_SPEF)
	awk -f scripts/scale_net.awk -v net=clk_tap_0_net -v factor=100 $(FINAL_SPEF) > $(BUILD)/slow_tap.spef
	! CHECK_DEF=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/slow_tap.spef \
	    $(call layout,scripts/check_clock.tcl,$(LOGS)/check_clock_catch.log)
	grep '^MISS clk register skew' $(LOGS)/check_clock_catch.log
	grep '^MISS clk insertion' $(LOGS)/check_clock_catch.log
	sed -E -e '/^DIEAREA/s/\( ([0-9]+) ([0-9]+) \) \( ([0-9]+) /( \1 \2 ) ( 2\3 /' \
	    -e 's/sg13g2_fill_(4|8)/sg13g2_decap_\1/' -e 's/spare_/extra_/g' $(BUILD)/final.def > $(BUILD)/broken.def
	! CHECK_DEF=$(BUILD)/broken.def CHECK_SPEF=$(FINAL_SPEF) \
	    $(call layout,scripts/check_final.tcl,$(LOGS)/check_final_catch.log)
	grep '^MISS die' $(LOGS)/check_final_catch.log
	grep '^MISS final utilization' $(LOGS)/check_final_catch.log
	grep '^MISS [0-9]* decap cells' $(LOGS)/check_final_catch.log
	grep '^MISS spares hold' $(LOGS)/check_final_catch.log
	$(if $(filter e,$(STEPPING)),,$(MAKE) --no-print-directory check-margin-catches)

# E carries the cut in its RTL and keeps no margin for it, so this catch is A's and C's alone.
.PHONY: check-margin-catches
check-margin-catches: $(BUILD)/final.odb $(FINAL_SPEF)
	mkdir -p $(BUILD)/short_clock
	sed 's/-period 8.316/-period 5.7/' constraints/clutha_htc.func.sdc > $(BUILD)/short_clock/clutha_htc.func.sdc
	cp constraints/clutha_htc.common.sdc $(BUILD)/short_clock/
	! CHECK_DEF=$(BUILD)/final.def CHECK_SPEF=$(FINAL_SPEF) CHECK_SDC=$(BUILD)/short_clock/clutha_htc.func.sdc \
	    $(call layout,scripts/check_final.tcl,$(LOGS)/check_final_margin.log)
	grep -E '^MISS slack at u_refit.accumulate_q is 4\.[5-9][0-9]* ns' $(LOGS)/check_final_margin.log

# The supply feed points of the sign-off configuration, for the current outline.
power-sources: $(BUILD)/final.odb
	CHECK_DEF=$(BUILD)/final.def $(call layout,scripts/power_sources.tcl,$(LOGS)/power_sources.log)
	sed -n '/^\[power\]/,$$p' $(LOGS)/power_sources.log

# POWER BY CORNER
# Power by group at the slow and fast corners on the routed layout, with the workload's activity from the
# level's sign-off run and the parasitics of each corner, beside that run's own typical figure.
POWER_CORNERS := slow_1p08V_125C fast_1p32V_m40C
SIGNOFF_RUN := $(if $(filter a,$(STEPPING)),build/signoff_full,build/signoff_$(STEPPING))
power_spefs = $(foreach corner,$(POWER_CORNERS),$(1)/$(TOP)_$(corner).spef)

# The script runs in OpenROAD, whose timer sign-off uses. The router's own power report gave about 2 uW
# less internal power per register, 57.7 mW against sign-off's 63.8 mW for A at the typical corner.
# $(1): corner, $(2): final DEF, $(3): SPEF, $(4): activity file, $(5): log folder, $(6): log file
power_run = POWER_CORNER=$(1) POWER_DEF=$(2) POWER_SPEF=$(3) POWER_ACTIVITY=$(4) POWER_LOGS=$(5) \
    openroad -exit -no_splash -no_init scripts/power_corners.tcl > $(6) 2>&1

# $(1): final DEF, $(2): views folder, $(3): sign-off run folder, $(4): log folder
power_by_corner = for corner in $(POWER_CORNERS); do \
        $(call power_run,$$corner,$(1),$(2)/$(TOP)_$$corner.spef,$(3)/activity/activity.tcl,$(4),$(4)/power_$$corner.log) \
            || { grep '^MISS' $(4)/power_$$corner.log; exit 1; }; \
    done; \
    $(PYTHON_EXE) scripts/power_table.py $(3)/report.json $(foreach corner,$(POWER_CORNERS),$(4)/power_$(corner).log) \
        > $(4)/power_corners.txt; status=$$?; cat $(4)/power_corners.txt; exit $$status

power-corners: $(BUILD)/final.odb $(call power_spefs,$(VIEWS)) | $(LOGS)
	$(call power_by_corner,$(BUILD)/final.def,$(VIEWS),$(SIGNOFF_RUN),$(LOGS))

# The run must fail without the corner's parasitics and on an activity file without the vote unit, and the
# table on a corner log with its clock group left out or a figure that is not a number.
POWER_CATCH := $(BUILD)/power_catch
POWER_SLOW_LOG := $(LOGS)/power_slow_1p08V_125C.log
POWER_FAST_LOG := $(LOGS)/power_fast_1p32V_m40C.log
power-corners-catches: power-corners
	rm -rf $(POWER_CATCH) && mkdir -p $(POWER_CATCH)
	! $(call power_run,slow_1p08V_125C,$(BUILD)/final.def,$(POWER_CATCH)/missing.spef,$(SIGNOFF_RUN)/activity/activity.tcl,$(POWER_CATCH),$(POWER_CATCH)/no_spef.log)
	grep '^MISS parasitics .*missing.spef is not readable' $(POWER_CATCH)/no_spef.log
	grep -v '^set "::so::activity(u_vote\.' $(SIGNOFF_RUN)/activity/activity.tcl > $(POWER_CATCH)/activity.tcl
	! $(call power_run,slow_1p08V_125C,$(BUILD)/final.def,$(VIEWS)/$(TOP)_slow_1p08V_125C.spef,$(POWER_CATCH)/activity.tcl,$(POWER_CATCH),$(POWER_CATCH)/no_vote.log)
	grep '^MISS activity has no entry for [0-9]* pins, first u_vote' $(POWER_CATCH)/no_vote.log
	sed '/^power clock /d' $(POWER_SLOW_LOG) > $(POWER_CATCH)/no_clock.log
	! $(PYTHON_EXE) scripts/power_table.py $(SIGNOFF_RUN)/report.json $(POWER_CATCH)/no_clock.log $(POWER_FAST_LOG) \
	    > $(POWER_CATCH)/no_clock.txt
	grep '^MISS .*no figure for clock' $(POWER_CATCH)/no_clock.txt
	sed 's/^power macro .*/power macro nan mW/' $(POWER_FAST_LOG) > $(POWER_CATCH)/nan.log
	! $(PYTHON_EXE) scripts/power_table.py $(SIGNOFF_RUN)/report.json $(POWER_SLOW_LOG) $(POWER_CATCH)/nan.log \
	    > $(POWER_CATCH)/nan.txt
	grep '^MISS .*unparsed line: power macro nan mW' $(POWER_CATCH)/nan.txt
	@echo "power-corners-catches PASS: a missing SPEF, a partial activity file, a missing group and an unparsed figure fail"

# VIEWS AGAINST THE LAYOUT
# The slow-corner Liberty views read back at a few ports of each interface, against the routed layout
# timed in the mode that uses them: the functional view for the data and APB ports, the shift view for
# the scan chains of both clocks. Their arcs must come within 5 ps of the routed times. scan_en is held
# by case analysis in both modes, so it must have no timed path and no arc in either view.
VIEW_TOLERANCE := 0.005
SLOW_VIEW := $(VIEWS)/$(TOP)_slow_1p08V_125C.lib
SLOW_SHIFT_VIEW := $(VIEWS)/$(TOP)_shift_slow_1p08V_125C.lib
.PHONY: views-check views-check-catches

$(VIEWS_CHECK):
	mkdir -p $@

$(VIEWS_CHECK)/routed_%.txt: $(BUILD)/final.odb $(SLOW_VIEW) scripts/port_timing.tcl $(SDC) | $(VIEWS_CHECK)
	PORT_MODE=$* PORT_TABLE=$@ $(call layout,scripts/port_timing.tcl,$(VIEWS_CHECK)/port_timing_$*.log)

routed_tables := $(VIEWS_CHECK)/routed_func.txt $(VIEWS_CHECK)/routed_shift.txt
views-check: $(routed_tables) $(SLOW_SHIFT_VIEW) $(VIEWS)/$(TOP).func.sdc $(VIEWS)/$(TOP).shift.sdc
	$(PYTHON_EXE) scripts/liberty_arcs.py $(SLOW_VIEW) $(SLOW_SHIFT_VIEW) $(VIEWS) $(VIEW_TOLERANCE) \
	    $(routed_tables) > $(VIEWS_CHECK)/views_check.log 2>&1; \
	    status=$$?; cat $(VIEWS_CHECK)/views_check.log; exit $$status

# The comparison must fail on a view without hit_valid's setup arc, on the typical views given as the
# slow ones, on a view cut short, on the functional view given as the shift one, and on a shift view
# with an arc at scan_en.
views-check-catches: $(routed_tables) $(SLOW_SHIFT_VIEW) $(VIEWS)/$(TOP).func.sdc $(VIEWS)/$(TOP).shift.sdc
	awk '/pin\("hit_valid"\)/ { inside = 1 } inside && /setup_rising/ { sub(/setup_rising/, "setup_falling"); inside = 0 } \
	    { print }' $(SLOW_VIEW) > $(VIEWS_CHECK)/no_arc.lib
	! $(PYTHON_EXE) scripts/liberty_arcs.py $(VIEWS_CHECK)/no_arc.lib $(SLOW_SHIFT_VIEW) $(VIEWS) $(VIEW_TOLERANCE) \
	    $(routed_tables) > $(VIEWS_CHECK)/catch_arc.log 2>&1
	grep '^func   hit_valid .*MISS no setup_rising arc from clk' $(VIEWS_CHECK)/catch_arc.log
	! $(PYTHON_EXE) scripts/liberty_arcs.py $(VIEWS)/$(TOP)_typ_1p20V_25C.lib $(VIEWS)/$(TOP)_shift_typ_1p20V_25C.lib \
	    $(VIEWS) $(VIEW_TOLERANCE) $(routed_tables) > $(VIEWS_CHECK)/catch_corner.log 2>&1
	grep '^func   apb_pready .*MISS over' $(VIEWS_CHECK)/catch_corner.log
	grep '^shift  scan_out\[0\] .*MISS over' $(VIEWS_CHECK)/catch_corner.log
	head -n 3000 $(SLOW_VIEW) > $(VIEWS_CHECK)/cut.lib
	! $(PYTHON_EXE) scripts/liberty_arcs.py $(VIEWS_CHECK)/cut.lib $(SLOW_SHIFT_VIEW) $(VIEWS) $(VIEW_TOLERANCE) \
	    $(routed_tables) > $(VIEWS_CHECK)/catch_cut.log 2>&1
	grep '^MISS .* not parsed' $(VIEWS_CHECK)/catch_cut.log
	! $(PYTHON_EXE) scripts/liberty_arcs.py $(SLOW_VIEW) $(SLOW_VIEW) $(VIEWS) $(VIEW_TOLERANCE) \
	    $(routed_tables) > $(VIEWS_CHECK)/catch_mode.log 2>&1
	grep '^shift  scan_in\[7\] .*MISS no setup_rising arc from pclk' $(VIEWS_CHECK)/catch_mode.log
	grep '^shift  scan_out\[0\] .*MISS no rising_edge arc from clk' $(VIEWS_CHECK)/catch_mode.log
	sed '/pin("scan_en")/a timing() { related_pin : "clk" ; timing_type : setup_rising ; }' $(SLOW_SHIFT_VIEW) \
	    > $(VIEWS_CHECK)/held_arc.lib
	! $(PYTHON_EXE) scripts/liberty_arcs.py $(SLOW_VIEW) $(VIEWS_CHECK)/held_arc.lib $(VIEWS) $(VIEW_TOLERANCE) \
	    $(routed_tables) > $(VIEWS_CHECK)/catch_held.log 2>&1
	grep '^shift  scan_en .*MISS setup_rising arc with clk' $(VIEWS_CHECK)/catch_held.log

# METAL DENSITY
# A figure for the chip, which adds the fill. The kit's rules on Metal1 to Metal5 hold any 800 um square
# window, which its deck steps by half a window.
.PHONY: density
density: $(BUILD)/final.gds
	$(PYTHON_EXE) scripts/metal_density.py $(BUILD)/final.gds 800 400 > $(LOGS)/density.log 2>&1; \
	    status=$$?; cat $(LOGS)/density.log; exit $$status

# SIGN-OFF
# Every level from a clean build to GDS, then the sign-off command and the checks of our own.
signoff:
	rm -rf $(SYNTH_BUILD) $(VIEWS) $(BUILD)/*.inputs $(BUILD)/*.odb
	$(MAKE) views
	signoff run signoff/$(TOP).toml --record --out build/signoff_full; \
	    status=$$?; $(MAKE) check-clock clock-corners check-final check-catches || status=1; \
	    $(MAKE) scan-shift xcheck NETLIST=$(BUILD)/final.v || status=1; \
	    $(MAKE) scan-shift-catches xcheck-catches || status=1; \
	    $(MAKE) gating gating-catches views-check views-check-catches density || status=1; \
	    $(MAKE) power-corners power-corners-catches late-sync late-sync-catches || status=1; \
	    $(MAKE) bench-random bench-allowance-catches || status=1; \
	    $(MAKE) b b-views b-equiv b-equiv-catches b-xor b-xor-catches b-masks b-masks-catches b-lef b-lef-catches \
	        b-gates-catches b-flag b-flag-catches b-timing b-timing-catches || status=1; \
	    $(MAKE) scan-shift xcheck NETLIST=$(ECO)/b_final.v SIM_BUILD=$(ECO)/tb || status=1; \
	    $(MAKE) scan-shift-catches xcheck-catches NETLIST=$(ECO)/b_final.v SIM_BUILD=$(ECO)/tb || status=1; \
	    $(MAKE) b-signoff || status=1; \
	    $(MAKE) b-power-corners || status=1; \
	    $(MAKE) release-layouts release-layouts-catches || status=1; \
	    $(MAKE) STEPPING=c c-signoff || status=1; \
	    $(MAKE) STEPPING=c d-leg || status=1; \
	    $(MAKE) STEPPING=e e-leg || status=1; exit $$status

# C's leg of make signoff (make STEPPING=c c-signoff): a clean build of its own to GDS and views, the
# whole sign-off run of clutha_htc_c, and C's own checks on its final layout and netlist. The clock gate
# bench runs on the RTL, which C shares with A, and is repeated here as C's own.
.PHONY: c-signoff
c-signoff:
	@[ "$(STEPPING)" = c ] || { echo "c-signoff: run as make STEPPING=c c-signoff"; exit 1; }
	rm -rf $(SYNTH_BUILD) $(VIEWS) $(BUILD)/*.inputs $(BUILD)/*.odb $(C_RELEASE_STAMP)
	$(MAKE) views
	signoff run signoff/$(LEVEL).toml --record --out build/signoff_c; \
	    status=$$?; $(MAKE) check-floorplan check-floorplan-catches || status=1; \
	    $(MAKE) check-clock clock-corners check-final check-catches || status=1; \
	    $(MAKE) scan-shift xcheck NETLIST=$(BUILD)/final.v SIM_BUILD=$(BUILD)/tb || status=1; \
	    $(MAKE) scan-shift-catches NETLIST=$(BUILD)/final.v SIM_BUILD=$(BUILD)/tb || status=1; \
	    $(MAKE) gating GATING_BUILD=$(BUILD)/gating || status=1; \
	    $(MAKE) views-check views-check-catches density || status=1; \
	    $(MAKE) power-corners power-corners-catches || status=1; \
	    $(MAKE) c-release-layout c-release-layout-catches || status=1; exit $$status

# D's leg of make signoff (make STEPPING=c d-leg): the B change on the routed C of C's leg, in a folder of
# its own, only once C matched release 1.1; D's own checks, scan shift and the four-state run on its
# netlist, its whole sign-off run, and its layout against release 1.2.
.PHONY: d-leg
d-leg:
	@[ "$(STEPPING)" = c ] || { echo "d-leg: run as make STEPPING=c d-leg"; exit 1; }
	rm -rf $(ECO)
	$(MAKE) d-refuses-moved-c; status=$$?; \
	    $(MAKE) d d-views d-equiv d-equiv-catches d-xor d-xor-catches d-masks d-masks-catches d-lef d-lef-catches \
	        d-gates-catches d-flag d-flag-catches d-timing d-timing-catches d-route-window || status=1; \
	    $(MAKE) scan-shift xcheck NETLIST=$(ECO)/d_final.v SIM_BUILD=$(ECO)/tb || status=1; \
	    $(MAKE) scan-shift-catches xcheck-catches NETLIST=$(ECO)/d_final.v SIM_BUILD=$(ECO)/tb || status=1; \
	    $(MAKE) d-signoff || status=1; \
	    $(MAKE) d-power-corners || status=1; \
	    $(MAKE) d-release-layout d-release-layout-catches || status=1; exit $$status

# RELEASE
# The release bars of the five steppings, each a whole run of its own, one after the other, after make
# signoff has passed on the same build folder (A and B of release 1.0, C of release 1.1, D of release 1.2,
# E of release 1.3).
release:
	signoff run signoff/$(TOP).toml --release --out build/release_a; status=$$?; \
	    signoff run signoff/$(TOP)_b.toml --release --out build/release_b || status=1; \
	    signoff run signoff/$(TOP)_c.toml --release --out build/release_c || status=1; \
	    signoff run signoff/$(TOP)_d.toml --release --out build/release_d || status=1; \
	    signoff run signoff/$(TOP)_e.toml --release --out build/release_e || status=1; exit $$status

# SIGN-OFF BEFORE ROUTING
early: $(BUILD)/placed.odb
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/placed.def

# CONTINUOUS INTEGRATION
# Sources, testbench, coverage and mutants, then the layout through placement with its checks.
ci:
	scripts/ci.sh

ci-flow:
	scripts/ci_flow.sh

# PICTURE
# OpenROAD draws the placed design from its DEF.
picture: $(BUILD)/placed.png
$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -no_init flow/picture.tcl > $(LOGS)/picture.log 2>&1

picture-final: $(BUILD)/final.png
$(BUILD)/final.png: $(BUILD)/final.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -no_init flow/picture.tcl > $(LOGS)/picture_final.log 2>&1

clean:
	rm -rf $(BUILD) $(SYNTH_BUILD)

# B STEPPING
include eco/eco.mk

# RELEASED LAYOUTS
# A and B must rebuild to exactly the layouts of release 1.0: their final DEF and GDS against the digests
# committed from the release build (a GDS without its dates).
RELEASE_DIGESTS := runs/release_1.0.sha256
RELEASE_CHECK := build/release_check
.PHONY: release-layouts release-layouts-catches

release-layouts: $(BUILD)/final.gds $(ECO)/b_final.gds
	@[ "$(STEPPING)" = a ] || { echo "release-layouts: A's and B's layouts are checked with STEPPING=a"; exit 1; }
	$(PYTHON_EXE) scripts/layout_digest.py --check $(RELEASE_DIGESTS) $(BUILD)/final.def $(BUILD)/final.gds \
	    $(ECO)/b_final.def $(ECO)/b_final.gds

# The comparison must fail on A's DEF with one cell moved by a site and on B's GDS with one point moved.
release-layouts-catches: $(BUILD)/final.gds $(ECO)/b_final.gds
	mkdir -p $(RELEASE_CHECK)
	awk '!done && / \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 480; done = 1 } { print }' \
	    $(BUILD)/final.def > $(RELEASE_CHECK)/final.def
	$(PYTHON_EXE) scripts/layout_digest.py --move $(ECO)/b_final.gds $(RELEASE_CHECK)/b_final.gds
	! $(PYTHON_EXE) scripts/layout_digest.py --check $(RELEASE_DIGESTS) $(RELEASE_CHECK)/final.def \
	    $(BUILD)/final.gds $(ECO)/b_final.def $(RELEASE_CHECK)/b_final.gds > $(RELEASE_CHECK)/catch.log 2>&1
	cat $(RELEASE_CHECK)/catch.log
	grep -q '^MISS final.def: ' $(RELEASE_CHECK)/catch.log
	grep -q '^MISS b_final.gds: ' $(RELEASE_CHECK)/catch.log
	grep -q '^ok   final.gds: ' $(RELEASE_CHECK)/catch.log
	@echo "release-layouts-catches PASS: a moved cell and a moved point are told apart from the release"

# C must rebuild to exactly the layout of release 1.1, checked the same way against its own digests. On
# a pass the check writes a stamp with the digests of the files that it read, which D's change needs.
C_RELEASE_DIGESTS := runs/release_1.1.sha256
.PHONY: c-release-layout c-release-layout-catches d-refuses-moved-c
c_release_check = rm -f $(C_RELEASE_STAMP) && \
    $(PYTHON_EXE) scripts/layout_digest.py --check $(C_RELEASE_DIGESTS) $(BUILD)/final.def $(BUILD)/final.gds && \
    sha256sum $(BUILD)/final.def $(BUILD)/final.gds > $(C_RELEASE_STAMP)

c-release-layout: $(BUILD)/final.gds
	@[ "$(STEPPING)" = c ] || { echo "c-release-layout: run as make STEPPING=c c-release-layout"; exit 1; }
	$(c_release_check)

ifeq ($(STEPPING),c)
$(C_RELEASE_STAMP): $(BUILD)/final.gds
	$(c_release_check)
endif

# The comparison must fail on C's DEF with one cell moved by a site and on its GDS with one point moved.
c-release-layout-catches: $(BUILD)/final.gds
	@[ "$(STEPPING)" = c ] || { echo "c-release-layout-catches: run as make STEPPING=c c-release-layout-catches"; exit 1; }
	mkdir -p $(BUILD)/release_check
	awk '!done && / \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 480; done = 1 } { print }' \
	    $(BUILD)/final.def > $(BUILD)/release_check/final.def
	$(PYTHON_EXE) scripts/layout_digest.py --move $(BUILD)/final.gds $(BUILD)/release_check/final.gds
	! $(PYTHON_EXE) scripts/layout_digest.py --check $(C_RELEASE_DIGESTS) $(BUILD)/release_check/final.def \
	    $(BUILD)/release_check/final.gds > $(BUILD)/release_check/catch.log 2>&1
	cat $(BUILD)/release_check/catch.log
	grep -q '^MISS final.def: ' $(BUILD)/release_check/catch.log
	grep -q '^MISS final.gds: ' $(BUILD)/release_check/catch.log
	@echo "c-release-layout-catches PASS: a moved cell and a moved point are told apart from release 1.1"

# D's change must refuse a C that does not match release 1.1: here C's final DEF with one cell moved by a
# site, in a folder of its own. The comparison fails, so no stamp is written and the ECO never starts.
D_REFUSAL := $(ECO)/refusal
d-refuses-moved-c: $(BUILD)/final.gds
	@[ "$(STEPPING)" = c ] || { echo "d-refuses-moved-c: run as make STEPPING=c d-refuses-moved-c"; exit 1; }
	rm -rf $(D_REFUSAL)
	mkdir -p $(D_REFUSAL)/base/logs
	awk '!done && / \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 480; done = 1 } { print }' \
	    $(BUILD)/final.def > $(D_REFUSAL)/base/final.def
	cp $(BUILD)/final.odb $(BUILD)/final.gds $(D_REFUSAL)/base/
	! $(MAKE) --no-print-directory BUILD=$(D_REFUSAL)/base ECO=$(D_REFUSAL)/eco \
	    $(foreach file,odb def gds,-o $(D_REFUSAL)/base/final.$(file)) $(D_REFUSAL)/eco/d_final.odb \
	    > $(D_REFUSAL)/refused.log 2>&1
	cat $(D_REFUSAL)/refused.log
	grep -q '^MISS final.def: ' $(D_REFUSAL)/refused.log
	! grep -q 'eco_b.tcl' $(D_REFUSAL)/refused.log
	[ ! -e $(D_REFUSAL)/base/release_1.1.match ] && [ ! -e $(D_REFUSAL)/eco/d_final.odb ]
	@echo "d-refuses-moved-c PASS: a C with one cell moved fails the release 1.1 comparison and gets no D"

# D must rebuild to exactly the layout of release 1.2, once its digests are committed.
D_RELEASE_DIGESTS := runs/release_1.2.sha256
.PHONY: d-release-layout d-release-layout-catches
d-release-layout: $(ECO_FINAL).gds
	@[ "$(STEPPING)" = c ] || { echo "d-release-layout: run as make STEPPING=c d-release-layout"; exit 1; }
	$(PYTHON_EXE) scripts/layout_digest.py --check $(D_RELEASE_DIGESTS) $(ECO_FINAL).def $(ECO_FINAL).gds

# The comparison must fail on D's DEF with one cell moved by a site and on its GDS with one point moved.
d-release-layout-catches: $(ECO_FINAL).gds
	@[ "$(STEPPING)" = c ] || { echo "d-release-layout-catches: run as make STEPPING=c d-release-layout-catches"; exit 1; }
	mkdir -p $(ECO)/release_check
	awk '!done && / \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 480; done = 1 } { print }' \
	    $(ECO_FINAL).def > $(ECO)/release_check/d_final.def
	$(PYTHON_EXE) scripts/layout_digest.py --move $(ECO_FINAL).gds $(ECO)/release_check/d_final.gds
	! $(PYTHON_EXE) scripts/layout_digest.py --check $(D_RELEASE_DIGESTS) $(ECO)/release_check/d_final.def \
	    $(ECO)/release_check/d_final.gds > $(ECO)/release_check/catch.log 2>&1
	cat $(ECO)/release_check/catch.log
	grep -q '^MISS d_final.def: ' $(ECO)/release_check/catch.log
	grep -q '^MISS d_final.gds: ' $(ECO)/release_check/catch.log
	@echo "d-release-layout-catches PASS: a moved cell and a moved point are told apart from release 1.2"

# E STEPPING
include e/e.mk

# TOP-LEVEL BENCH AT CHOSEN SEEDS
include tb/bench.mk

# LATE SYNCHRONIZER
# The top bench on A's RTL and E's copy with every clutha_sync one receiving edge slower than the RTL's,
# over each run of the level's bench. The bench judges the bounds of +sync_late, and probes bound into
# the crossing block measure the hand-over to the counters' edge, each control write to the core's copy
# (both against 300 ns) and, on E, the saturation flag's edge.
LATE_SYNC := build/late_sync
LATE_SYNC_MODEL := tb/cdc/clutha_sync.sv
LATE_SYNC_ARGS := +sync_late=1
LATE_SYNC_LEVELS := a e
late_sync_rtl_a := $(filter-out rtl/clutha_sync.sv,$(A_RTL_FILES))
late_sync_rtl_e := $(patsubst rtl/%,$(E_COPY)/rtl/%,$(late_sync_rtl_a))
late_sync_bench_a := tb/cdc/clutha_crossing_probe.sv tb/clutha_htc_tb.sv
late_sync_bench_e := tb/cdc/clutha_crossing_probe.sv tb/cdc/clutha_flag_probe.sv $(E_BENCH_COPY)/tb/clutha_htc_tb.sv
late_sync_design_a := design.json
late_sync_design_e := designs/$(TOP)_e.json
bench_runs = python3 -c 'import json; print("\n".join(json.load(open("$(1)"))["bench"]["plusargs"]))'

.PHONY: late-sync late-sync-catches

# $(1): level, $(2): folder, $(3): plusargs added to each run, $(4): runs (default: the level's own)
define late_sync
mkdir -p $(2); status=0; \
    runs="$(4)"; [ -n "$$runs" ] || runs=$$($(call bench_runs,$(late_sync_design_$(1))) | tr ' ' ','); \
    [ -n "$$runs" ] || { echo "late-sync $(1) FAIL: no runs in $(late_sync_design_$(1))"; exit 1; }; \
    for run in $$runs; do \
        args=$$(echo $$run | tr ',' ' '); name=$$(echo $$args | sed -e 's/+test=//' -e 's/ +seed=/_/'); \
        log=$(2)/$(1)_$$name.log; started=$$(date +%s.%N); \
        $(call gate_sim,clutha_htc_tb,$(late_sync_bench_$(1)),$(late_sync_rtl_$(1)) $(LATE_SYNC_MODEL),$$log,$$args $(3)); \
        result=$$?; seconds=$$(awk -v from=$$started -v to=$$(date +%s.%N) 'BEGIN { print to - from }'); \
        grep -q '^BENCH PASS' $$log && grep -q '^CROSSING PASS' $$log || result=1; \
        if [ $$result -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
        printf 'late-sync %s %s %s (%.1f s)\n' $(1) $$name $$verdict $$seconds; \
        grep -E '^(snapshot edge|flag order|crossing|MISS|BENCH FAIL)' $$log | sed 's/^/    /'; \
    done; exit $$status
endef

late-sync: $(E_COPY)/patched $(E_BENCH_COPY)/tb/clutha_htc_tb.sv
	@status=0; for level in $(LATE_SYNC_LEVELS); do \
	    $(MAKE) --no-print-directory late-sync-$$level || status=1; \
	done; exit $$status

.PHONY: $(foreach level,$(LATE_SYNC_LEVELS),late-sync-$(level))
$(foreach level,$(LATE_SYNC_LEVELS),late-sync-$(level)): late-sync-%: $(E_COPY)/patched $(E_BENCH_COPY)/tb/clutha_htc_tb.sv
	@$(call late_sync,$*,$(LATE_SYNC),$(LATE_SYNC_ARGS),)

# Each catch runs the late model where the bench must fail with the lines given: under a bench that
# expects the simulated edge, a read on P4 that gives the old snapshot (A and E); with four stages under
# +sync_late, a read on P5 that gives the old snapshot (A and E) and a clear on P6 that leaves the flag
# set (E); and with nine stages, both 300 ns bounds broken.
# $(1): level, $(2): folder, $(3): plusargs, $(4): runs, $(5): lines that the logs must hold, $(6): what
define late_sync_catch
if ! ( $(call late_sync,$(1),$(LATE_SYNC)/$(2),$(3),$(4)) ) > /dev/null \
        $(foreach pattern,$(5),&& grep -hE '$(pattern)' $(LATE_SYNC)/$(2)/$(1)_*.log | head -1 | grep .); then \
        echo "late-sync-catches PASS: $(1), $(6)"; \
    else echo "late-sync-catches FAIL: $(1), $(6)"; status=1; fi
endef

# The patterns have dots for spaces, because the list is split on spaces.
late_p4 := ^BENCH.FAIL.at.*read.with.its.setup.phase.ending.on.P4.*the.new.snapshot.holds
late_p5 := ^BENCH.FAIL.at.*read.with.its.setup.phase.ending.on.P5.*the.new.snapshot.holds
late_flag := ^BENCH.FAIL.at.*STATUS.reads.0001.after.a.clear.with.its.setup.phase.ending.on.P6
late_counters := ^MISS.crossing.*(the.counters.changed.*after|had.not.reached.the.counters)
late_controls := ^MISS.crossing.*a.control.written.*(reached|had.not.reached).the.core.after

late-sync-catches: $(E_COPY)/patched $(E_BENCH_COPY)/tb/clutha_htc_tb.sv
	@rm -rf $(LATE_SYNC)/expects_p4 $(LATE_SYNC)/four_stages $(LATE_SYNC)/nine_stages; status=0; \
	$(call late_sync_catch,a,expects_p4,,+test=random$(comma)+seed=1 +test=frames,$(late_p4),a bench that expects the new snapshot on P4); \
	$(call late_sync_catch,e,expects_p4,,+test=random$(comma)+seed=1 +test=frames,$(late_p4),a bench that expects the new snapshot on P4); \
	$(call late_sync_catch,a,four_stages,$(LATE_SYNC_ARGS) +sync_stages=4,+test=frames,$(late_p5),four stages under +sync_late); \
	$(call late_sync_catch,e,four_stages,$(LATE_SYNC_ARGS) +sync_stages=4,+test=frames +test=apb,$(late_p5) $(late_flag),four stages under +sync_late); \
	$(call late_sync_catch,a,nine_stages,$(LATE_SYNC_ARGS) +sync_stages=9,+test=controls,$(late_counters) $(late_controls),nine stages); \
	exit $$status
