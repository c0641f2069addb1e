# checks run on every landing; a failing step stops the run
SIGNOFF ?= signoff
ci_out := $(BUILD)/signoff

# the top's mutants are the longest step and take every core they are given,
# so the other sign-off runs are held to a few cores and openroad to four threads
CI_JOBS ?= 6
CI_THREADS ?= 4
CI_CORES ?= 3

ci_function := ci-function-top ci-function-lane ci-function-switch
ci_early := ci-early-lane ci-early-switch ci-early-top
ci_tests := ci-test-model ci-test-r4 ci-test-compare ci-test-r10-12 ci-test-r10-32 ci-test-latency ci-test-gaps

.PHONY: ci ci-steps ci-function ci-flow ci-early ci-tests $(ci_function) $(ci_early) $(ci_tests)

# independent steps side by side, longest first; each step's output is
# printed whole when it ends
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target THREADS=$(CI_THREADS) ci-steps

ci-steps: ci-function-top ci-flow ci-function-lane ci-function-switch ci-early ci-tests

# specification's lock, design descriptions, the bench and its coverage at every level,
# with mutants at the top, whose bench holds the partitions too
ci-function: $(ci_function)

ci-function-top:
	$(SIGNOFF) run signoff/top.toml --only lock,design,bench,coverage,mutants --out $(ci_out)/ci-top

ci-function-lane:
	$(SIGNOFF) run signoff/lane.toml -j $(CI_CORES) --only lock,design,bench,coverage --out $(ci_out)/ci-lane

ci-function-switch:
	$(SIGNOFF) run signoff/switch.toml -j $(CI_CORES) --only lock,design,bench,coverage --out $(ci_out)/ci-switch

# the lane partition through placement, held to its floorplan and scan targets;
# one recipe, so that its stages keep their job slot from one to the next
ci-flow:
	$(MAKE) --no-print-directory lane-check

# constraints of every level: the lane on its placed database, the others on
# their synthesized netlists
ci-early: $(ci_early)

ci-early-lane: ci-flow
	$(SIGNOFF) run signoff/lane.toml -j $(CI_CORES) --early $(BUILD)/lane/6_place.odb --out $(ci_out)/ci-early-lane

ci-early-switch: switch-synth
	$(SIGNOFF) run signoff/switch.toml -j $(CI_CORES) --early $(BUILD)/switch/1_synth.v --out $(ci_out)/ci-early-switch

ci-early-top: top-synth
	$(SIGNOFF) run signoff/top.toml -j $(CI_CORES) --early $(BUILD)/top/1_synth.v --out $(ci_out)/ci-early-top

# own simulations: model self-test, R4 four-state reset, model comparison, R10
# at each depth, latency; and the short edge gap check on its bad and good layouts
ci-tests: $(ci_tests)

ci-test-model ci-test-r4 ci-test-compare ci-test-latency ci-test-gaps: ci-test-%:
	bash tests/run_tests.sh $*

ci-test-r10-12 ci-test-r10-32: ci-test-r10-%:
	bash tests/run_tests.sh r10 $*
