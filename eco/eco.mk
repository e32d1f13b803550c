# METAL-ONLY STEPPINGS
# The B change (the distance cut and the saturation flag) is laid on spare cells of a base stepping's
# routed database: on A it makes the B stepping, on C the D stepping (make STEPPING=c d ...). One set of
# rules serves both; their targets carry the stepping's letter (b-xor, d-xor). The RTL and bench are
# patched copies of A's, so make still rebuilds the base from the files as they are. This file is
# included at the end of the Makefile, whose variables it uses.
ifeq ($(STEPPING),c)
E := d
BASE_E := c
ECO := build/eco_d
# D's change runs only on a C whose rebuild matched release 1.1 (see c-release-layout).
ECO_BASE_STAMP := $(C_RELEASE_STAMP)
else
E := b
BASE_E := a
ECO := build/eco
ECO_BASE_STAMP :=
endif
E_NAME := $(shell echo $(E) | tr a-z A-Z)
BASE_NAME := $(shell echo $(BASE_E) | tr a-z A-Z)
ECO_LEVEL := $(TOP)_$(E)
ECO_FINAL := $(ECO)/$(E)_final
B_RTL := $(ECO)/rtl_b
B_BENCH := $(ECO)/tb_b
B_RTL_FILES := $(patsubst rtl/%,$(B_RTL)/rtl/%,$(A_RTL_FILES))
B_SYNTH := $(ECO)/synth
B_NETLIST := $(B_SYNTH)/$(TOP).v
ECO_LOGS := $(ECO)/logs

.PHONY: $(E) $(E)-rtl $(E)-synth $(E)-flag $(E)-flag-catches $(E)-equiv $(E)-equiv-catches $(E)-xor $(E)-xor-catches $(E)-timing \
    $(E)-timing-catches $(E)-signoff $(E)-gates-catches $(E)-views $(E)-lef $(E)-lef-catches $(E)-masks \
    $(E)-masks-catches $(E)-placed $(E)-early $(E)-power-corners

$(E): $(ECO_FINAL).gds $(B_NETLIST) $(B_BENCH)/tb/clutha_htc_tb.sv

$(ECO_LOGS):
	mkdir -p $@

# PATCHED COPIES
$(B_RTL)/patched: $(A_RTL_FILES) eco/b_stepping.patch
	rm -rf $(B_RTL)
	mkdir -p $(B_RTL)
	cp -r rtl $(B_RTL)/
	patch -p1 --no-backup-if-mismatch -d $(B_RTL) < eco/b_stepping.patch
	touch $@

$(B_RTL_FILES): $(B_RTL)/patched

$(B_BENCH)/tb/clutha_htc_tb.sv: tb/clutha_htc_tb.sv eco/b_bench.patch
	rm -rf $(B_BENCH)
	mkdir -p $(B_BENCH)/tb
	cp tb/clutha_htc_tb.sv $(B_BENCH)/tb/
	patch -p1 --no-backup-if-mismatch -d $(B_BENCH) < eco/b_bench.patch

$(E)-rtl: $(B_RTL)/patched $(B_BENCH)/tb/clutha_htc_tb.sv

# SYNTHESIS
# The netlist that sign-off compares the layout with: the patched RTL through A's synthesis script.
$(B_NETLIST): private SYNTH_NETLIST := $(B_NETLIST)
$(B_NETLIST): private SYNTH_STAGES := $(B_SYNTH)/stages
$(B_NETLIST): private SYNTH_FILES := $(B_RTL_FILES)
$(B_NETLIST): $(B_RTL)/patched $(SDC) tools/synth.tcl tools/tools.mk $(SETTINGS) | $(ECO_LOGS)
	mkdir -p $(B_SYNTH)
	$(call synthesize,$(ECO_LOGS)/synth.log)

$(E)-synth: $(B_NETLIST)

