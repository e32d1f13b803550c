# TOP-LEVEL BENCH OUTSIDE SIGN-OFF
# The random run at chosen seeds on A's RTL (C's too) and on the patched copies of B (D's too) and E, and
# the catch for the counters' allowance. Sign-off holds twelve runs a bench, all taken, so these run from
# here. Included after eco/eco.mk and e/e.mk, whose copies they use.
BENCH_BUILD := build/bench
BENCH_FILE := tb/clutha_htc_tb.sv
E_RTL_FILES := $(patsubst rtl/%,$(E_COPY)/rtl/%,$(A_RTL_FILES))
SEEDS ?= 7

.PHONY: bench-random bench-allowance-catches

$(BENCH_BUILD):
	mkdir -p $@

# make bench-random SEEDS="1 2 7" gives a line for each stepping and seed, and fails if any run fails.
bench-random: $(B_RTL)/patched $(B_BENCH)/tb/clutha_htc_tb.sv $(E_COPY)/patched $(E_BENCH_COPY)/tb/clutha_htc_tb.sv \
    | $(BENCH_BUILD)
	@status=0; \
	for stepping in a b e; do \
	    files="$(A_RTL_FILES)"; bench=$(BENCH_FILE); \
	    [ $$stepping = b ] && files="$(B_RTL_FILES)" && bench=$(B_BENCH)/tb/clutha_htc_tb.sv; \
	    [ $$stepping = e ] && files="$(E_RTL_FILES)" && bench=$(E_BENCH_COPY)/tb/clutha_htc_tb.sv; \
	    for seed in $(SEEDS); do \
	        log=$(BENCH_BUILD)/random_$${stepping}_$$seed.log; \
	        $(call gate_sim,clutha_htc_tb,$$bench,$$files,$$log,+test=random +seed=$$seed); \
	        result=$$(grep -E '^BENCH (PASS|FAIL:)' $$log | tail -1); \
	        echo "random $$stepping seed $$seed: $$(grep -o '^[0-9]* frames closed, [0-9]* clusters' $$log), $${result:-no verdict}"; \
	        grep '^BENCH FAIL at' $$log; \
	        [ "$$(tail -1 $$log)" = "BENCH PASS" ] || status=1; \
	    done; \
	done; exit $$status

# At seed 7 on E, frame 4 opens while a HIT_THR write crosses, so its SATVOTES is 278 or 277, and its own
# counters show 277. A read while frame 5's snapshot crosses returns that 277. The bench must fail once
# the read is given 279, which neither result gives.
bench-allowance-catches: $(E_COPY)/patched $(E_BENCH_COPY)/tb/clutha_htc_tb.sv | $(BENCH_BUILD)
	! $(call gate_sim,clutha_htc_tb,$(E_BENCH_COPY)/tb/clutha_htc_tb.sv,$(E_RTL_FILES),$(BENCH_BUILD)/stray_counter.log,+test=random +seed=7 +stray_counter)
	grep '^stray counter value: read of 10 gives 279 in place of 277' $(BENCH_BUILD)/stray_counter.log
	grep '^BENCH FAIL at .*: APB read of counter 10 gives 0117' $(BENCH_BUILD)/stray_counter.log
	grep -x 'BENCH FAIL: [0-9]* misses' $(BENCH_BUILD)/stray_counter.log
	@echo "bench-allowance-catches PASS: a SATVOTES value that neither result of frame 4 gives fails the bench"
