# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of lsa
# ----------------------------------------------------------------------------

SHELL     := /bin/bash
SIGNOFF   ?= signoff
CONFIG    := signoff/lsa.toml
BUILD     := build

.PHONY: all lint bench mutants coverage model ci signoff clean

all: place

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -Wno-fatal --top-module lsa \
	  +define+FUNCTIONAL \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  rtl/*.sv

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

model-self-test:
	python3 model/lsa_model.py --self-test

include model/murphi/model.mk

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

include flow/flow.mk
-include flow/backend.mk
include flow/views.mk
include scripts/checks.mk
include scripts/handoff_bist.mk
include scripts/handoff_power.mk

# ----------------------------------------------------------------------------
# CI and sign-off
# ----------------------------------------------------------------------------

ci:
	bash .ci/run

# The whole sign-off: every level from the RTL to GDS, then the command, the project's own checks, the
# memory BIST on the final netlist, the hand-off views and the power and IR reports of the three runs side
# by side. All run to the end, and the target
# fails if any does.
signoff: final
	mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/lsa > $(BUILD)/signoff/lsa.log 2>&1 & command=$$!; \
	$(MAKE) --no-print-directory -k checks > $(BUILD)/signoff/checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory bist-netlist > $(BUILD)/signoff/bist.log 2>&1 & bist=$$!; \
	$(MAKE) --no-print-directory views > $(BUILD)/signoff/views.log 2>&1 & views=$$!; \
	$(MAKE) --no-print-directory power-ir > $(BUILD)/signoff/power_ir.log 2>&1 & power=$$!; \
	status=0; \
	wait $$command || status=1; \
	wait $$checks || status=1; \
	wait $$bist || status=1; \
	wait $$views || status=1; \
	wait $$power || status=1; \
	tail -n 1 $(BUILD)/signoff/lsa.log; \
	grep -h "PASS\|FAIL" $(BUILD)/signoff/checks.log; \
	tail -n 1 $(BUILD)/signoff/bist.log; \
	tail -n 1 $(BUILD)/signoff/views.log; \
	tail -n 1 $(BUILD)/signoff/power_ir.log; \
	exit $$status

clean:
	rm -rf $(BUILD)/lsa $(BUILD)/signoff
