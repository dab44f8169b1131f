# ----------------------------------------------------------------------------
# backend.mk : scan, clock tree, routing and final layout targets
# ----------------------------------------------------------------------------

# The targets of flow/flow.mk come first, unless the including makefile has read them.
ifndef FLOW_CONFIG
include flow/flow.mk
endif

BACKEND_CPUS    ?= 7-14
BACKEND_VARIANT ?= backend
BACKEND_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/lsa/$(BACKEND_VARIANT)
BACKEND_REPORTS := $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/lsa/$(BACKEND_VARIANT)
BACKEND_LOGS    := $(FLOW_BUILD)/orfs/logs/ihp-sg13g2/lsa/$(BACKEND_VARIANT)
SRAM_MACRO      := RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: stitch cts route final backend-picture redo-stitch redo-cts redo-route redo-final

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Scan stitching
STITCH_SETTINGS       := CELL_PAD_IN_SITES_DETAIL_PLACEMENT

# Clock tree. CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so both are repeated as flags: the
# kit's fanout limit of 8 binds the tree too.
CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                         -sink_clustering_max_diameter 60 -distance_between_buffers 100 -apply_ndr none
PRE_CTS_TCL            = $(CURDIR)/flow/cts_pre.tcl
POST_CTS_TCL           = $(CURDIR)/flow/cts_post.tcl
SKIP_CTS_REPAIR_TIMING = 1
LSA_SDC                = constraints/lsa_func.sdc
SETUP_SLACK_MARGIN     = 0.05
HOLD_SLACK_MARGIN      = 0.06
TNS_END_PERCENT        = 100
SKIP_REPORT_METRICS    = 1

# Global and detailed routing
PRE_GLOBAL_ROUTE_TCL   = $(CURDIR)/flow/route_pre.tcl
POST_GLOBAL_ROUTE_TCL  = $(CURDIR)/flow/route_post.tcl
SKIP_INCREMENTAL_REPAIR = 1
PRE_DETAIL_ROUTE_TCL   = $(CURDIR)/flow/route_fill.tcl
SKIP_ANTENNA_REPAIR_POST_DRT = 1
DETAILED_ROUTE_END_ITERATION = 30

# Fill cells only: the kit's decap cells break M1.b.
FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2

# GDS with the macros' layout
ADDITIONAL_GDS         = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(SRAM_MACRO).gds

BACKEND_SETTINGS := CTS_ARGS PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING LSA_SDC SETUP_SLACK_MARGIN \
                    HOLD_SLACK_MARGIN TNS_END_PERCENT SKIP_REPORT_METRICS PRE_GLOBAL_ROUTE_TCL \
                    POST_GLOBAL_ROUTE_TCL SKIP_INCREMENTAL_REPAIR PRE_DETAIL_ROUTE_TCL \
                    SKIP_ANTENNA_REPAIR_POST_DRT DETAILED_ROUTE_END_ITERATION FILL_CELLS ADDITIONAL_GDS

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# Settings go on ORFS's command line, where they win over flow/config.mk. Each run is pinned to its own cores.
BACKEND_ORFS = taskset -c $(BACKEND_CPUS) $(ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) \
                 $(foreach name,$(BACKEND_SETTINGS),$(name)='$($(name))')
BACKEND_DUMP = $(BACKEND_ORFS) $(addprefix print-,$(FLOW_SETTINGS) $(BACKEND_SETTINGS))

# The stamps of flow/stamp.py, with the back-end stages after placement. Stitching sees the placement's
# settings and routing those of global and detailed routing.
BACKEND_STAMP = $(PYTHON) -c 'import sys; sys.path.insert(0, "flow"); import stamp; \
  stamp.STAGES += ["stitch", "cts", "route", "final"]; seen = stamp.hidden_settings; \
  stamp.hidden_settings = lambda stage: seen("place") if stage == "stitch" else \
    (seen("grt") & seen("route") if stage == "route" else seen(stage)); \
  sys.exit(stamp.main())'

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The placed database is read as it stands: the stamp of placement is an input.
stitch:
	@$(BACKEND_DUMP) | $(BACKEND_STAMP) stitch $(FLOW_STAMPS)/place flow/stitch.tcl \
	    --output $(FLOW_BUILD)/stitch/lsa_stitched.odb || { \
	  mkdir -p $(BACKEND_RESULTS) $(FLOW_BUILD)/stitch && \
	  cp $(FLOW_BUILD)/place/lsa_placed.odb $(BACKEND_RESULTS)/3_place_unstitched.odb && \
	  cp $(FLOW_BUILD)/place/lsa_placed.sdc $(BACKEND_RESULTS)/3_place_unstitched.sdc && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/stitch.tcl RUN_LOG_NAME_STEM=3_7_stitch run \
	    > $(FLOW_BUILD)/stitch/stitch.log 2>&1 && \
	  cp $(BACKEND_RESULTS)/3_place.odb $(FLOW_BUILD)/stitch/lsa_stitched.odb && \
	  cp $(BACKEND_REPORTS)/lsa_chains.rpt $(BACKEND_REPORTS)/lsa_chains.tsv $(FLOW_BUILD)/stitch/ && \
	  $(BACKEND_STAMP) --commit stitch; }
	@grep "^lsa figure" $(FLOW_BUILD)/stitch/stitch.log
	@cat $(FLOW_BUILD)/stitch/lsa_chains.rpt

cts: stitch
	@$(BACKEND_DUMP) | $(BACKEND_STAMP) cts $(FLOW_STAMPS)/stitch constraints/*.sdc \
	    --output $(FLOW_BUILD)/cts/lsa_cts.odb || { \
	  mkdir -p $(FLOW_BUILD)/cts && \
	  $(BACKEND_ORFS) do-cts > $(FLOW_BUILD)/cts/cts.log 2>&1 && \
	  cp $(BACKEND_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts/lsa_cts.odb && \
	  cp $(BACKEND_RESULTS)/4_cts.sdc $(FLOW_BUILD)/cts/lsa_cts.sdc && \
	  $(BACKEND_STAMP) --commit cts; }
	@grep "^lsa figure" $(FLOW_BUILD)/cts/cts.log
	$(call clock_offset,$(FLOW_BUILD)/cts/lsa_cts.odb,,$(FLOW_BUILD)/cts)

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

# Macro clock offset and register skew, one corner a session: $(call clock_offset,ODB,SPEF,FOLDER)
define clock_offset
	for corner in slow fast; do \
	  LSA_ODB=$(1) LSA_CORNER=$$corner LSA_SPEF=$(2) LSA_OUT=$(3)/clock_offset_$$corner.rpt \
	    taskset -c $(BACKEND_CPUS) openroad -no_init -exit scripts/clock_offset.tcl \
	    > $(3)/clock_offset_$$corner.log 2>&1; \
	  tail -1 $(3)/clock_offset_$$corner.log; \
	  grep "^lsa figure" $(3)/clock_offset_$$corner.rpt; \
	done
endef

# ----------------------------------------------------------------------------
# Restart
# ----------------------------------------------------------------------------

redo-stitch redo-cts redo-route redo-final: redo-%:
	rm -f $(FLOW_STAMPS)/$*
	$(MAKE) --no-print-directory $*
