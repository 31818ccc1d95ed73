# ============================================================================
# qm.mk — lint, synthesis and timing of the queue manager and SRAM units
# ============================================================================

QM_BUILD := $(BUILD)/qm

QM_RTL := rtl/qm/qm_ecc_ram.sv \
          rtl/qm/qm_fifo.sv \
          rtl/qm/qm_shared_ram.sv \
          rtl/qm/qm_link.sv \
          rtl/qm/qm_profile_ram.sv \
          rtl/qm/qm_state.sv \
          rtl/qm/qm_packer.sv \
          rtl/qm/qm_unpack.sv \
          rtl/qm/qm_request.sv \
          rtl/qm/qm_engine.sv \
          rtl/qm/qm.sv

SRAM_RTL := rtl/sram/sram_oreg.sv \
            rtl/sram/sram_dq_pad.sv \
            rtl/sram/sram_clkout.sv \
            rtl/sram/sram_stage.sv \
            rtl/sram/sram_pad_slice.sv \
            rtl/sram/sram_core.sv \
            rtl/sram/sram_ctrl.sv

QM_COMMON   := rtl/common/router_pkg.sv rtl/common/secded_enc.sv rtl/common/secded_correct.sv rtl/common/secded_dec.sv
SRAM_COMMON := rtl/common/router_pkg.sv rtl/common/sync_bit.sv rtl/common/sync_reset.sv rtl/common/reset_copy.sv \
               rtl/common/async_fifo.sv

# the SECDED position functions unroll past the default limit on wide words
QM_SLANG := read_slang --unroll-limit=1000000

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
.PHONY: lint lint-qm
lint: lint-qm
lint-qm:
	verilator --lint-only -Wall -GVARIANT=0 rtl/qm/qm_lint.vlt $(QM_COMMON) $(QM_RTL) --top-module qm
	verilator --lint-only -Wall -GVARIANT=1 rtl/qm/qm_lint.vlt $(QM_COMMON) $(QM_RTL) --top-module qm
	verilator --lint-only -Wall rtl/qm/qm_lint.vlt $(SRAM_COMMON) $(SRAM_RTL) --top-module sram_ctrl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: synth-qm
synth-qm: $(QM_BUILD)/qm_v0.json $(QM_BUILD)/qm_v1.json $(QM_BUILD)/sram_ctrl.json

$(QM_BUILD)/qm_v%.json: $(QM_COMMON) $(QM_RTL)
	mkdir -p $(QM_BUILD)
	yosys -q -l $(QM_BUILD)/synth_qm_v$*.log -p "$(QM_SLANG) -D SYNTHESIS -G VARIANT=$* $(QM_COMMON) $(QM_RTL) --top qm; \
	  synth_ecp5 -nowidelut -top qm -json $@; tee -o $(QM_BUILD)/qm_v$*_stat.txt stat"

$(QM_BUILD)/sram_ctrl.json: $(SRAM_COMMON) $(SRAM_RTL)
	mkdir -p $(QM_BUILD)
	yosys -q -l $(QM_BUILD)/synth_sram.log -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v; \
	  $(QM_SLANG) -D SYNTHESIS $(SRAM_COMMON) $(SRAM_RTL) --top sram_ctrl; \
	  synth_ecp5 -nowidelut -top sram_ctrl -json $@; tee -o $(QM_BUILD)/sram_ctrl_stat.txt stat"

# ----------------------------------------------------------------------------
# Out-of-context timing at four thirds of each clock
# ----------------------------------------------------------------------------
# Each seed runs as its own single-thread nextpnr process, so the seeds of
# one unit can run side by side under make -j.
QM_SEEDS ?= 1 2
QM_PNR   := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static --threads 1

.PHONY: ooc-qm
ooc-qm: $(foreach s,$(QM_SEEDS),$(QM_BUILD)/qm_v0_s$(s).log $(QM_BUILD)/qm_v1_s$(s).log \
          $(QM_BUILD)/sram_ctrl_s$(s).log)

$(QM_BUILD)/clocks_qm.py:
	mkdir -p $(QM_BUILD)
	echo 'ctx.addClock("core_clk", 133.3)' > $@

$(QM_BUILD)/clocks_sram.py:
	mkdir -p $(QM_BUILD)
	echo 'ctx.addClock("core_clk", 133.3)' > $@
	echo 'ctx.addClock("sram_clk", 177.8)' >> $@

$(QM_BUILD)/qm_v0_s%.log: $(QM_BUILD)/qm_v0.json $(QM_BUILD)/clocks_qm.py
	timeout 1800 $(QM_PNR) --seed $* --json $< --pre-pack $(QM_BUILD)/clocks_qm.py \
	  --report $(QM_BUILD)/qm_v0_s$*_timing.json --sdf $(QM_BUILD)/qm_v0_s$*.sdf --log $@

$(QM_BUILD)/qm_v1_s%.log: $(QM_BUILD)/qm_v1.json $(QM_BUILD)/clocks_qm.py
	timeout 1800 $(QM_PNR) --seed $* --json $< --pre-pack $(QM_BUILD)/clocks_qm.py \
	  --report $(QM_BUILD)/qm_v1_s$*_timing.json --sdf $(QM_BUILD)/qm_v1_s$*.sdf --log $@

# The I/O cells cannot be placed out of context, so the timing netlist of the
# SRAM controller uses plain registers and turns the data tristates into logic.
$(QM_BUILD)/sram_ctrl_ooc.json: $(SRAM_COMMON) $(SRAM_RTL)
	mkdir -p $(QM_BUILD)
	yosys -q -l $(QM_BUILD)/synth_sram_ooc.log -p "$(QM_SLANG) -U SYNTHESIS -D NO_SIM_CHECKS $(SRAM_COMMON) $(SRAM_RTL) --top sram_ctrl; \
	  hierarchy -top sram_ctrl; proc; flatten; tribuf -formal; \
	  synth_ecp5 -nowidelut -top sram_ctrl -json $@"

$(QM_BUILD)/sram_ctrl_s%.log: $(QM_BUILD)/sram_ctrl_ooc.json $(QM_BUILD)/clocks_sram.py
	timeout 1800 $(QM_PNR) --seed $* --json $< --pre-pack $(QM_BUILD)/clocks_sram.py \
	  --report $(QM_BUILD)/sram_ctrl_s$*_timing.json --log $@
