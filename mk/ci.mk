# ============================================================================
# ci.mk — the checks that every landing runs
# ============================================================================

.PHONY: ci ci-checks ci-implement ci-implement-access ci-implement-transit tools-check mutants
tools-check:
	@for tool in yosys nextpnr-ecp5 ecppack verilator iverilog g++ python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Synthesis and pack run beside the simulations, because one is single
# threaded and the other takes the remaining cores.
ci: tools-check
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory ci-implement > $(BUILD)/ci/implement.log 2>&1 & \
	implement=$$!; \
	$(MAKE) --no-print-directory ci-checks; checks=$$?; \
	wait $$implement; implemented=$$?; \
	echo "---- synthesis and pack (log $(BUILD)/ci/implement.log)"; \
	tail -n 25 $(BUILD)/ci/implement.log; \
	[ $$implemented -eq 0 ] || echo "synthesis or pack FAILED"; \
	[ $$checks -eq 0 ] || echo "checks FAILED"; \
	echo "---- top-level testbench (log $(BUILD)/ci/test.log)"; \
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/ci/test.log | tail -n 1; \
	[ $$checks -eq 0 ] && [ $$implemented -eq 0 ]

ci-checks:
	$(MAKE) flow-lint
	$(MAKE) pins-check
	$(MAKE) flow-selftest
	$(MAKE) model-test
	$(MAKE) unit-test
	set -o pipefail; $(MAKE) test 2>&1 | tee $(BUILD)/ci/test.log
	$(MAKE) mutants

# both variants side by side, each synthesis on one core
ci-implement:
	$(MAKE) -j2 ci-implement-access ci-implement-transit

# The receive clock check reads the same netlist. It runs even when the pack
# fails, so that the log holds both results.
ci-implement-access ci-implement-transit: ci-implement-%:
	$(MAKE) flow-synth VARIANT=$*
	@$(MAKE) flow-pack VARIANT=$*; packed=$$?; \
	$(MAKE) flow-io-check VARIANT=$*; checked=$$?; \
	[ $$packed -eq 0 ] && [ $$checked -eq 0 ]

# ----------------------------------------------------------------------------
# Planted faults: every live row of tests/mutations.tsv must be caught
# ----------------------------------------------------------------------------
mutants:
	python3 scripts/mutants.py run