# FLAG ORDER
# A set and a clear of the saturation flag on one edge leave it set. The top-level bench checks it at
# the counters' edge; here the register file is simulated alone, with the clear moved an edge at a time.
$(E)-flag: $(B_RTL)/patched | $(ECO_LOGS)
	$(call gate_sim,clutha_flag_tb,eco/clutha_flag_tb.sv,$(B_RTL)/rtl/clutha_regs.sv,$(ECO_LOGS)/flag.log,); \
	    status=$$?; tail -2 $(ECO_LOGS)/flag.log; grep -q '^BENCH PASS' $(ECO_LOGS)/flag.log || status=1; exit $$status

# The bench must fail on a copy of the patched register file in which a clear wins over a set.
$(E)-flag-catches: $(B_RTL)/patched | $(ECO_LOGS)
	mkdir -p $(ECO)/flag_catch
	sed 's/status_flag_q <= status_set | (status_flag_q \& ~status_clear);/status_flag_q <= (status_set | status_flag_q) \& ~status_clear;/' \
	    $(B_RTL)/rtl/clutha_regs.sv > $(ECO)/flag_catch/clutha_regs.sv
	! cmp -s $(B_RTL)/rtl/clutha_regs.sv $(ECO)/flag_catch/clutha_regs.sv
	! ( $(call gate_sim,clutha_flag_tb,eco/clutha_flag_tb.sv,$(ECO)/flag_catch/clutha_regs.sv,$(ECO_LOGS)/flag_catch.log,) \
	    && grep -q '^BENCH PASS' $(ECO_LOGS)/flag_catch.log )
	grep -q '^BENCH FAIL' $(ECO_LOGS)/flag_catch.log
	@echo "$(E)-flag-catches PASS: the bench fails on a register file whose clear wins"

