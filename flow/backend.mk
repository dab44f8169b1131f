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
SRAM_MACRO      := RM_IHPSG13_1P_512x64_c2_bm_bist

.PHONY: stitch cts grt route eco eco_route eco_post post-round eco_antenna eco_skew final redo-stitch redo-cts redo-grt \
        redo-route redo-eco redo-eco_route redo-eco_post redo-eco_antenna redo-eco_skew redo-final

# ----------------------------------------------------------------------------
# Settings by stage
# ----------------------------------------------------------------------------

# Clock tree. CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so both are repeated as flags: the
# kit's fanout limit of 8 binds the tree too.
CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                         -sink_clustering_max_diameter 60 -distance_between_buffers 100 -apply_ndr none
PRE_CTS_TCL            = $(CURDIR)/flow/cts_pre.tcl
SKIP_CTS_REPAIR_TIMING = 1
LSA_SDC                = constraints/lsa_func.sdc
SETUP_SLACK_MARGIN     = 0.05
HOLD_SLACK_MARGIN      = 0.06
TNS_END_PERCENT        = 100
SKIP_REPORT_METRICS    = 1

# Detailed routing, then fillers. The router runs to its own end: the third pass bounded it to five
# iterations and cut off a route that was still converging (65,056 to 2,327 violations). Antennas are repaired
# after global routing (route_antennas.tcl) and again in the ECO stage (eco.tcl), whose repair allows a
# congested global route; the stock repair after detailed routing does not, and its next route then stops.
SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Fill cells only: the kit's decap cells break M1.b.
FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2

# GDS with the macros' layout
ADDITIONAL_GDS         = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(SRAM_MACRO).gds

BACKEND_SETTINGS := CTS_ARGS PRE_CTS_TCL SKIP_CTS_REPAIR_TIMING LSA_SDC SETUP_SLACK_MARGIN \
                    HOLD_SLACK_MARGIN TNS_END_PERCENT SKIP_REPORT_METRICS SKIP_ANTENNA_REPAIR_POST_DRT \
                    FILL_CELLS ADDITIONAL_GDS

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# Settings go on ORFS's command line, where they win over flow/config.mk. Each run is pinned to its own cores.
BACKEND_ORFS = taskset -c $(BACKEND_CPUS) $(ORFS) FLOW_VARIANT=$(BACKEND_VARIANT) \
                 $(foreach name,$(BACKEND_SETTINGS),$(name)='$($(name))')
