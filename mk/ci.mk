# ============================================================================
# ci.mk — the checks that every landing runs
# ============================================================================

.PHONY: ci tools-check
tools-check:
	@for tool in yosys nextpnr-ecp5 ecppack verilator iverilog g++ python3; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

ci: tools-check
	$(MAKE) lint
	$(MAKE) model-test
	$(MAKE) unit-test
	$(MAKE) test
	$(MAKE) synth VARIANT=access
	$(MAKE) pack VARIANT=access
	$(MAKE) mutants

# ----------------------------------------------------------------------------
# Planted faults: every live row of tests/mutations.tsv must be caught
# ----------------------------------------------------------------------------
.PHONY: mutants
mutants:
	python3 scripts/mutants.py run