# ECO
# On D the base's release stamp must still name C's final DEF and GDS as they are now. The incremental
# global route's congestion table is given by layer, with the overflow in its last column.
$(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v &: $(BUILD)/final.odb flow/eco_b.tcl eco/b_stepping_gates.tcl \
    $(SETTINGS) $(SDC) $(ECO_BASE_STAMP) | $(ECO_LOGS)
	$(if $(ECO_BASE_STAMP),sha256sum --check --quiet $(ECO_BASE_STAMP))
	ECO_NAME=$(E) ECO_BUILD=$(ECO) $(call layout,flow/eco_b.tcl,$(ECO_LOGS)/eco_$(E).log); \
	    status=$$?; grep -E '^eco: (change|[0-9]+ nets|router|wire)' $(ECO_LOGS)/eco_$(E).log; \
	    awk '/GRT-0096/ { table = 1; next } table && /^(Metal|Total)/ { print "eco: global route " $$0 } \
	        table && /^Total/ { exit }' $(ECO_LOGS)/eco_$(E).log; exit $$status

# The base's GDS step runs on the changed database in a folder of its own, where it stands as final.odb
# and final.def. Both are given as old, so that the step never reaches back into the base's stages.
$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/gds.py $(STAGE_SETTINGS)
	rm -rf $(ECO)/gds
	mkdir -p $(ECO)/gds/logs
	cp $(ECO_FINAL).odb $(ECO)/gds/final.odb
	cp $(ECO_FINAL).def $(ECO)/gds/final.def
	$(MAKE) --no-print-directory BUILD=$(ECO)/gds -o $(ECO)/gds/final.odb -o $(ECO)/gds/final.def \
	    $(ECO)/gds/final.gds
	mv $(ECO)/gds/final.gds $@

# HAND-OFF VIEWS
# The base's view rules run on the changed routed database in a folder of its own, where it stands as
# final.odb with its DEF, netlist and GDS. All four are given as old and the folder is made afresh each
# time, so the step never reaches back into the base's stages and never keeps a view of an earlier run.
ECO_VIEWS := $(ECO)/views
ECO_STAGE := $(ECO)/stage
eco_view_files := $(patsubst $(VIEWS)/%,$(ECO_VIEWS)/%,$(view_files))

$(eco_view_files) &: $(ECO_FINAL).odb $(ECO_FINAL).gds flow/extract.tcl flow/timing_model.tcl flow/write_sdc.tcl \
    $(STAGE_SETTINGS) $(SDC)
	rm -rf $(ECO_STAGE) $(ECO_VIEWS)
	mkdir -p $(ECO_STAGE)/logs
	for file in odb def v gds; do cp $(ECO_FINAL).$$file $(ECO_STAGE)/final.$$file || exit 1; done
	$(MAKE) --no-print-directory BUILD=$(ECO_STAGE) $(foreach file,odb def v gds,-o $(ECO_STAGE)/final.$(file)) views
	mv $(ECO_STAGE)/views $(ECO_VIEWS)

$(E)-views: $(eco_view_files)

# POWER BY CORNER
# The base's power run on the changed layout, with the activity of the stepping's own sign-off run.
$(E)-power-corners: $(ECO_FINAL).odb $(call power_spefs,$(ECO_VIEWS)) | $(ECO_LOGS)
	$(call power_by_corner,$(ECO_FINAL).def,$(ECO_VIEWS),$(ECO)/signoff_$(E),$(ECO_LOGS))

# ABSTRACT
# The changed stepping's LEF must equal its base's in every pin, shape and obstruction. Only comments are
# left out.
$(E)-lef: $(VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).lef | $(ECO_LOGS)
	$(PYTHON_EXE) eco/lef_compare.py $(VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).lef $(BASE_NAME) $(E_NAME) \
	    > $(ECO_LOGS)/lef.log 2>&1; status=$$?; cat $(ECO_LOGS)/lef.log; exit $$status

# The comparison must fail on a copy of the changed LEF with hit_valid one site east.
$(E)-lef-catches: $(VIEWS)/$(TOP).lef $(ECO_VIEWS)/$(TOP).lef | $(ECO_LOGS)
	awk -v pin=hit_valid '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && $$1 == "RECT" && !moved { $$2 += 0.48; $$4 += 0.48; moved = 1 } \
	    $$1 == "END" && $$2 == pin { inside = 0 } { print } END { exit !moved }' \
	    $(ECO_VIEWS)/$(TOP).lef > $(ECO)/moved_pin.lef
	! $(PYTHON_EXE) eco/lef_compare.py $(VIEWS)/$(TOP).lef $(ECO)/moved_pin.lef $(BASE_NAME) $(E_NAME) \
	    > $(ECO_LOGS)/lef_catch.log 2>&1
	grep '^MISS only in $(E_NAME)  PIN hit_valid: RECT' $(ECO_LOGS)/lef_catch.log

# The ECO must stop when a change needs more spare cells than the limit: here 20, below the cut's 22.
$(E)-gates-catches: $(BUILD)/final.odb | $(ECO_LOGS)
	! ECO_NAME=$(E) ECO_BUILD=$(ECO)/limit ECO_SPARE_LIMIT=20 $(call layout,flow/eco_b.tcl,$(ECO_LOGS)/eco_limit.log)
	grep 'eco: change cut needs 22 spare cells, more than 20' $(ECO_LOGS)/eco_limit.log

# EQUIVALENCE
# The layout netlist against the patched RTL, with scan held off and the scan outputs left out as in A.
$(E)-equiv: $(ECO)/equiv.pass
$(ECO)/equiv.pass: private RTL_FILES := $(B_RTL_FILES)
$(ECO)/equiv.pass: $(ECO_FINAL).v $(B_RTL)/patched $(SYNTH_NETLIST) | $(ECO_LOGS)
	$(call prove_equivalence,$(ECO_FINAL).v,$(realpath $(ECO))/equiv,scan_out,$(ECO_LOGS))
	touch $@

# The same proof must find a difference against the RTL as released, without the change.
$(E)-equiv-catches: $(ECO_FINAL).v $(SYNTH_NETLIST) | $(ECO_LOGS)
	mkdir -p $(ECO)/logs/equiv_catch
	$(call refute_equivalence,$(ECO_FINAL).v,$(realpath $(ECO))/equiv_catch,scan_out,$(ECO_LOGS)/equiv_catch)
	@echo "$(E)-equiv-catches PASS: the changed netlist is not proved equal to the RTL without the change"

# BASE LAYERS
# Every layer below Metal1, contacts included, must be the same in the base's and the changed GDS.
$(E)-xor: $(ECO_FINAL).gds $(BUILD)/final.gds
	$(PYTHON_EXE) eco/base_xor.py $(BUILD)/final.gds $(ECO_FINAL).gds $(call setting,tech_lef) \
	    $(call setting,layer_map) > $(ECO_LOGS)/xor.log 2>&1; \
	    status=$$?; cat $(ECO_LOGS)/xor.log; exit $$status

# The XOR must fail on a changed GDS with one standard cell moved by a site, and on the base's GDS given
# as the changed one.
$(E)-xor-catches: $(ECO_FINAL).gds $(BUILD)/final.gds
	$(PYTHON_EXE) eco/move_cell.py $(ECO_FINAL).gds $(ECO)/moved.gds > $(ECO_LOGS)/move_cell.log 2>&1
	! $(PYTHON_EXE) eco/base_xor.py $(BUILD)/final.gds $(ECO)/moved.gds $(call setting,tech_lef) \
	    $(call setting,layer_map) > $(ECO_LOGS)/xor_catch.log 2>&1
	grep '^MISS layer' $(ECO_LOGS)/xor_catch.log
	! $(PYTHON_EXE) eco/base_xor.py $(BUILD)/final.gds $(BUILD)/final.gds $(call setting,tech_lef) \
	    $(call setting,layer_map) > $(ECO_LOGS)/xor_same.log 2>&1
	grep '^MISS the wiring' $(ECO_LOGS)/xor_same.log

# MASKS
# Every drawn layer of the base and the changed stepping with the area of their difference, and the
# layers that the change needs as new masks: wiring layers alone, and at least one.
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
$(E)-masks: $(ECO_FINAL).gds $(BUILD)/final.gds | $(ECO_LOGS)
	$(PYTHON_EXE) eco/layer_xor.py $(BUILD)/final.gds $(ECO_FINAL).gds $(call setting,tech_lef) \
	    $(call setting,layer_map) $(LAYER_PROPERTIES) $(BASE_NAME) $(E_NAME) > $(ECO_LOGS)/masks.log 2>&1; \
	    status=$$?; cat $(ECO_LOGS)/masks.log; exit $$status

# The mask list must fail on the changed GDS with one cell moved, and on the base's GDS given as the
# changed one.
$(E)-masks-catches: $(ECO_FINAL).gds $(BUILD)/final.gds | $(ECO_LOGS)
	$(PYTHON_EXE) eco/move_cell.py $(ECO_FINAL).gds $(ECO)/moved.gds > $(ECO_LOGS)/move_cell.log 2>&1
	! $(PYTHON_EXE) eco/layer_xor.py $(BUILD)/final.gds $(ECO)/moved.gds $(call setting,tech_lef) \
	    $(call setting,layer_map) $(LAYER_PROPERTIES) $(BASE_NAME) $(E_NAME) > $(ECO_LOGS)/masks_catch.log 2>&1
	grep '^MISS Activ is a layer below Metal1' $(ECO_LOGS)/masks_catch.log
	! $(PYTHON_EXE) eco/layer_xor.py $(BUILD)/final.gds $(BUILD)/final.gds $(call setting,tech_lef) \
	    $(call setting,layer_map) $(LAYER_PROPERTIES) $(BASE_NAME) $(E_NAME) > $(ECO_LOGS)/masks_same.log 2>&1
	grep '^MISS no layer differs' $(ECO_LOGS)/masks_same.log

# TIMING
# The slack at the refit's accumulate enable on the routed base and the changed stepping, setup at the
# slow corner and hold at the fast one. The change must leave both at 0 or above.
$(E)-timing: $(BUILD)/final.odb $(ECO_FINAL).odb | $(ECO_LOGS)
	mkdir -p $(ECO)/timing
	for stepping in $(BASE_E) $(E); do \
	    database=$(BUILD)/final.odb; [ $$stepping = $(E) ] && database=$(ECO_FINAL).odb; \
	    TIMING_DATABASE=$$database TIMING_WORK=$(ECO)/timing TIMING_LABEL=$$stepping \
	        $(call layout,flow/eco_b_timing.tcl,$(ECO_LOGS)/timing_$$stepping.log) || exit 1; \
	    grep -E "^$$stepping |^(MISS|ok) " $(ECO_LOGS)/timing_$$stepping.log; \
	done

# The same check must fail with the clock period cut to 5.0 ns, which the cut's path cannot meet.
$(E)-timing-catches: $(ECO_FINAL).odb | $(ECO_LOGS)
	mkdir -p $(ECO)/timing_catch
	sed 's/-period 8.316/-period 5.0/' constraints/clutha_htc.func.sdc > $(ECO)/timing_catch/clutha_htc.func.sdc
	cp constraints/clutha_htc.common.sdc $(ECO)/timing_catch/
	! TIMING_DATABASE=$(ECO_FINAL).odb TIMING_WORK=$(ECO)/timing_catch TIMING_LABEL=$(E) \
	    TIMING_SDC=$(ECO)/timing_catch/clutha_htc.func.sdc \
	    $(call layout,flow/eco_b_timing.tcl,$(ECO_LOGS)/timing_catch.log)
	grep '^MISS $(E) accumulate setup' $(ECO_LOGS)/timing_catch.log

# EARLY SIGN-OFF
# The change wired on the base's placed database, without routing, for the early sign-off run of the
# changed stepping's level in CI.
$(ECO)/$(E)_placed.def: $(BUILD)/placed.odb flow/eco_b.tcl eco/b_stepping_gates.tcl $(SETTINGS) $(SDC) | $(ECO_LOGS)
	ECO_NAME=$(E) ECO_BUILD=$(ECO) ECO_ROUTE=0 $(call layout,flow/eco_b.tcl,$(ECO_LOGS)/eco_placed.log); \
	    status=$$?; grep -E '^eco: change' $(ECO_LOGS)/eco_placed.log; exit $$status

$(E)-placed: $(ECO)/$(E)_placed.def

$(E)-early: $(ECO)/$(E)_placed.def $(B_NETLIST)
	signoff run signoff/$(ECO_LEVEL).toml --early $(ECO)/$(E)_placed.def

# ROUTING ROOM
# C's global route left its overflow at the east corner of hits1, in (1339.2, 446.4) (1368.0, 475.2) um.
# The changed nets' wire within about 50 um of that corner, and their highest point east of it.
.PHONY: d-route-window
d-route-window: $(ECO_FINAL).odb
	@[ "$(E)" = d ] || { echo "d-route-window: run as make STEPPING=c d-route-window"; exit 1; }
	$(PYTHON_EXE) eco/nets_in_window.py $(ECO_FINAL).def $(ECO_LOGS)/touched_nets.txt 1290 400 1420 520

# PICTURE
# The nets that the change rewired, drawn over the routed layout with all other wires hidden, around the
# refit's accumulate enable: in C from the cut registers at the west edge to the d_min registers at the
# foot of the central column, in A from the cut registers to the refit.
ECO_PICTURE_AREA := $(if $(filter c,$(STEPPING)),100 0 1650 646,250 150 1500 500)
.PHONY: $(E)-picture
$(E)-picture: $(ECO)/$(E)_eco.png
$(ECO)/$(E)_eco.png: $(ECO_FINAL).odb flow/picture_eco.tcl
	PICTURE_DEF=$(ECO_FINAL).def PICTURE_PNG=$@ PICTURE_AREA="$(ECO_PICTURE_AREA)" PICTURE_WIDTH=1400 \
	    PICTURE_NETS=$(ECO_LOGS)/touched_nets.txt QT_QPA_PLATFORM=offscreen \
	    openroad -gui -no_splash -no_init flow/picture_eco.tcl > $(ECO_LOGS)/picture.log 2>&1

# SIGN-OFF
$(E)-signoff: $(E)
	signoff run signoff/$(ECO_LEVEL).toml --record --out $(ECO)/signoff_$(E)
