# B STEPPING
# The B stepping is a metal-only change on A's routed database. Its RTL and bench are patched copies
# of A's, so make still rebuilds A from the files as they are. This file is included at the end of
# the Makefile, whose variables it uses.
ECO := build/eco
B_RTL := $(ECO)/rtl_b
B_BENCH := $(ECO)/tb_b
B_RTL_FILES := $(patsubst rtl/%,$(B_RTL)/rtl/%,$(RTL_FILES))
B_SYNTH := $(ECO)/synth
B_NETLIST := $(B_SYNTH)/$(TOP).v
B_LOGS := $(ECO)/logs

.PHONY: b b-rtl b-synth b-flag b-equiv b-xor b-xor-catches b-timing b-signoff b-gates-catches b-views b-lef b-lef-catches \
    b-masks

b: $(ECO)/b_final.gds $(B_NETLIST) $(B_BENCH)/tb/clutha_htc_tb.sv

$(B_LOGS):
	mkdir -p $@

# PATCHED COPIES
$(B_RTL)/patched: $(RTL_FILES) eco/b_stepping.patch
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

b-rtl: $(B_RTL)/patched $(B_BENCH)/tb/clutha_htc_tb.sv

# SYNTHESIS
# The netlist that sign-off compares B's layout with: the patched RTL through A's synthesis script.
$(B_NETLIST): private SYNTH_NETLIST := $(B_NETLIST)
$(B_NETLIST): private SYNTH_STAGES := $(B_SYNTH)/stages
$(B_NETLIST): private SYNTH_FILES := $(B_RTL_FILES)
$(B_NETLIST): $(B_RTL)/patched $(SDC) tools/synth.tcl tools/tools.mk $(SETTINGS) | $(B_LOGS)
	mkdir -p $(B_SYNTH)
	$(call synthesize,$(B_LOGS)/synth.log)

b-synth: $(B_NETLIST)

# FLAG ORDER
# A set and a clear of the saturation flag on one edge leave it set. The top-level bench checks it at
# the counters' edge; here the register file is simulated alone, with the clear moved an edge at a time.
b-flag: $(B_RTL)/patched | $(B_LOGS)
	$(call gate_sim,clutha_flag_tb,eco/clutha_flag_tb.sv,$(B_RTL)/rtl/clutha_regs.sv,$(B_LOGS)/flag.log,); \
	    status=$$?; tail -2 $(B_LOGS)/flag.log; grep -q '^BENCH PASS' $(B_LOGS)/flag.log || status=1; exit $$status

# ECO
$(ECO)/b_final.odb $(ECO)/b_final.def $(ECO)/b_final.v &: $(BUILD)/final.odb flow/eco_b.tcl eco/b_stepping_gates.tcl \
    $(SETTINGS) $(SDC) | $(B_LOGS)
	ECO_BUILD=$(ECO) $(call layout,flow/eco_b.tcl,$(B_LOGS)/eco_b.log); \
	    status=$$?; grep -E '^eco: (change|[0-9]+ nets)' $(B_LOGS)/eco_b.log; exit $$status

# A's GDS step runs on B's database in a folder of its own, where it stands as final.odb and final.def.
# Both are given as old, so that the step never reaches back into A's stages.
$(ECO)/b_final.gds: $(ECO)/b_final.odb flow/gds.py $(SETTINGS)
	rm -rf $(ECO)/gds
	mkdir -p $(ECO)/gds/logs
	cp $(ECO)/b_final.odb $(ECO)/gds/final.odb
	cp $(ECO)/b_final.def $(ECO)/gds/final.def
	$(MAKE) --no-print-directory BUILD=$(ECO)/gds -o $(ECO)/gds/final.odb -o $(ECO)/gds/final.def \
	    $(ECO)/gds/final.gds
	mv $(ECO)/gds/final.gds $@

# HAND-OFF VIEWS
# A's view rules run on B's routed database in a folder of its own, where it stands as final.odb with
# its DEF, netlist and GDS. All four are given as old and the folder is made afresh each time, so the
# step never reaches back into A's stages and never keeps a view of an earlier B.
B_VIEWS := $(ECO)/views
B_STAGE := $(ECO)/stage
b_view_files := $(patsubst $(VIEWS)/%,$(B_VIEWS)/%,$(view_files))

$(b_view_files) &: $(ECO)/b_final.odb $(ECO)/b_final.gds flow/extract.tcl flow/timing_model.tcl flow/write_sdc.tcl \
    $(SETTINGS) $(SDC)
	rm -rf $(B_STAGE) $(B_VIEWS)
	mkdir -p $(B_STAGE)/logs
	for file in odb def v gds; do cp $(ECO)/b_final.$$file $(B_STAGE)/final.$$file || exit 1; done
	$(MAKE) --no-print-directory BUILD=$(B_STAGE) $(foreach file,odb def v gds,-o $(B_STAGE)/final.$(file)) views
	mv $(B_STAGE)/views $(B_VIEWS)

b-views: $(b_view_files)

