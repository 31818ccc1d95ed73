# ============================================================================
# Makefile — top-level build and test targets
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
VARIANT      ?= access
SEED         ?= 1
export TMPDIR ?= /tmp

RTL_COMMON := rtl/common/router_pkg.sv \
              rtl/common/secded_enc.sv \
              rtl/common/secded_correct.sv \
              rtl/common/secded_dec.sv \
              rtl/common/sync_bit.sv \
              rtl/common/sync_reset.sv \
              rtl/common/sync_pulse.sv \
              rtl/common/reset_copy.sv \
              rtl/common/async_fifo.sv

.PHONY: all help
all: help
help:
	@echo "targets: lint test synth pack pnr model ooc release clean"

include $(sort $(wildcard mk/*.mk))

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
