# ----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement targets
# ----------------------------------------------------------------------------

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 8
PYTHON        ?= python3

FLOW_CONFIG   := flow/config.mk
FLOW_BUILD    := build/lsa
FLOW_RESULTS  := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/lsa/base
FLOW_REPORTS  := $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/lsa/base
FLOW_STAMPS   := $(FLOW_BUILD)/stamps

ORFS           = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                   DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) NUM_CORES=$(NUM_CORES)
FLOW_SETTINGS := $(shell sed -nE 's/^export +([A-Z0-9_]+) *[:?+]?=.*/\1/p' $(FLOW_CONFIG))
SETTINGS_DUMP  = $(ORFS) $(addprefix print-,$(FLOW_SETTINGS))
STAMP          = $(PYTHON) flow/stamp.py

# Yosys's abc can hang with a long TMPDIR
export FLOW_HOME
export TMPDIR := /tmp

.PHONY: synth floorplan place place-report check-floorplan redo-synth redo-floorplan redo-place

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------

# The kit's views give A_DOUT a capacitance limit of 6.4e-14 pF, the farad figure of the 64 fF that their
# delay tables reach. The flow reads copies with 0.064 pF.
MACRO_VIEWS := $(addprefix $(FLOW_BUILD)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_, \
                 slow_1p08V_125C.lib fast_1p32V_m55C.lib typ_1p20V_25C.lib)

$(FLOW_BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@.part
	grep -q 'max_capacitance  : 0.064' $@.part
	mv $@.part $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage runs again only when the content of its inputs changed: the settings that it sees, the files that
# they name, its own extra files and the stamp of the stage before.

synth: $(MACRO_VIEWS)
	@$(SETTINGS_DUMP) | $(STAMP) synth --ignore SDC_FILE --output $(FLOW_BUILD)/synth/lsa_synth.v || { \
	  $(ORFS) do-yosys-canonicalize do-yosys && \
	  mkdir -p $(FLOW_BUILD)/synth && \
	  cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth/lsa_synth.v && \
	  $(STAMP) --commit synth; }

# Synthesis does not read the SDC. It is an input of the floorplan, which refreshes the copy that ORFS made.
floorplan: synth
	@$(SETTINGS_DUMP) | $(STAMP) floorplan $(FLOW_STAMPS)/synth constraints/*.sdc flow/geometry.tcl flow/regions.tcl \
	    --output $(FLOW_BUILD)/floorplan/lsa_floorplan.odb || { \
	  cp constraints/lsa_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth do-floorplan && \
	  mkdir -p $(FLOW_BUILD)/floorplan && \
	  cp $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_BUILD)/floorplan/lsa_floorplan.odb && \
	  $(STAMP) --commit floorplan; }

# Setup repair follows detailed placement, and its result replaces 3_place.odb, which the clock tree reads.
place: floorplan
	@$(SETTINGS_DUMP) | $(STAMP) place $(FLOW_STAMPS)/floorplan \
	    --output $(FLOW_BUILD)/place/lsa_placed.odb || { \
	  $(ORFS) do-place do-3_6_place_repair_timing && \
	  cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb && \
	  mkdir -p $(FLOW_BUILD)/place && \
	  cp $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/place/lsa_placed.odb && \
	  cp $(FLOW_RESULTS)/3_place.sdc $(FLOW_BUILD)/place/lsa_placed.sdc && \
	  $(STAMP) --commit place; }
	$(ORFS) LSA_REPORT=summary RUN_SCRIPT=$(CURDIR)/flow/report.tcl run > $(FLOW_BUILD)/place/summary.rpt 2>&1
	@grep "^lsa figure" $(FLOW_BUILD)/place/summary.rpt

# Paths, congestion after a trial global route, and a picture of the placed layout. The global route of the
# whole block takes about 40 minutes.
place-report: place
	$(ORFS) LSA_REPORT=full RUN_SCRIPT=$(CURDIR)/flow/report.tcl run > $(FLOW_BUILD)/place/full.rpt 2>&1
	klayout -zz -r flow/picture.py -rd boxes=$(FLOW_REPORTS)/lsa_placed_boxes.tsv \
	  -rd out=$(FLOW_BUILD)/place/lsa_placed.png
	@grep -A12 "Final congestion report" $(FLOW_BUILD)/place/full.rpt

# ----------------------------------------------------------------------------
# Restart
# ----------------------------------------------------------------------------

# Drop a stage's stamp, so that it and every later stage run again.
redo-synth redo-floorplan redo-place: redo-%:
	rm -f $(FLOW_STAMPS)/$*
	$(MAKE) --no-print-directory place

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --odb $(FLOW_BUILD)/place/lsa_placed.odb \
	  --netlist $(FLOW_BUILD)/synth/lsa_synth.v
