# ----------------------------------------------------------------------------
# config.mk : OpenROAD flow settings of lsa
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME       = lsa
export DESIGN_NICKNAME   = lsa
export PLATFORM          = ihp-sg13g2
export WORK_HOME         = build/lsa/orfs

export LSA_RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_FILES     = $(LSA_RTL_FILES)
export SDC_FILE          = constraints/lsa_func.sdc

export LSA_MACRO         = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/$(LSA_MACRO).lef

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Timing and repair at the slow and fast corners, with the macros in both. The kit's fast macro view is
# characterised at -55 C, the nearest it has to the cells' -40 C. The macro views are run-time copies made
# by flow.mk, because the kit gives A_DOUT a capacitance limit of 6.4e-14 pF, which stops the resizer.
export CORNERS              = slow fast
export ADDITIONAL_SLOW_LIBS = build/lsa/lib/$(LSA_MACRO)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = build/lsa/lib/$(LSA_MACRO)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = build/lsa/lib/$(LSA_MACRO)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)
export LIB_FILES            = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export SYNTH_CANONICALIZE_TCL = flow/synth.tcl

# On this kit ABC's area script gives faster logic than its speed script, because it maps for delay.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8547

# ABC's buffers are removed at the floorplan and the resizer buffers again by placement.
export REMOVE_ABC_BUFFERS     = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze from the synthesised cell area without buffers and ties, 389,006 um2,
# which gives a core of 2592.48 x 2154.60 um at 49.96%. The floorplan sizes the outline from this figure, and
# from the netlist only when it is set empty.
export LSA_CELL_AREA_UM2 ?= 389006

export PRE_FLOORPLAN_TCL  = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan.tcl
export IO_CONSTRAINTS     = flow/pins.tcl
export MAKE_TRACKS        = flow/tracks.tcl
export FASTROUTE_TCL      = flow/fastroute.tcl

export MACRO_PLACEMENT_TCL = flow/macros.tcl
export MACRO_PLACE_HALO    = 5 10
export TAPCELL_TCL         = flow/tapcell.tcl

export PDN_TCL             = flow/pdn.tcl
export POST_PDN_TCL        = flow/supply_pins.tcl

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = TopMetal1

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY          = 0.55

# Timing-driven placement is off: its rebuffering stops with RSZ-2008 (wire step options empty) on drivers
# inside the fenced bank selects. Timing is repaired after detailed placement instead.
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = flow/test_nets.tcl
export PRE_RESIZE_TCL         = flow/broadcast.tcl
export PRE_DETAIL_PLACE_TCL   = flow/fences.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/fences.tcl