# ABSTRACT
# B's LEF must equal A's in every pin, shape and obstruction. Only comments are left out.
b-lef: $(VIEWS)/$(TOP).lef $(B_VIEWS)/$(TOP).lef | $(B_LOGS)
	$(PYTHON_EXE) eco/lef_compare.py $(VIEWS)/$(TOP).lef $(B_VIEWS)/$(TOP).lef > $(B_LOGS)/lef.log 2>&1; \
	    status=$$?; cat $(B_LOGS)/lef.log; exit $$status

# The comparison must fail on a copy of B's LEF with hit_valid one site east.
b-lef-catches: $(VIEWS)/$(TOP).lef $(B_VIEWS)/$(TOP).lef | $(B_LOGS)
	awk -v pin=hit_valid '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && $$1 == "RECT" && !moved { $$2 += 0.48; $$4 += 0.48; moved = 1 } \
	    $$1 == "END" && $$2 == pin { inside = 0 } { print } END { exit !moved }' \
	    $(B_VIEWS)/$(TOP).lef > $(ECO)/moved_pin.lef
	! $(PYTHON_EXE) eco/lef_compare.py $(VIEWS)/$(TOP).lef $(ECO)/moved_pin.lef > $(B_LOGS)/lef_catch.log 2>&1
	grep '^MISS only in B  PIN hit_valid: RECT' $(B_LOGS)/lef_catch.log

# The ECO must stop when a change needs more spare cells than the limit: here 20, below the cut's 22.
b-gates-catches: $(BUILD)/final.odb | $(B_LOGS)
	! ECO_BUILD=$(ECO)/limit ECO_SPARE_LIMIT=20 $(call layout,flow/eco_b.tcl,$(B_LOGS)/eco_limit.log)
	grep 'eco: change cut needs 22 spare cells, more than 20' $(B_LOGS)/eco_limit.log

# EQUIVALENCE
# B's layout netlist against the patched RTL, with scan held off and the scan outputs left out as in A.
b-equiv: $(ECO)/equiv.pass
$(ECO)/equiv.pass: private RTL_FILES := $(B_RTL_FILES)
$(ECO)/equiv.pass: $(ECO)/b_final.v $(B_RTL)/patched $(SYNTH_NETLIST) | $(B_LOGS)
	$(call prove_equivalence,$(ECO)/b_final.v,$(realpath $(ECO))/equiv,scan_out,$(B_LOGS))
	touch $@

# BASE LAYERS
# Every layer below Metal1, contacts included, must be the same in A's and B's GDS.
b-xor: $(ECO)/b_final.gds $(BUILD)/final.gds
	$(PYTHON_EXE) eco/base_xor.py $(BUILD)/final.gds $(ECO)/b_final.gds $(call setting,tech_lef) \
	    $(call setting,layer_map) > $(B_LOGS)/xor.log 2>&1; \
	    status=$$?; cat $(B_LOGS)/xor.log; exit $$status

# The XOR must fail on a B GDS with one standard cell moved by a site, and on A's GDS given as B's.
b-xor-catches: $(ECO)/b_final.gds $(BUILD)/final.gds
	$(PYTHON_EXE) eco/move_cell.py $(ECO)/b_final.gds $(ECO)/moved.gds > $(B_LOGS)/move_cell.log 2>&1
	! $(PYTHON_EXE) eco/base_xor.py $(BUILD)/final.gds $(ECO)/moved.gds $(call setting,tech_lef) \
	    $(call setting,layer_map) > $(B_LOGS)/xor_catch.log 2>&1
	grep '^MISS layer' $(B_LOGS)/xor_catch.log
	! $(PYTHON_EXE) eco/base_xor.py $(BUILD)/final.gds $(BUILD)/final.gds $(call setting,tech_lef) \
	    $(call setting,layer_map) > $(B_LOGS)/xor_same.log 2>&1
	grep '^MISS the wiring' $(B_LOGS)/xor_same.log

# MASKS
# Every drawn layer of A and B with the area of their difference, and the layers that B changes. The
# rule on the layers below Metal1 stays with b-xor.
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
b-masks: $(ECO)/b_final.gds $(BUILD)/final.gds | $(B_LOGS)
	$(PYTHON_EXE) eco/layer_xor.py $(BUILD)/final.gds $(ECO)/b_final.gds $(call setting,tech_lef) \
	    $(call setting,layer_map) $(LAYER_PROPERTIES) > $(B_LOGS)/masks.log 2>&1; \
	    status=$$?; cat $(B_LOGS)/masks.log; exit $$status

# TIMING
# The slack at the refit's accumulate enable on routed A and B, at the slow corner.
b-timing: $(BUILD)/final.odb $(ECO)/b_final.odb | $(B_LOGS)
	mkdir -p $(ECO)/timing
	for stepping in a b; do \
	    database=$(BUILD)/final.odb; [ $$stepping = b ] && database=$(ECO)/b_final.odb; \
	    TIMING_DATABASE=$$database TIMING_WORK=$(ECO)/timing TIMING_LABEL=$$stepping \
	        $(call layout,flow/eco_b_timing.tcl,$(B_LOGS)/timing_$$stepping.log) || exit 1; \
	    grep -E "^$$stepping " $(B_LOGS)/timing_$$stepping.log; \
	done

# SIGN-OFF
b-signoff: b
	signoff run signoff/clutha_htc_b.toml --record --out $(ECO)/signoff_b
