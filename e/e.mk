# E STEPPING
# Six lines a frame with the distance cut and the saturation flag in the RTL, laid out on all layers as a
# drop-in for A (make STEPPING=e ...). Its RTL is A's with B's patch and then e/e_stepping.patch, and its
# bench is B's patched bench with e/e_bench.patch, so rtl/ and tb/ stay as released. This file is
# included at the end of the Makefile, whose variables it uses.
E_LEG := build/flow_e
E_COPY := $(E_LEG)/rtl_e
E_BENCH_COPY := $(E_LEG)/tb_e
E_LOGS := $(E_LEG)/checks

.PHONY: e-rtl e-flag e-flag-catches e-gating e-equiv e-equiv-catches e-lef e-lef-catches e-release-layout \
    e-release-layout-catches e-leg

# PATCHED COPIES
$(E_COPY)/patched: $(A_RTL_FILES) eco/b_stepping.patch e/e_stepping.patch
	rm -rf $(E_COPY)
	mkdir -p $(E_COPY)
	cp -r rtl $(E_COPY)/
	patch -p1 --no-backup-if-mismatch -d $(E_COPY) < eco/b_stepping.patch
	patch -p1 --no-backup-if-mismatch -d $(E_COPY) < e/e_stepping.patch
	touch $@

ifeq ($(STEPPING),e)
$(RTL_FILES): $(E_COPY)/patched
endif

$(E_BENCH_COPY)/tb/clutha_htc_tb.sv: tb/clutha_htc_tb.sv eco/b_bench.patch e/e_bench.patch
	rm -rf $(E_BENCH_COPY)
	mkdir -p $(E_BENCH_COPY)/tb
	cp tb/clutha_htc_tb.sv $(E_BENCH_COPY)/tb/
	patch -p1 --no-backup-if-mismatch -d $(E_BENCH_COPY) < eco/b_bench.patch
	patch -p1 --no-backup-if-mismatch -d $(E_BENCH_COPY) < e/e_bench.patch

e-rtl: $(E_COPY)/patched $(E_BENCH_COPY)/tb/clutha_htc_tb.sv

$(E_LOGS):
	mkdir -p $@

# FLAG ORDER
# The register file of E's copy alone, with a clear moved an edge at a time against a set.
e-flag: $(E_COPY)/patched | $(E_LOGS)
	$(call gate_sim,clutha_flag_tb,eco/clutha_flag_tb.sv,$(E_COPY)/rtl/clutha_regs.sv,$(E_LOGS)/flag.log,); \
	    status=$$?; tail -2 $(E_LOGS)/flag.log; grep -q '^BENCH PASS' $(E_LOGS)/flag.log || status=1; exit $$status

# The bench must fail on a copy of E's register file in which a clear wins over a set.
e-flag-catches: $(E_COPY)/patched | $(E_LOGS)
	mkdir -p $(E_LEG)/flag_catch
	sed 's/status_flag_q <= status_set | (status_flag_q \& ~status_clear);/status_flag_q <= (status_set | status_flag_q) \& ~status_clear;/' \
	    $(E_COPY)/rtl/clutha_regs.sv > $(E_LEG)/flag_catch/clutha_regs.sv
	! cmp -s $(E_COPY)/rtl/clutha_regs.sv $(E_LEG)/flag_catch/clutha_regs.sv
	! ( $(call gate_sim,clutha_flag_tb,eco/clutha_flag_tb.sv,$(E_LEG)/flag_catch/clutha_regs.sv,$(E_LOGS)/flag_catch.log,) \
	    && grep -q '^BENCH PASS' $(E_LOGS)/flag_catch.log )
	grep -q '^BENCH FAIL' $(E_LOGS)/flag_catch.log
	@echo "e-flag-catches PASS: the bench fails on a register file whose clear wins"

# CLOCK GATING
# The gate bench and its catches on E's RTL copy, with six lines a frame and B's keep-open term in the refit.
e-gating:
	$(MAKE) --no-print-directory gating gating-catches GATING_STEPPINGS=e GATING_BUILD=$(E_LEG)/gating

# EQUIVALENCE
# E's routed netlist against E's RTL copy, with scan held off and the scan outputs left out as in A.
e-equiv: $(E_LEG)/equiv_final.pass
$(E_LEG)/equiv_final.pass: $(E_LEG)/final.odb $(E_COPY)/patched | $(E_LOGS)
	@[ "$(STEPPING)" = e ] || { echo "e-equiv: run as make STEPPING=e e-equiv"; exit 1; }
	mkdir -p $(E_LOGS)/equiv_final
	$(call prove_equivalence,$(E_LEG)/final.v,$(realpath $(E_LEG))/equiv_final,scan_out,$(E_LOGS)/equiv_final)
	touch $@

# The same proof must find a difference against a copy with six lines a frame but without B's patch.
E_NO_CUT := $(E_LEG)/rtl_no_cut
e-equiv-catches: private RTL_FILES := $(patsubst $(E_COPY)/%,$(E_NO_CUT)/%,$(RTL_FILES))
e-equiv-catches: $(E_LEG)/final.odb $(A_RTL_FILES) e/e_stepping.patch | $(E_LOGS)
	@[ "$(STEPPING)" = e ] || { echo "e-equiv-catches: run as make STEPPING=e e-equiv-catches"; exit 1; }
	rm -rf $(E_NO_CUT)
	mkdir -p $(E_NO_CUT) $(E_LOGS)/equiv_catch
	cp -r rtl $(E_NO_CUT)/
	patch -p1 --no-backup-if-mismatch -d $(E_NO_CUT) < e/e_stepping.patch
	$(call refute_equivalence,$(E_LEG)/final.v,$(realpath $(E_LEG))/equiv_catch,scan_out,$(E_LOGS)/equiv_catch)
	@echo "e-equiv-catches PASS: E's netlist is not proved equal to six lines a frame without the cut and flag"

