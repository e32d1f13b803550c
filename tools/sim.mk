# GATE-LEVEL SIMULATION
SIM ?= poppy
NETLIST ?= build/flow/placed.v
SIM_BUILD := build/tb
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATE_MODELS := $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v model/clutha_model.sv \
    tb/clutha_tb_pkg.sv $(wildcard tb/models/*.v)

.PHONY: scan-shift scan-shift-catches xcheck xcheck-catches

# The netlist starts from X with the kit's cell models, their specify blocks left out.
# $(1): bench top, $(2): bench file, $(3): netlist, $(4): log, $(5): plusargs
gate_sim = $(SIM) sim -nospecify --top $(1) $(GATE_MODELS) $(3) $(2) $(5) > $(4) 2>&1

# SCAN SHIFT
# The chains are traced in the netlist and their lengths handed to the bench as plusargs.
# $(1): netlist, $(2): folder
define scan_shift
mkdir -p $(2); \
    python3 tb/scan/chains.py $(1) --plusargs $(2)/chains.args > $(2)/chains.log; status=$$?; \
    cat $(2)/chains.log; \
    if [ $$status -eq 0 ]; then \
        $(call gate_sim,clutha_scan_tb,tb/scan/clutha_scan_tb.sv,$(1),$(2)/shift.log,$$(cat $(2)/chains.args)); \
        status=$$?; grep -E '^(ok|MISS|SCAN|chain)' $(2)/shift.log; \
        grep -q '^SCAN PASS' $(2)/shift.log || status=1; \
    fi; \
    if [ $$status -eq 0 ]; then echo "scan-shift PASS: $(1)"; else echo "scan-shift FAIL: $(1)"; fi; \
    exit $$status
endef

scan-shift:
	@$(call scan_shift,$(NETLIST),$(SIM_BUILD)/scan)

# The same netlist with one link of chain 0 and one of chain 7 exchanged must fail on both chains.
scan-shift-catches:
	@mkdir -p $(SIM_BUILD)/scan_swapped
	@python3 tb/scan/chains.py $(NETLIST) --swap $(SIM_BUILD)/scan_swapped/swapped.v | tail -1
	@! ( $(call scan_shift,$(SIM_BUILD)/scan_swapped/swapped.v,$(SIM_BUILD)/scan_swapped) )
	@grep -q '^MISS chain 0' $(SIM_BUILD)/scan_swapped/shift.log
	@grep -q '^MISS chain 7' $(SIM_BUILD)/scan_swapped/shift.log
	@echo "scan-shift-catches PASS: the exchanged links fail chains 0 and 7"

# FOUR-STATE CHECK AFTER RESET
# $(1): folder, $(2): plusargs
define xcheck
mkdir -p $(1); \
    $(call gate_sim,clutha_xcheck_tb,tb/xcheck/clutha_xcheck_tb.sv,$(NETLIST),$(1)/xcheck.log,$(2)); status=$$?; \
    grep -E '^(MISS|XCHECK|[0-9]+ hits)' $(1)/xcheck.log; \
    grep -q '^XCHECK PASS' $(1)/xcheck.log || status=1; \
    if [ $$status -eq 0 ]; then echo "xcheck PASS: $(NETLIST)"; else echo "xcheck FAIL: $(NETLIST)"; fi; \
    exit $$status
endef

xcheck:
	@$(call xcheck,$(SIM_BUILD)/xcheck,)

# A 20 ns reset, shorter than one pclk period, must leave the pclk side unknown.
xcheck-catches:
	@! ( $(call xcheck,$(SIM_BUILD)/xcheck_short,+reset_ns=20) )
	@grep -q '^MISS .* apb_pready' $(SIM_BUILD)/xcheck_short/xcheck.log
	@echo "xcheck-catches PASS: a 20 ns reset leaves apb_pready unknown"

# CLOCK GATING
# The gate bench runs on A's RTL and on the patched copies of B and E. The ECO and E includes, read after
# this file, set the copies' paths, so the prerequisites below are expanded a second time. The bench takes
# the stepping's line count as a parameter and stops when the block keeps another.
GATING_BUILD := build/gating
GATING_BENCH := tb/gating/clutha_gating_tb.sv
GATING_STEPPINGS := a b
GATING_OPEN := bank7:bank7 bank6_busy:bank6 peak:peak
gating_copies = $(if $(filter b,$(GATING_STEPPINGS)),$(B_RTL)/patched) $(if $(filter e,$(GATING_STEPPINGS)),$(E_COPY)/patched)

# Sets files and peaks for the stepping in $(1), a shell word.
define gating_stepping
case $(1) in \
	    a) files="$(A_RTL_FILES)"; peaks=4 ;; \
	    b) files="$(B_RTL_FILES)"; peaks=4 ;; \
	    e) files="$(patsubst rtl/%,$(E_COPY)/rtl/%,$(A_RTL_FILES))"; peaks=6 ;; \
	    *) echo "gating: no stepping $(1)"; exit 1 ;; \
	esac
endef

.PHONY: gating gating-catches
.SECONDEXPANSION:

gating: $$(gating_copies)
	@mkdir -p $(GATING_BUILD); status=0; \
	for stepping in $(GATING_STEPPINGS); do \
	    $(call gating_stepping,$$stepping); \
	    log=$(GATING_BUILD)/$$stepping.log; \
	    $(call gate_sim,clutha_gating_tb,$(GATING_BENCH),$$files,$$log,-G NUM_PEAKS=$$peaks); \
	    grep -E '^(MISS|GATING|edges checked|frames handed|scan_en|rst_n held|resets in traffic|reset of)' $$log; \
	    if grep -q '^GATING PASS' $$log; then echo "gating PASS: $$stepping"; \
	    else echo "gating FAIL: $$stepping"; status=1; fi; \
	done; exit $$status

# Each gate held open must fail with a MISS that names it. A copy of the gate cell whose test enable is tied
# low must fail the scan_en rule at all ten gates, and a peak finder whose scan flag misses rst_n must fail
# the rule for the held reset.
gating-catches: $$(gating_copies)
	@mkdir -p $(GATING_BUILD); status=0; \
	for stepping in $(GATING_STEPPINGS); do \
	    $(call gating_stepping,$$stepping); \
	    for pair in $(GATING_OPEN); do \
	        open=$${pair%%:*}; gate=$${pair##*:}; log=$(GATING_BUILD)/$${stepping}_$$open.log; \
	        $(call gate_sim,clutha_gating_tb,$(GATING_BENCH),$$files,$$log,-G NUM_PEAKS=$$peaks +open=$$open); \
	        if grep -q '^GATING FAIL' $$log && ! grep -q '^GATING PASS' $$log && grep -q "^MISS $$gate " $$log; then \
	            echo "gating-catches PASS: $$stepping +open=$$open"; \
	        else echo "gating-catches FAIL: $$stepping +open=$$open"; status=1; fi; \
	        grep "^$$gate: .* misses" $$log; \
	    done; \
	    folder=$(GATING_BUILD)/$${stepping}_no_test_enable; log=$$folder.log; mkdir -p $$folder; \
	    cell=$$(echo $$files | tr ' ' '\n' | grep '/clutha_clock_gate\.sv$$'); \
	    sed 's/\.SCE *(test_enable)/.SCE  (1'"'"'b0)/' $$cell > $$folder/clutha_clock_gate.sv; \
	    if cmp -s $$cell $$folder/clutha_clock_gate.sv; then \
	        echo "gating-catches FAIL: $$stepping, the test enable of $$cell was not found"; status=1; \
	    else \
	        tied=$$(echo $$files | tr ' ' '\n' | sed "s#.*/clutha_clock_gate\.sv\$$#$$folder/clutha_clock_gate.sv#"); \
	        $(call gate_sim,clutha_gating_tb,$(GATING_BENCH),$$tied,$$log,-G NUM_PEAKS=$$peaks); \
	        gates=$$(grep -c ': [0-9]* misses of the rule: gated clock not following clk while scan_en is high' $$log); \
	        if grep -q '^GATING FAIL' $$log && ! grep -q '^GATING PASS' $$log && [ "$$gates" -eq 10 ]; then \
	            echo "gating-catches PASS: $$stepping, test enable tied low"; \
	        else echo "gating-catches FAIL: $$stepping, test enable tied low ($$gates gates missed)"; status=1; fi; \
	        grep -m 1 '^MISS .* while scan_en is high' $$log; \
	    fi; \
	    log=$(GATING_BUILD)/$${stepping}_stale_scan.log; \
	    $(call gate_sim,clutha_gating_tb,$(GATING_BENCH),$$files,$$log,-G NUM_PEAKS=$$peaks +stale=peak_scan); \
	    if grep -q '^GATING FAIL' $$log && ! grep -q '^GATING PASS' $$log && grep -q '^MISS peak edge while rst_n is held' $$log; then \
	        echo "gating-catches PASS: $$stepping +stale=peak_scan"; \
	    else echo "gating-catches FAIL: $$stepping +stale=peak_scan"; status=1; fi; \
	    grep '^peak: .* misses' $$log; \
	done; exit $$status
