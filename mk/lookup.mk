# ============================================================================
# lookup.mk — lint, synthesis and unit timing of lookup and policer
# ============================================================================

LOOKUP_BUILD   := $(BUILD)/lookup
LOOKUP_WAIVERS := rtl/lookup/lookup.vlt
LOOKUP_CODEC   := rtl/common/router_pkg.sv \
                  rtl/common/secded_enc.sv \
                  rtl/common/secded_correct.sv \
                  rtl/common/secded_dec.sv \
                  rtl/lookup/lookup_xor.sv \
                  rtl/lookup/lookup_parity.sv \
                  rtl/lookup/lookup_ram.sv \
                  rtl/lookup/lookup_check.sv \
                  rtl/lookup/lookup_launch.sv
LOOKUP_RTL     := $(LOOKUP_CODEC) \
                  rtl/lookup/lookup_encode.sv \
                  rtl/lookup/lookup_dp16kd.sv \
                  rtl/lookup/lookup_bram.sv \
                  rtl/lookup/lookup_maint.sv \
                  rtl/lookup/lookup_table.sv \
                  rtl/lookup/lookup_leaf.sv \
                  rtl/lookup/lookup.sv
POLICER_RTL    := $(LOOKUP_CODEC) rtl/policer/policer.sv

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
.PHONY: lint-lookup
lint: lint-lookup
lint-lookup:
	verilator --lint-only -Wall $(LOOKUP_WAIVERS) $(LOOKUP_RTL) --top-module lookup -GVARIANT=0
	verilator --lint-only -Wall $(LOOKUP_WAIVERS) $(LOOKUP_RTL) --top-module lookup -GVARIANT=1
	verilator --lint-only -Wall $(LOOKUP_WAIVERS) $(POLICER_RTL) --top-module policer -GVARIANT=0
	verilator --lint-only -Wall $(LOOKUP_WAIVERS) $(POLICER_RTL) --top-module policer -GVARIANT=1

# ----------------------------------------------------------------------------
# Synthesis, with the block RAM count held to each unit's budget
# ----------------------------------------------------------------------------
# budgets in EBR: lookup access and transit, policer access and transit
EBR_lookup_v0  := 110
EBR_lookup_v1  := 80
EBR_policer_v0 := 20
EBR_policer_v1 := 11

$(LOOKUP_BUILD)/lookup_v%.json: $(LOOKUP_RTL)
	mkdir -p $(LOOKUP_BUILD)
	yosys -q -l $(LOOKUP_BUILD)/lookup_v$*.log -p "read_slang -D SYNTHESIS --empty-blackboxes -G VARIANT=$* $(LOOKUP_RTL) --top lookup; synth_ecp5 -top lookup -nowidelut -json $@; tee -o $(LOOKUP_BUILD)/lookup_v$*.stat stat"

$(LOOKUP_BUILD)/policer_v%.json: $(POLICER_RTL)
	mkdir -p $(LOOKUP_BUILD)
	yosys -q -l $(LOOKUP_BUILD)/policer_v$*.log -p "read_slang -D SYNTHESIS -G VARIANT=$* $(POLICER_RTL) --top policer; synth_ecp5 -top policer -nowidelut -json $@; tee -o $(LOOKUP_BUILD)/policer_v$*.stat stat"

# The netlists feed the timing runs, so make must not delete them as
# intermediate files of the block RAM check.
.SECONDARY: $(foreach unit,lookup_v0 lookup_v1 policer_v0 policer_v1,$(LOOKUP_BUILD)/$(unit).json)

# A missing count is a failure, never a zero.
$(LOOKUP_BUILD)/%.ebr: $(LOOKUP_BUILD)/%.json
	@count=$$(awk '/DP16KD/ {n = $$1} END {print n}' $(LOOKUP_BUILD)/$*.stat); \
	if [ -z "$$count" ]; then echo "$*: no DP16KD line in $(LOOKUP_BUILD)/$*.stat"; exit 1; fi; \
	echo "$*: $$count EBR, budget $(EBR_$*)"; \
	if [ "$$count" -gt "$(EBR_$*)" ]; then exit 1; fi; \
	echo $$count > $@

.PHONY: synth-lookup
synth: synth-lookup
synth-lookup: $(foreach unit,lookup_v0 lookup_v1 policer_v0 policer_v1,$(LOOKUP_BUILD)/$(unit).ebr)

# ----------------------------------------------------------------------------
# Out-of-context timing at four thirds of core_clk, seeds side by side
# ----------------------------------------------------------------------------
OOC_MHZ      := 133.33
OOC_LIMIT    := 30m
LOOKUP_SEEDS ?= 1 2

$(LOOKUP_BUILD)/ooc/%.fmax:
	mkdir -p $(LOOKUP_BUILD)/ooc
	unit=$$(echo $* | sed 's/_s[0-9]*$$//'); seed=$$(echo $* | sed 's/.*_s//'); \
	timeout $(OOC_LIMIT) nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	  --freq $(OOC_MHZ) --seed $$seed --threads 1 --json $(LOOKUP_BUILD)/$$unit.json \
	  --report $(LOOKUP_BUILD)/ooc/$*.json -l $(LOOKUP_BUILD)/ooc/$*.log > /dev/null; \
	status=$$?; \
	if grep -q 'Routing complete' $(LOOKUP_BUILD)/ooc/$*.log; then \
	  grep -o 'Max frequency for clock .*' $(LOOKUP_BUILD)/ooc/$*.log | tail -n 1 > $@; \
	else \
	  echo "not routed, nextpnr exit status $$status" > $@; \
	fi; \
	cat $@; \
	[ -s $@ ] && [ $$status -eq 0 ]

.PHONY: ooc-lookup
ooc: ooc-lookup
ooc-lookup: synth-lookup
	$(MAKE) -j4 $(foreach unit,lookup_v0 lookup_v1 policer_v0 policer_v1,$(foreach seed,$(LOOKUP_SEEDS),$(LOOKUP_BUILD)/ooc/$(unit)_s$(seed).fmax))
