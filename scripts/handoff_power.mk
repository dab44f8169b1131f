# ----------------------------------------------------------------------------
# handoff_power.mk : power and IR reports of the three runs
# ----------------------------------------------------------------------------

PYTHON          ?= python3
HANDOFF_ODB     ?= build/lsa/final/lsa.odb
HANDOFF_SPEF    ?= $(dir $(HANDOFF_ODB))lsa_final.spef
HANDOFF_DIR     ?= build/lsa/handoff
HANDOFF_WORK    ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_SCALE   ?= 1.25

.PHONY: power-ir

power-ir:
	$(PYTHON) scripts/power_runs.py --odb $(HANDOFF_ODB) --spef $(HANDOFF_SPEF) --out $(HANDOFF_DIR) \
	  --work $(HANDOFF_WORK) --threads $(HANDOFF_THREADS)
	$(PYTHON) scripts/ir_runs.py --odb $(HANDOFF_ODB) --out $(HANDOFF_DIR) --scale $(HANDOFF_SCALE) \
	  --threads $(HANDOFF_THREADS)
