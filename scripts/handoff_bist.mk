# ----------------------------------------------------------------------------
# handoff_bist.mk : memory BIST simulation on the final netlist
# ----------------------------------------------------------------------------

PYTHON       ?= python3

BIST_NETLIST ?= build/lsa/final/lsa_final.v
BIST_BUILD   ?= build/checks/bist

# Bank 5 (row R3, spine C), address 300, bit 41 stuck at 0
BIST_FAULT   ?= 5:300:41:0

.PHONY: bist-netlist

# A clean run in which all 16 macros must pass, then a run with one stuck cell in which only its macro may fail
bist-netlist:
	$(PYTHON) scripts/bist_netlist.py --netlist $(BIST_NETLIST) --build $(BIST_BUILD) \
	  $(foreach fault,$(BIST_FAULT),--fault $(fault))