BACKEND_DUMP = $(BACKEND_ORFS) $(addprefix print-,$(FLOW_SETTINGS) $(BACKEND_SETTINGS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# The stamp of placement is an input, so a new placement restitches.
stitch: place
	@$(BACKEND_DUMP) | $(STAMP) stitch $(FLOW_STAMPS)/place flow/stitch.tcl \
	    --output $(FLOW_BUILD)/stitch/lsa_stitched.odb || { \
	  mkdir -p $(BACKEND_RESULTS) $(FLOW_BUILD)/stitch && \
	  cp $(FLOW_BUILD)/place/lsa_placed.odb $(BACKEND_RESULTS)/3_place_unstitched.odb && \
	  cp $(FLOW_BUILD)/place/lsa_placed.sdc $(BACKEND_RESULTS)/3_place_unstitched.sdc && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/stitch.tcl RUN_LOG_NAME_STEM=3_7_stitch run \
	    > $(FLOW_BUILD)/stitch/stitch.log 2>&1 && \
	  cp $(BACKEND_RESULTS)/3_place.odb $(FLOW_BUILD)/stitch/lsa_stitched.odb && \
	  cp $(BACKEND_REPORTS)/lsa_chains.rpt $(BACKEND_REPORTS)/lsa_chains.tsv $(FLOW_BUILD)/stitch/ && \
	  $(STAMP) --commit stitch; }
	@grep "^lsa figure" $(FLOW_BUILD)/stitch/stitch.log
	@cat $(FLOW_BUILD)/stitch/lsa_chains.rpt

cts: stitch
	@$(BACKEND_DUMP) | $(STAMP) cts $(FLOW_STAMPS)/stitch constraints/*.sdc flow/cts_pre.tcl flow/cts_branch.tcl flow/clock_slew.tcl \
	    flow/cts_repair.tcl flow/fences.tcl \
	    --output $(FLOW_BUILD)/cts/lsa_cts.odb || { \
	  mkdir -p $(FLOW_BUILD)/cts && \
	  $(BACKEND_ORFS) do-4_1_cts > $(FLOW_BUILD)/cts/cts.log 2>&1 && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/cts_branch.tcl RUN_LOG_NAME_STEM=4_2_cts_branch run \
	    > $(FLOW_BUILD)/cts/branch.log 2>&1 && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/cts_repair.tcl RUN_LOG_NAME_STEM=4_3_cts_repair run \
	    > $(FLOW_BUILD)/cts/repair.log 2>&1 && \
	  cp $(BACKEND_RESULTS)/4_cts.odb $(FLOW_BUILD)/cts/lsa_cts.odb && \
	  cp $(BACKEND_RESULTS)/4_cts.sdc $(FLOW_BUILD)/cts/lsa_cts.sdc && \
	  mkdir -p $(FLOW_BUILD)/cts/clocks && \
	  { $(call clock_offset,$(FLOW_BUILD)/cts/lsa_cts.odb,--placement,$(FLOW_BUILD)/cts/clocks) || true; } && \
	  $(STAMP) --commit cts; }
	@grep -h "^lsa figure" $(FLOW_BUILD)/cts/cts.log $(FLOW_BUILD)/cts/branch.log $(FLOW_BUILD)/cts/repair.log
	@grep -h "^clock_offset" $(FLOW_BUILD)/cts/clocks/clock_offset.rpt

grt: cts
	@$(BACKEND_DUMP) | $(STAMP) grt $(FLOW_STAMPS)/cts flow/route_global.tcl flow/route_layers.tcl \
	    flow/route_antennas.tcl flow/fences.tcl --output $(FLOW_BUILD)/route/lsa_global.odb || { \
	  mkdir -p $(FLOW_BUILD)/route && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_global.tcl RUN_LOG_NAME_STEM=5_1_grt run \
	    > $(FLOW_BUILD)/route/grt.log 2>&1 && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_antennas.tcl RUN_LOG_NAME_STEM=5_1_grt_antennas run \
	    > $(FLOW_BUILD)/route/antennas.log 2>&1 && \
	  cp $(BACKEND_RESULTS)/5_1_grt.odb $(FLOW_BUILD)/route/lsa_global.odb && \
	  $(STAMP) --commit grt; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(FLOW_BUILD)/route/lsa_congestion.png
	@grep -h "^lsa figure" $(FLOW_BUILD)/route/grt.log $(FLOW_BUILD)/route/antennas.log
	@cat $(FLOW_BUILD)/route/congestion.rpt

# Congestion map of the global route, with the load of each corridor
$(FLOW_BUILD)/route/lsa_congestion.png: $(FLOW_BUILD)/route/lsa_global.odb flow/route_congestion.py
	taskset -c $(BACKEND_CPUS) openroad -python -no_init -exit flow/route_congestion.py $< $@ \
	  $(FLOW_BUILD)/route/congestion.rpt > $(FLOW_BUILD)/route/congestion.log 2>&1

# Detailed routing starts only from a global route without overflow, and an overflow figure that the map could
# not read stops it too; ROUTE_WITH_OVERFLOW=1 overrides that for a trial.
route: grt
	@$(BACKEND_DUMP) | $(STAMP) route $(FLOW_STAMPS)/grt --output $(FLOW_BUILD)/route/lsa_routed.odb || { \
	  { grep -q "^lsa figure grt_overflow 0$$" $(FLOW_BUILD)/route/congestion.rpt || [ "$(ROUTE_WITH_OVERFLOW)" = 1 ] || \
	    { echo "route: global route overflows, detailed routing not started"; false; }; } && \
	  $(BACKEND_ORFS) do-5_2_route > $(FLOW_BUILD)/route/drt.log 2>&1 && \
	  $(BACKEND_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc > $(FLOW_BUILD)/route/fill.log 2>&1 && \
	  cp $(BACKEND_RESULTS)/5_route.odb $(FLOW_BUILD)/route/lsa_routed.odb && \
	  $(STAMP) --commit route; }
	@grep -h "Total wire length =\|Total number of violations" $(FLOW_BUILD)/route/drt.log | tail -2

# Repair on the routed layout with the parasitics that sign-off extracts from it, one file a corner: the mission
# modes in one session, shift with its own constraints and a fresh global route in a second. The routed
# database of the stage before is the input, so that a rerun never repairs a repaired layout.
ECO_SPEF = LSA_ECO_SPEF_SLOW=$(CURDIR)/$(FLOW_BUILD)/eco/parasitics/parasitics/slow_1p08V_125C.spef \
           LSA_ECO_SPEF_FAST=$(CURDIR)/$(FLOW_BUILD)/eco/parasitics/parasitics/fast_1p32V_m40C.spef
eco: route
	@$(BACKEND_DUMP) | $(STAMP) eco $(FLOW_STAMPS)/route flow/eco.tcl flow/eco_shift.tcl flow/eco_common.tcl \
	    flow/fences.tcl flow/route_layers.tcl constraints/*.sdc \
	    --output $(FLOW_BUILD)/eco/lsa_eco_grt.odb || { \
	  mkdir -p $(FLOW_BUILD)/eco && \
	  taskset -c $(BACKEND_CPUS) $(SIGNOFF) run signoff/lsa.toml --only parasitics -j $(NUM_CORES) \
	    -D odb=$(FLOW_BUILD)/route/lsa_routed.odb --out $(FLOW_BUILD)/eco/parasitics \
	    > $(FLOW_BUILD)/eco/parasitics.log 2>&1 && \
	  cp $(FLOW_BUILD)/route/lsa_routed.odb $(BACKEND_RESULTS)/5_3_eco_input.odb && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_SPEF) \
	    run > $(FLOW_BUILD)/eco/eco.log 2>&1 && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=5_5_eco_shift $(ECO_SPEF) \
	    run > $(FLOW_BUILD)/eco/eco_shift.log 2>&1 && \
	  cp $(BACKEND_RESULTS)/5_5_eco_grt.odb $(FLOW_BUILD)/eco/lsa_eco_grt.odb && \
	  $(STAMP) --commit eco; }
	@grep -h "^lsa figure" $(FLOW_BUILD)/eco/eco.log $(FLOW_BUILD)/eco/eco_shift.log

# Repair again on the fresh global route, which moved clock arrivals enough to break hold by 0.64 ns at the
# fast corner, then antennas and the detailed route, each in a session of its own as in the stages before.
eco_route: eco
	@$(BACKEND_DUMP) | $(STAMP) eco_route $(FLOW_STAMPS)/eco flow/eco_route.tcl flow/eco_detail.tcl \
	    flow/fences.tcl flow/route_layers.tcl --output $(FLOW_BUILD)/eco/lsa_eco.odb || { \
	  cp $(FLOW_BUILD)/eco/lsa_eco_grt.odb $(BACKEND_RESULTS)/5_5_eco_grt.odb && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route \
	    run > $(FLOW_BUILD)/eco/eco_route.log 2>&1 && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_detail.tcl RUN_LOG_NAME_STEM=5_7_eco_detail \
	    run > $(FLOW_BUILD)/eco/eco_detail.log 2>&1 && \
	  cp $(BACKEND_RESULTS)/5_route.odb $(FLOW_BUILD)/eco/lsa_eco.odb && \
	  $(STAMP) --commit eco_route; }
	@grep -h "^lsa figure" $(FLOW_BUILD)/eco/eco_route.log $(FLOW_BUILD)/eco/eco_detail.log

# Rounds on the routed ECO layout, each repaired on its own extraction: port branches, clock pin slew,
# electrical, setup, hold and antenna diodes, with only the changed nets and the nets that the last detailed
# route marked routed again. Each round starts from the one before. A round that finds nothing to repair
# (eco_post.tcl) leaves the layout as it was and ends the rounds. Each round has a stamp of its own, on its
# scripts and the stamp of the round before, so that a chain stopped between rounds goes on from the last round
# that ended.
POST_ROUNDS = 1 2 3 4 5 6 7 8
POST_BUILD  = $(FLOW_BUILD)/eco_post
POST_INPUTS = flow/eco_post.tcl flow/eco_post_route.tcl flow/eco_common.tcl flow/fences.tcl flow/route_layers.tcl \
              flow/spef_without.py
eco_post: eco_route
	@$(BACKEND_DUMP) | $(STAMP) eco_post $(FLOW_STAMPS)/eco_route $(POST_INPUTS) \
	    --output $(POST_BUILD)/lsa_eco_post.odb || { \
	  mkdir -p $(POST_BUILD) && \
	  cp $(FLOW_BUILD)/eco/lsa_eco.odb $(POST_BUILD)/round_0.odb && \
	  cp $(BACKEND_REPORTS)/5_eco_drc.rpt $(POST_BUILD)/round_0_markers.rpt && \
	  last=0 && \
	  for round in $(POST_ROUNDS); do \
	    $(MAKE) --no-print-directory post-round ROUND=$$round PREVIOUS=$$((round - 1)) || exit 1; \
	    last=$$round; \
	    if [ -f $(POST_BUILD)/round_$$round.clean ]; then break; fi; \
	  done && \
	  for round in $(POST_ROUNDS); do \
	    if [ $$round -gt $$last ]; then \
	      rm -f $(POST_BUILD)/eco_post_$$round.log $(POST_BUILD)/eco_post_route_$$round.log; \
	    fi; \
	  done && \
	  cp $(POST_BUILD)/round_$$last.odb $(POST_BUILD)/lsa_eco_post.odb && \
	  $(STAMP) --commit eco_post; }
	@grep -h "^lsa figure post\|^lsa figure setup_wns_re\|^lsa figure hold_wns_re" $(POST_BUILD)/eco_post_*.log \
	    $(POST_BUILD)/eco_post_route_*.log

# One round: $(ROUND) from the layout of round $(PREVIOUS)
post-round:
	@$(BACKEND_DUMP) | $(STAMP) eco_post_$(ROUND) \
	    $(if $(filter 1,$(ROUND)),$(FLOW_STAMPS)/eco_route,$(FLOW_STAMPS)/eco_post_$(PREVIOUS)) $(POST_INPUTS) \
	    --output $(POST_BUILD)/round_$(ROUND).odb || { \
	  rm -f $(BACKEND_RESULTS)/5_8_eco_post_clean.txt $(POST_BUILD)/round_$(ROUND).clean \
	    $(POST_BUILD)/eco_post_route_$(ROUND).log && \
	  taskset -c $(BACKEND_CPUS) $(SIGNOFF) run signoff/lsa.toml --only parasitics -j $(NUM_CORES) \
	    -D odb=$(POST_BUILD)/round_$(PREVIOUS).odb --out $(POST_BUILD)/parasitics_$(ROUND) \
	    > $(POST_BUILD)/parasitics_$(ROUND).log 2>&1 && \
	  cp $(POST_BUILD)/round_$(PREVIOUS).odb $(BACKEND_RESULTS)/5_8_eco_post_input.odb && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_post.tcl RUN_LOG_NAME_STEM=5_8_eco_post_$(ROUND) \
	    LSA_ECO_SPEF_SLOW=$(CURDIR)/$(POST_BUILD)/parasitics_$(ROUND)/parasitics/slow_1p08V_125C.spef \
	    LSA_ECO_SPEF_FAST=$(CURDIR)/$(POST_BUILD)/parasitics_$(ROUND)/parasitics/fast_1p32V_m40C.spef \
	    LSA_POST_MARKERS=$(CURDIR)/$(POST_BUILD)/round_$(PREVIOUS)_markers.rpt \
	    run > $(POST_BUILD)/eco_post_$(ROUND).log 2>&1 && \
	  if [ -f $(BACKEND_RESULTS)/5_8_eco_post_clean.txt ]; then \
	    cp $(POST_BUILD)/round_$(PREVIOUS)_markers.rpt $(POST_BUILD)/round_$(ROUND)_markers.rpt && \
	    cp $(POST_BUILD)/round_$(PREVIOUS).odb $(POST_BUILD)/round_$(ROUND).odb && \
	    cp $(BACKEND_RESULTS)/5_8_eco_post_clean.txt $(POST_BUILD)/round_$(ROUND).clean; \
	  else \
	    $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_post_route.tcl RUN_LOG_NAME_STEM=5_9_eco_post_route_$(ROUND) \
	      run > $(POST_BUILD)/eco_post_route_$(ROUND).log 2>&1 && \
	    cp $(BACKEND_REPORTS)/5_eco_post_drc.rpt $(POST_BUILD)/round_$(ROUND)_markers.rpt && \
	    cp $(BACKEND_RESULTS)/5_route.odb $(POST_BUILD)/round_$(ROUND).odb; \
	  fi && \
	  $(STAMP) --commit eco_post_$(ROUND); }

# The gate pins that the rounds leave over the antenna ratio, each by the next size of its gate (eco_antenna.tcl),
# with only those cells moved and their nets routed again. A layout without such a pin passes through unchanged.
ANTENNA_BUILD = $(FLOW_BUILD)/eco_antenna
eco_antenna: eco_post
	@$(BACKEND_DUMP) | $(STAMP) eco_antenna $(FLOW_STAMPS)/eco_post flow/eco_antenna.tcl flow/route_layers.tcl \
	    --output $(ANTENNA_BUILD)/lsa_eco_antenna.odb || { \
	  mkdir -p $(ANTENNA_BUILD) && \
	  cp $(POST_BUILD)/lsa_eco_post.odb $(BACKEND_RESULTS)/5_10_eco_antenna_input.odb && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_antenna.tcl RUN_LOG_NAME_STEM=5_10_eco_antenna run \
	    > $(ANTENNA_BUILD)/eco_antenna.log 2>&1 && \
	  cp $(BACKEND_RESULTS)/5_route.odb $(ANTENNA_BUILD)/lsa_eco_antenna.odb && \
	  $(STAMP) --commit eco_antenna; }
	@grep -h "^lsa figure antenna\|^lsa antenna\|DRT-0199" $(ANTENNA_BUILD)/eco_antenna.log | tail -n 12

# Port registers that come more than 0.42 ns before the mean clock arrival on signoff's extraction, each given
# sg13g2_buf_8 links on its own clock pin (eco_skew.tcl). A layout without one passes through unchanged.
SKEW_BUILD = $(FLOW_BUILD)/eco_skew
eco_skew: eco_antenna
	@$(BACKEND_DUMP) | $(STAMP) eco_skew $(FLOW_STAMPS)/eco_antenna flow/eco_skew.tcl flow/route_layers.tcl \
	    --output $(SKEW_BUILD)/lsa_eco_skew.odb || { \
	  mkdir -p $(SKEW_BUILD) && \
	  taskset -c $(BACKEND_CPUS) $(SIGNOFF) run signoff/lsa.toml --only parasitics -j $(NUM_CORES) \
	    -D odb=$(ANTENNA_BUILD)/lsa_eco_antenna.odb --out $(SKEW_BUILD)/parasitics > $(SKEW_BUILD)/parasitics.log 2>&1 && \
	  cp $(ANTENNA_BUILD)/lsa_eco_antenna.odb $(BACKEND_RESULTS)/5_11_eco_skew_input.odb && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/eco_skew.tcl RUN_LOG_NAME_STEM=5_11_eco_skew \
	    LSA_SKEW_SPEF_SLOW=$(CURDIR)/$(SKEW_BUILD)/parasitics/parasitics/slow_1p08V_125C.spef \
	    run > $(SKEW_BUILD)/eco_skew.log 2>&1 && \
	  cp $(BACKEND_RESULTS)/5_route.odb $(SKEW_BUILD)/lsa_eco_skew.odb && \
	  $(STAMP) --commit eco_skew; }
	@grep -h "^lsa figure skew\|^lsa skew\|DRT-0199" $(SKEW_BUILD)/eco_skew.log | tail -n 12

final: eco_skew
	@$(BACKEND_DUMP) | $(STAMP) final $(FLOW_STAMPS)/eco_skew flow/final_figures.tcl flow/final_picture.py \
	    --output $(FLOW_BUILD)/final/lsa.gds || { \
	  mkdir -p $(FLOW_BUILD)/final && \
	  cp $(SKEW_BUILD)/lsa_eco_skew.odb $(BACKEND_RESULTS)/5_route.odb && \
	  $(BACKEND_ORFS) do-finish > $(FLOW_BUILD)/final/finish.log 2>&1 && \
	  $(BACKEND_ORFS) do-gds > $(FLOW_BUILD)/final/gds.log 2>&1 && \
	  $(BACKEND_ORFS) RUN_SCRIPT=$(CURDIR)/flow/final_figures.tcl RUN_LOG_NAME_STEM=6_figures run \
	    > $(FLOW_BUILD)/final/figures.log 2>&1 && \
	  cp $(BACKEND_RESULTS)/6_final.odb  $(FLOW_BUILD)/final/lsa.odb && \
	  cp $(BACKEND_RESULTS)/6_final.gds  $(FLOW_BUILD)/final/lsa.gds && \
	  cp $(BACKEND_RESULTS)/6_final.v    $(FLOW_BUILD)/final/lsa_final.v && \
	  cp $(BACKEND_RESULTS)/6_final.sdc  $(FLOW_BUILD)/final/lsa_final.sdc && \
	  cp $(BACKEND_RESULTS)/6_final.spef $(FLOW_BUILD)/final/lsa_final.spef && \
	  cp $(BACKEND_RESULTS)/6_final.def  $(FLOW_BUILD)/final/lsa_final.def && \
	  klayout -zz -r flow/final_picture.py -rd gds=$(FLOW_BUILD)/final/lsa.gds \
	    -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd out=$(FLOW_BUILD)/final/lsa_layout.png && \
	  mkdir -p $(FLOW_BUILD)/final/clocks && \
	  { $(call clock_offset,$(FLOW_BUILD)/final/lsa.odb,,$(FLOW_BUILD)/final/clocks) || true; } && \
	  $(STAMP) --commit final; }
	@grep -h "^lsa figure" $(FLOW_BUILD)/final/figures.log
	@grep -h "^clock_offset" $(FLOW_BUILD)/final/clocks/clock_offset.rpt

# ----------------------------------------------------------------------------
# Measurements
# ----------------------------------------------------------------------------

# Macro clock offset and register skew at both corners: $(call clock_offset,ODB,OPTIONS,FOLDER)
define clock_offset
	taskset -c $(BACKEND_CPUS) $(PYTHON) scripts/clock_offset.py --odb $(1) $(2) --build $(3) | tee $(3)/clock_offset.rpt
endef

# ----------------------------------------------------------------------------
# Restart
# ----------------------------------------------------------------------------

redo-stitch redo-cts redo-grt redo-route redo-eco redo-eco_route redo-eco_post redo-eco_antenna redo-eco_skew redo-final: redo-%:
	rm -f $(FLOW_STAMPS)/$*
	$(MAKE) --no-print-directory $*
