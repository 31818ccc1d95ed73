# ============================================================================
# murphi.mk — protocol and pipeline model checks
# ============================================================================

MURPHI_DIR   := model/murphi
MURPHI_BUILD := $(BUILD)/spec/murphi
MURPHI_CHECK := bash $(MURPHI_DIR)/check.sh

.PHONY: model model-credit model-page-chain model-engine

model: model-credit model-page-chain model-engine

# Each model passes as written and fails on every broken variant
model-credit:
	@command -v rumur >/dev/null || { echo "missing tool: rumur"; exit 1; }
	$(MURPHI_CHECK) pass $(MURPHI_DIR)/credit_link.m $(MURPHI_BUILD)
	$(MURPHI_CHECK) fail $(MURPHI_DIR)/credit_link.m $(MURPHI_BUILD) -DBROKEN_RESTART
	$(MURPHI_CHECK) fail $(MURPHI_DIR)/credit_link.m $(MURPHI_BUILD) -DNO_HOLDOFF
	$(MURPHI_CHECK) fail $(MURPHI_DIR)/credit_link.m $(MURPHI_BUILD) -DNO_KSYNC

model-page-chain:
	@command -v rumur >/dev/null || { echo "missing tool: rumur"; exit 1; }
	$(MURPHI_CHECK) pass $(MURPHI_DIR)/page_chain.m $(MURPHI_BUILD)
	$(MURPHI_CHECK) fail $(MURPHI_DIR)/page_chain.m $(MURPHI_BUILD) -DNO_LINK_BYPASS
	$(MURPHI_CHECK) fail $(MURPHI_DIR)/page_chain.m $(MURPHI_BUILD) -DFLUSH_NO_WAIT

model-engine:
	@command -v rumur >/dev/null || { echo "missing tool: rumur"; exit 1; }
	$(MURPHI_CHECK) pass $(MURPHI_DIR)/engine_slots.m $(MURPHI_BUILD)
	$(MURPHI_CHECK) fail $(MURPHI_DIR)/engine_slots.m $(MURPHI_BUILD) -DNO_LAST_FORWARD
	$(MURPHI_CHECK) fail $(MURPHI_DIR)/engine_slots.m $(MURPHI_BUILD) -DSCRUB_OWN_SLOT
	$(MURPHI_CHECK) pass $(MURPHI_DIR)/read_credit.m $(MURPHI_BUILD)
	$(MURPHI_CHECK) fail $(MURPHI_DIR)/read_credit.m $(MURPHI_BUILD) -DNO_PORT_CREDIT
	$(MURPHI_CHECK) fail $(MURPHI_DIR)/read_credit.m $(MURPHI_BUILD) -DNO_DISCARD
