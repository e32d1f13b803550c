# COMMANDS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS := 8

# SYNTHESIS
# $(1): log file
synthesize = SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl > $(1) 2>&1

# PLACE AND ROUTE
# $(1): script, $(2): log file
layout = $(PNR) -exit -no_splash -no_init -threads $(THREADS) $(1) > $(2) 2>&1

# EQUIVALENCE
# $(1): netlist, $(2): working folder, $(3): output ports that the netlist drives and the RTL ties,
# $(4): log folder. The checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level down; the tied ports leave both designs.
empty :=
space := $(empty) $(empty)
comma := ,
prove_equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
    $(SYNTH) ref --top $(TOP) $(foreach lib,$(LIBERTY_SLOW),--lib $(lib)) \
        $(foreach port,$(3),--remove-port $(port)) $(foreach dir,$(RTL_INCLUDES),-I $(dir)) \
        --threads $(THREADS) --findings $(2)/in/ref.v.findings -o $(2)/in/ref.v $(RTL_FILES) \
        > $(4)/reference.log 2>&1 && \
    python3 tools/drop_ports.py $(3) < $(1) > $(2)/in/net.v && \
    cp -r $(SYNTH_STAGES) $(2)/in/stages && \
    sed "s|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(LIBERTY_SLOW)))|" tools/eqcheck.yaml \
        > $(2)/job.yaml && \
    cd $(2) && $(EQUIV) --config job.yaml > $(abspath $(4))/equivalence.log 2>&1

# The same proof where a difference must be found: it passes only when the checker ends with a
# counterexample (exit 1 and its verdict), not on a proof and not on a search that found no answer (2).
refute_equivalence = ( $(call prove_equivalence,$(1),$(2),$(3),$(4)) ); test $$? -eq 1 && \
    grep -q 'Verdict: NOT-EQUIVALENT' $(4)/equivalence.log
