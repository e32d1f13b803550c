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
# The gate bench runs on A's RTL and on B's patched copy. The ECO include, read after this file,
# sets the copy's path, so the prerequisites below are expanded a second time.
GATING_BUILD := build/gating
GATING_BENCH := tb/gating/clutha_gating_tb.sv
GATING_OPEN := bank7:bank7 bank6_busy:bank6 peak:peak

.PHONY: gating gating-catches
.SECONDEXPANSION:

gating: $$(B_RTL)/patched
	@mkdir -p $(GATING_BUILD); status=0; \
	for stepping in a b; do \
	    files="$(RTL_FILES)"; [ $$stepping = b ] && files="$(B_RTL_FILES)"; \
	    log=$(GATING_BUILD)/$$stepping.log; \
	    $(call gate_sim,clutha_gating_tb,$(GATING_BENCH),$$files,$$log,); \
	    grep -E '^(MISS|GATING|edges checked|frames handed)' $$log; \
	    if grep -q '^GATING PASS' $$log; then echo "gating PASS: $$stepping"; \
	    else echo "gating FAIL: $$stepping"; status=1; fi; \
	done; exit $$status

# Each gate held open must fail on both steppings with a MISS that names it.
gating-catches: $$(B_RTL)/patched
	@mkdir -p $(GATING_BUILD); status=0; \
	for stepping in a b; do \
	    files="$(RTL_FILES)"; [ $$stepping = b ] && files="$(B_RTL_FILES)"; \
	    for pair in $(GATING_OPEN); do \
	        open=$${pair%%:*}; gate=$${pair##*:}; log=$(GATING_BUILD)/$${stepping}_$$open.log; \
	        $(call gate_sim,clutha_gating_tb,$(GATING_BENCH),$$files,$$log,+open=$$open); \
	        if grep -q '^GATING FAIL' $$log && ! grep -q '^GATING PASS' $$log && grep -q "^MISS $$gate " $$log; then \
	            echo "gating-catches PASS: $$stepping +open=$$open"; \
	        else echo "gating-catches FAIL: $$stepping +open=$$open"; status=1; fi; \
	        grep "^$$gate: .* misses" $$log; \
	    done; \
	done; exit $$status
