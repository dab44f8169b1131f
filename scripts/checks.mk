# ----------------------------------------------------------------------------
# checks.mk : the project's own sign-off checks
# ----------------------------------------------------------------------------

PYTHON        ?= python3
OPENROAD_PY   ?= openroad -python -exit -no_splash

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

SYNTH_NETLIST ?= build/lsa/synth/lsa_synth.v
FLOORPLAN_ODB ?= build/lsa/floorplan/lsa_floorplan.odb
PLACED_ODB    ?= build/lsa/place/lsa_placed.odb
FINAL_ODB     ?= build/lsa/final/lsa.odb
FINAL_GDS     ?= build/lsa/final/lsa.gds
FINAL_NETLIST ?= build/lsa/final/lsa_final.v

# Extracted parasitics of the final layout; the checks extract their own when these are empty.
FINAL_SPEF      ?=
FINAL_SPEF_SLOW ?=
FINAL_SPEF_FAST ?=

CHECKS_BUILD  ?= build/checks

.PHONY: checks check-scan-shift check-xcheck check-xcheck-rtl check-power check-power-estimate \
        check-enables check-enables-rtl check-gating check-utilisation check-clock-offset check-topmetal2

checks: check-scan-shift check-xcheck check-power check-enables check-gating check-utilisation \
        check-clock-offset check-topmetal2

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

check-scan-shift:
	$(PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --build $(CHECKS_BUILD)/scan

check-xcheck:
	$(PYTHON) scripts/xcheck.py --netlist $(FINAL_NETLIST) --build $(CHECKS_BUILD)/xcheck

check-xcheck-rtl:
	$(PYTHON) scripts/xcheck.py --rtl --build $(CHECKS_BUILD)/xcheck-rtl

# ----------------------------------------------------------------------------
# Power and memory enables
# ----------------------------------------------------------------------------

# Both read the same three testbench runs of the database's netlist, so whichever runs second reuses them.
check-power:
	$(PYTHON) scripts/power.py --odb $(FINAL_ODB) $(if $(FINAL_SPEF),--spef $(FINAL_SPEF)) --build $(CHECKS_BUILD)/final

check-power-estimate:
	$(PYTHON) scripts/power.py --odb $(PLACED_ODB) --placement --build $(CHECKS_BUILD)/placed

check-enables:
	$(PYTHON) scripts/enables.py --odb $(FINAL_ODB) --build $(CHECKS_BUILD)/final

check-enables-rtl:
	$(PYTHON) scripts/enables.py --rtl --build $(CHECKS_BUILD)/rtl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

check-gating:
	$(OPENROAD_PY) scripts/gating.py --odb $(FINAL_ODB)

check-utilisation:
	$(OPENROAD_PY) scripts/utilisation.py --odb $(FLOORPLAN_ODB) --netlist $(SYNTH_NETLIST)

check-clock-offset:
	$(PYTHON) scripts/clock_offset.py --odb $(FINAL_ODB) --build $(CHECKS_BUILD)/clocks \
	  $(if $(FINAL_SPEF_SLOW),--spef-slow $(FINAL_SPEF_SLOW)) $(if $(FINAL_SPEF_FAST),--spef-fast $(FINAL_SPEF_FAST))

check-topmetal2:
	$(PYTHON) scripts/topmetal2.py --gds $(FINAL_GDS)