# ABSTRACT
# E's LEF must equal A's in every pin, shape and obstruction. A's comes from A's own leg. The pins'
# antenna figures describe each stepping's own wiring behind the pin, so they are compared apart and
# reported; the chip's antenna check reads E's own.
A_LEF := build/flow/views/$(TOP).lef
E_LEF := $(E_LEG)/views/$(TOP).lef
e-lef: $(E_LEF) | $(E_LOGS)
	$(MAKE) --no-print-directory STEPPING=a $(A_LEF)
	$(PYTHON_EXE) eco/lef_compare.py --antenna-apart $(A_LEF) $(E_LEF) A E > $(E_LOGS)/lef.log 2>&1; \
	    status=$$?; cat $(E_LOGS)/lef.log; exit $$status

# The comparison must fail on a copy of E's LEF with hit_valid one site east.
e-lef-catches: $(E_LEF) | $(E_LOGS)
	$(MAKE) --no-print-directory STEPPING=a $(A_LEF)
	awk -v pin=hit_valid '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	    inside && $$1 == "RECT" && !moved { $$2 += 0.48; $$4 += 0.48; moved = 1 } \
	    $$1 == "END" && $$2 == pin { inside = 0 } { print } END { exit !moved }' \
	    $(E_LEF) > $(E_LEG)/moved_pin.lef
	! $(PYTHON_EXE) eco/lef_compare.py --antenna-apart $(A_LEF) $(E_LEG)/moved_pin.lef A E > $(E_LOGS)/lef_catch.log 2>&1
	grep '^MISS only in E  PIN hit_valid: RECT' $(E_LOGS)/lef_catch.log

# RELEASED LAYOUT
# E must rebuild to exactly the layout of release 1.3, checked as A's against its own digests.
E_RELEASE_DIGESTS := runs/release_1.3.sha256
e-release-layout: $(E_LEG)/final.gds
	$(PYTHON_EXE) scripts/layout_digest.py --check $(E_RELEASE_DIGESTS) $(E_LEG)/final.def $(E_LEG)/final.gds

# The comparison must fail on E's DEF with one cell moved by a site and on its GDS with one point moved.
e-release-layout-catches: $(E_LEG)/final.gds
	mkdir -p $(E_LEG)/release_check
	awk '!done && / \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) = $$(NF-4) + 480; done = 1 } { print }' \
	    $(E_LEG)/final.def > $(E_LEG)/release_check/final.def
	$(PYTHON_EXE) scripts/layout_digest.py --move $(E_LEG)/final.gds $(E_LEG)/release_check/final.gds
	! $(PYTHON_EXE) scripts/layout_digest.py --check $(E_RELEASE_DIGESTS) $(E_LEG)/release_check/final.def \
	    $(E_LEG)/release_check/final.gds > $(E_LEG)/release_check/catch.log 2>&1
	cat $(E_LEG)/release_check/catch.log
	grep -q '^MISS final.def: ' $(E_LEG)/release_check/catch.log
	grep -q '^MISS final.gds: ' $(E_LEG)/release_check/catch.log
	@echo "e-release-layout-catches PASS: a moved cell and a moved point are told apart from release 1.3"

# E'S LEG OF MAKE SIGNOFF
# A clean build of its own from the patched RTL to GDS and views, the whole sign-off run of clutha_htc_e,
# and E's own checks on its final layout, netlist and RTL copy, the clock gate bench among them. It needs
# nothing of C or D; the LEF comparison reads A's abstract from A's leg.
e-leg:
	@[ "$(STEPPING)" = e ] || { echo "e-leg: run as make STEPPING=e e-leg"; exit 1; }
	rm -rf $(SYNTH_BUILD) $(VIEWS) $(BUILD)/*.inputs $(BUILD)/*.odb $(E_COPY) $(E_BENCH_COPY)
	$(MAKE) e-rtl views
	signoff run signoff/$(LEVEL).toml --record --out build/signoff_e; \
	    status=$$?; $(MAKE) check-floorplan check-floorplan-catches || status=1; \
	    $(MAKE) check-clock clock-corners check-final check-catches || status=1; \
	    $(MAKE) scan-shift xcheck NETLIST=$(BUILD)/final.v SIM_BUILD=$(BUILD)/tb || status=1; \
	    $(MAKE) scan-shift-catches xcheck-catches NETLIST=$(BUILD)/final.v SIM_BUILD=$(BUILD)/tb || status=1; \
	    $(MAKE) views-check views-check-catches density || status=1; \
	    $(MAKE) power-corners power-corners-catches || status=1; \
	    $(MAKE) e-equiv e-equiv-catches e-lef e-lef-catches e-flag e-flag-catches e-gating || status=1; \
	    $(MAKE) e-release-layout e-release-layout-catches || status=1; exit $$status
