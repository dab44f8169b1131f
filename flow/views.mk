# ----------------------------------------------------------------------------
# views.mk : hand-off views of lsa for the chip top
# ----------------------------------------------------------------------------

ifndef FLOW_CONFIG
include flow/flow.mk
endif
SRAM_MACRO        ?= RM_IHPSG13_1P_512x64_c2_bm_bist

# The views follow the final database. VIEWS_FINAL may point at another final folder for a trial, and then
# the flow's own final stage is not run.
VIEWS_FINAL       ?= $(FLOW_BUILD)/final
VIEWS_LIB         ?= $(patsubst %/final,%/lib,$(VIEWS_FINAL))
VIEWS_OUT         ?= $(FLOW_BUILD)/views
VIEWS_AFTER       ?= $(if $(filter $(FLOW_BUILD)/final,$(VIEWS_FINAL)),final)
VIEWS_CPUS        ?= 5-6
VIEWS_JOBS        ?= 2

# Model against flat timing. The tolerance is the specification's hold uncertainty. The spoiled copy of one
# model moves a setup by four times the tolerance.
VIEWS_TOLERANCE   ?= 0.050
VIEWS_SPOIL_PIN   ?= pix_valid
VIEWS_SPOIL_SHIFT ?= 0.200

VIEWS_WORK        := $(VIEWS_OUT)/work
VIEWS_MODES       := func shift mbist
VIEWS_CORNERS     := slow typ fast
VIEWS_PLATFORM    := $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_KIT_RCX     := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
VIEWS_TECH_LEF    := $(VIEWS_PLATFORM)/lef/sg13g2_tech.lef
VIEWS_CELL_LEFS   := $(VIEWS_TECH_LEF) $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef \
                     $(VIEWS_PLATFORM)/lef/$(SRAM_MACRO).lef
VIEWS_OPENROAD     = taskset -c $(VIEWS_CPUS) openroad -no_init -no_splash -threads 1 -exit
VIEWS_STA          = taskset -c $(VIEWS_CPUS) sta -no_init -no_splash -exit
VIEWS_ODB         := $(VIEWS_FINAL)/lsa.odb

.PHONY: views views-build

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The calibrated extraction rules are nominal. The slow and fast corners scale them by the spread of the kit's
# maximum and minimum rules (scripts/views_rules.py).
VIEWS_CELLS_slow  := $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
VIEWS_CELLS_typ   := $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
VIEWS_CELLS_fast  := $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
VIEWS_MACRO_slow  := $(VIEWS_LIB)/$(SRAM_MACRO)_slow_1p08V_125C.lib
VIEWS_MACRO_typ   := $(VIEWS_LIB)/$(SRAM_MACRO)_typ_1p20V_25C.lib
VIEWS_MACRO_fast  := $(VIEWS_LIB)/$(SRAM_MACRO)_fast_1p32V_m55C.lib

VIEWS_CALIBRATED  := $(VIEWS_PLATFORM)/IHP_rcx_patterns.rules
VIEWS_RULES_slow  := $(VIEWS_WORK)/rules_slow.rules
VIEWS_RULES_typ   := $(VIEWS_CALIBRATED)
VIEWS_RULES_fast  := $(VIEWS_WORK)/rules_fast.rules
VIEWS_SPREAD_slow := max
VIEWS_SPREAD_fast := min

# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------

VIEWS_SCRIPTS := flow/views.mk $(wildcard flow/views_*.tcl scripts/views_*.py) constraints/top/lsa_top.sdc \
                 $(wildcard constraints/lsa_*.sdc)
VIEWS_INPUTS   = $(VIEWS_ODB) $(VIEWS_FINAL)/lsa.gds $(VIEWS_CELL_LEFS) $(VIEWS_CALIBRATED) \
                 $(VIEWS_KIT_RCX)/ihp-sg13g2.nom.magic.rules $(VIEWS_KIT_RCX)/ihp-sg13g2.max.magic.rules \
                 $(VIEWS_KIT_RCX)/ihp-sg13g2.min.magic.rules \
                 $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CELLS_$(corner)) $(VIEWS_MACRO_$(corner))) $(VIEWS_SCRIPTS)
VIEWS_SETTINGS = VIEWS_TOLERANCE=$(VIEWS_TOLERANCE) VIEWS_SPOIL_PIN=$(VIEWS_SPOIL_PIN) \
                 VIEWS_SPOIL_SHIFT=$(VIEWS_SPOIL_SHIFT)
VIEWS_REPORT  := $(VIEWS_OUT)/lsa_views.rpt

# The views are built again, all of them, only when the content of an input changes. The pending stamp then
# is newer than every view, and a build that fails leaves the stamp uncommitted, so the next one starts again.
# The commit has a line of its own, which make -n does not run.
VIEWS_CHANGE  := $(VIEWS_WORK)/stamp.pending

views: $(VIEWS_AFTER)
	@$(PYTHON) scripts/views_stamp.py --stamp $(VIEWS_WORK)/stamp --output $(VIEWS_REPORT) \
	    $(addprefix --setting ,$(VIEWS_SETTINGS)) $(VIEWS_INPUTS) || \
	  $(MAKE) --no-print-directory -j $(VIEWS_JOBS) -f flow/views.mk views-build \
	    VIEWS_FINAL=$(VIEWS_FINAL) VIEWS_OUT=$(VIEWS_OUT) VIEWS_LIB=$(VIEWS_LIB)
	@$(PYTHON) scripts/views_stamp.py --stamp $(VIEWS_WORK)/stamp --commit
	@sed -n '/^Port timing/,/^$$/p' $(VIEWS_REPORT)

VIEWS_HANDOFF := $(addprefix $(VIEWS_OUT)/,lsa.gds lsa.lef lsa.v lsa_supply.v lsa_pins.txt) \
                 $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/lsa_$(corner).spef) \
                 $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/lsa_top_$(mode).sdc \
                   $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/lsa_$(mode)_$(corner).lib))
VIEWS_CHECKS  := $(addprefix $(VIEWS_WORK)/readback_,abstract.check netlist.check supply.check) \
                 $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS), \
                   $(VIEWS_WORK)/readback_liberty_$(mode)_$(corner).check)) \
                 $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/readback_spef_$(corner).check) \
                 $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/readback_sdc_$(mode).check)
VIEWS_COMPARE := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(mode)_$(corner).json))

views-build: $(VIEWS_REPORT)

$(VIEWS_REPORT): $(VIEWS_HANDOFF) $(VIEWS_CHECKS) $(VIEWS_COMPARE) $(VIEWS_WORK)/spoiled.json
	$(PYTHON) scripts/views_report.py --database $(VIEWS_ODB) --views $(VIEWS_OUT) --summaries $(VIEWS_COMPARE) \
	  --spoiled $(VIEWS_WORK)/spoiled.json --spoiled-log $(VIEWS_WORK)/spoiled.log --checks $(VIEWS_CHECKS) \
	  --output $@ > $(VIEWS_WORK)/report.log

# ----------------------------------------------------------------------------
# Layout views
# ----------------------------------------------------------------------------

$(VIEWS_OUT)/lsa.gds: $(VIEWS_FINAL)/lsa.gds $(VIEWS_CHANGE)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/lsa.lef $(VIEWS_OUT)/lsa.v $(VIEWS_OUT)/lsa_supply.v $(VIEWS_OUT)/lsa_pins.txt &: $(VIEWS_ODB) \
    flow/views_layout.tcl $(VIEWS_CHANGE)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) \
	  $(VIEWS_OPENROAD) flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1
	grep "^lsa views" $(VIEWS_WORK)/layout.log

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

$(VIEWS_WORK)/rules_%.rules: $(VIEWS_CALIBRATED) scripts/views_rules.py $(VIEWS_CHANGE)
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_rules.py --calibrated $< --nominal $(VIEWS_KIT_RCX)/ihp-sg13g2.nom.magic.rules \
	  --corner $(VIEWS_KIT_RCX)/ihp-sg13g2.$(VIEWS_SPREAD_$*).magic.rules --output $@

define views_corner
$(VIEWS_OUT)/lsa_$(1).spef: $(VIEWS_ODB) $(VIEWS_RULES_$(1)) flow/views_extract.tcl $(VIEWS_CHANGE)
	@mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$(1) VIEWS_RULES=$(VIEWS_RULES_$(1)) VIEWS_SPEF=$$@ \
	  $(VIEWS_OPENROAD) flow/views_extract.tcl > $(VIEWS_WORK)/extract_$(1).log 2>&1

# Late and early copies of the corner, as the block's SDC derates cells and nets
$(VIEWS_WORK)/ocv/$(1)_%_cells.lib: $(VIEWS_CELLS_$(1)) $(VIEWS_WORK)/sdc/lsa_common.sdc scripts/views_derate.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/views_derate.py liberty --sdc $(VIEWS_WORK)/sdc/lsa_common.sdc --side $$* --input $$< --output $$@

$(VIEWS_WORK)/ocv/$(1)_%_macro.lib: $(VIEWS_MACRO_$(1)) $(VIEWS_WORK)/sdc/lsa_common.sdc scripts/views_derate.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/views_derate.py liberty --sdc $(VIEWS_WORK)/sdc/lsa_common.sdc --side $$* --input $$< --output $$@

$(VIEWS_WORK)/ocv/$(1)_%.spef: $(VIEWS_OUT)/lsa_$(1).spef $(VIEWS_WORK)/sdc/lsa_common.sdc scripts/views_derate.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/views_derate.py spef --sdc $(VIEWS_WORK)/sdc/lsa_common.sdc --side $$* --input $$< --output $$@

$(VIEWS_WORK)/readback_spef_$(1).check: $(VIEWS_OUT)/lsa_$(1).spef $(VIEWS_OUT)/lsa.v flow/views_readback_timing.tcl
	$$(call views_readback,VIEWS_READBACK=spef VIEWS_LIBERTY="$(VIEWS_CELLS_$(1)) $(VIEWS_MACRO_$(1))" \
	  VIEWS_NETLIST=$(VIEWS_OUT)/lsa.v VIEWS_SPEF=$(VIEWS_OUT)/lsa_$(1).spef \
	  $(VIEWS_STA) flow/views_readback_timing.tcl)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Run-time copies of the mode SDCs without driving cells and output loads
$(VIEWS_WORK)/sdc/lsa_common.sdc $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/sdc/lsa_$(mode).sdc) &: \
    constraints/lsa_common.sdc $(foreach mode,$(VIEWS_MODES),constraints/lsa_$(mode).sdc) scripts/views_sdc.py \
    $(VIEWS_CHANGE)
	$(foreach mode,$(VIEWS_MODES),$(PYTHON) scripts/views_sdc.py model --mode $(mode) --folder $(VIEWS_WORK)/sdc &&) true

$(VIEWS_WORK)/lsa_top.v: $(VIEWS_OUT)/lsa.v scripts/views_wrapper.py
	$(PYTHON) scripts/views_wrapper.py --netlist $< --output $@

# Each model comes from its own sessions with one corner loaded: the nominal one gives the delay arcs and the
# constraints as read, the OCV one the checks.
define views_model
$(VIEWS_WORK)/$(1)_$(2)_nominal.lib $(VIEWS_WORK)/$(1)_$(2)_effective.sdc &: $(VIEWS_ODB) \
    $(VIEWS_OUT)/lsa_$(2).spef $(VIEWS_WORK)/sdc/lsa_$(1).sdc flow/views_model.tcl
	VIEWS_LIBERTY="$(VIEWS_CELLS_$(2)) $(VIEWS_MACRO_$(2))" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_OUT)/lsa_$(2).spef VIEWS_SDC=$(VIEWS_WORK)/sdc/lsa_$(1).sdc \
	  VIEWS_EFFECTIVE_SDC=$(VIEWS_WORK)/$(1)_$(2)_effective.sdc VIEWS_LIBRARY=lsa_$(1)_$(2) \
	  VIEWS_MODEL=$(VIEWS_WORK)/$(1)_$(2)_nominal.lib \
	  $(VIEWS_OPENROAD) flow/views_model.tcl > $(VIEWS_WORK)/model_$(1)_$(2)_nominal.log 2>&1

$(VIEWS_WORK)/$(1)_$(2)_ocv.lib: $(VIEWS_ODB) $(VIEWS_WORK)/sdc/lsa_$(1).sdc flow/views_model.tcl \
    $(foreach side,late early,$(VIEWS_WORK)/ocv/$(2)_$(side)_cells.lib $(VIEWS_WORK)/ocv/$(2)_$(side)_macro.lib \
      $(VIEWS_WORK)/ocv/$(2)_$(side).spef)
	VIEWS_LIBERTY="$(VIEWS_WORK)/ocv/$(2)_late_cells.lib $(VIEWS_WORK)/ocv/$(2)_late_macro.lib" \
	  VIEWS_LIBERTY_MIN="$(VIEWS_WORK)/ocv/$(2)_early_cells.lib $(VIEWS_WORK)/ocv/$(2)_early_macro.lib" \
	  VIEWS_SPEF=$(VIEWS_WORK)/ocv/$(2)_late.spef VIEWS_SPEF_MIN=$(VIEWS_WORK)/ocv/$(2)_early.spef \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_WORK)/sdc/lsa_$(1).sdc VIEWS_LIBRARY=lsa_$(1)_$(2) VIEWS_MODEL=$$@ \
	  $(VIEWS_OPENROAD) flow/views_model.tcl > $(VIEWS_WORK)/model_$(1)_$(2)_ocv.log 2>&1

$(VIEWS_OUT)/lsa_$(1)_$(2).lib: $(VIEWS_WORK)/$(1)_$(2)_nominal.lib $(VIEWS_WORK)/$(1)_$(2)_ocv.lib \
    scripts/views_liberty.py
	$(PYTHON) scripts/views_liberty.py assemble --nominal $$< --ocv $(VIEWS_WORK)/$(1)_$(2)_ocv.lib --output $$@

# Port timing of the flat layout and of the model, with every port delay at 0
$(VIEWS_WORK)/$(1)_$(2)_flat.tsv: $(VIEWS_WORK)/$(1)_$(2)_effective.sdc flow/views_flat.tcl flow/views_ports.tcl
	$(PYTHON) scripts/views_sdc.py probe --effective $$< --output $(VIEWS_WORK)/$(1)_$(2)_flat.sdc
	VIEWS_LIBERTY="$(VIEWS_CELLS_$(2)) $(VIEWS_MACRO_$(2))" VIEWS_ODB=$(VIEWS_ODB) \
	  VIEWS_SPEF=$(VIEWS_OUT)/lsa_$(2).spef VIEWS_PROBE_SDC=$(VIEWS_WORK)/$(1)_$(2)_flat.sdc VIEWS_SLACKS=$$@ \
	  $(VIEWS_OPENROAD) flow/views_flat.tcl > $(VIEWS_WORK)/flat_$(1)_$(2).log 2>&1

$(VIEWS_WORK)/$(1)_$(2)_model.tsv: $(VIEWS_OUT)/lsa_$(1)_$(2).lib $(VIEWS_WORK)/$(1)_$(2)_effective.sdc \
    $(VIEWS_WORK)/lsa_top.v flow/views_probe.tcl flow/views_ports.tcl
	$(PYTHON) scripts/views_sdc.py probe --model --effective $(VIEWS_WORK)/$(1)_$(2)_effective.sdc \
	  --output $(VIEWS_WORK)/$(1)_$(2)_model.sdc
	VIEWS_MODEL=$$< VIEWS_WRAPPER=$(VIEWS_WORK)/lsa_top.v VIEWS_PROBE_SDC=$(VIEWS_WORK)/$(1)_$(2)_model.sdc \
	  VIEWS_SLACKS=$$@ $(VIEWS_STA) flow/views_probe.tcl > $(VIEWS_WORK)/probe_$(1)_$(2).log 2>&1

$(VIEWS_WORK)/$(1)_$(2).json: $(VIEWS_WORK)/$(1)_$(2)_flat.tsv $(VIEWS_WORK)/$(1)_$(2)_model.tsv \
    scripts/views_compare.py
	$(PYTHON) scripts/views_compare.py --flat $$< --model $(VIEWS_WORK)/$(1)_$(2)_model.tsv \
	  --effective $(VIEWS_WORK)/$(1)_$(2)_effective.sdc --name $(1)_$(2) --tolerance $(VIEWS_TOLERANCE) --summary $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(mode),$(corner)))))

# The comparison must fail on a copy of the functional slow model with one setup moved, and name that pin.
$(VIEWS_WORK)/spoiled.json: $(VIEWS_OUT)/lsa_func_slow.lib $(VIEWS_WORK)/func_slow_flat.tsv \
    $(VIEWS_WORK)/lsa_top.v scripts/views_liberty.py scripts/views_compare.py
	$(PYTHON) scripts/views_liberty.py spoil --model $< --output $(VIEWS_WORK)/spoiled.lib \
	  --pin $(VIEWS_SPOIL_PIN) --shift $(VIEWS_SPOIL_SHIFT)
	VIEWS_MODEL=$(VIEWS_WORK)/spoiled.lib VIEWS_WRAPPER=$(VIEWS_WORK)/lsa_top.v \
	  VIEWS_PROBE_SDC=$(VIEWS_WORK)/func_slow_model.sdc VIEWS_SLACKS=$(VIEWS_WORK)/spoiled_model.tsv \
	  $(VIEWS_STA) flow/views_probe.tcl > $(VIEWS_WORK)/probe_spoiled.log 2>&1
	! $(PYTHON) scripts/views_compare.py --flat $(VIEWS_WORK)/func_slow_flat.tsv \
	    --model $(VIEWS_WORK)/spoiled_model.tsv --effective $(VIEWS_WORK)/func_slow_effective.sdc \
	    --name func_slow_spoiled --tolerance $(VIEWS_TOLERANCE) --summary $@.part > $(VIEWS_WORK)/spoiled.log
	cat $(VIEWS_WORK)/spoiled.log
	grep -q "beyond .*: $(VIEWS_SPOIL_PIN) setup" $(VIEWS_WORK)/spoiled.log
	mv $@.part $@

# ----------------------------------------------------------------------------
# Chip SDC
# ----------------------------------------------------------------------------

$(VIEWS_OUT)/lsa_top_%.sdc: constraints/top/lsa_top.sdc $(VIEWS_CHANGE)
	{ sed -n '1p' $<; echo "# lsa_top_$*.sdc : lsa instances in the chip top, $* mode"; sed -n '3p' $<; \
	  echo; echo "set lsa_mode $*"; sed '1,3d' $<; } > $@

# ----------------------------------------------------------------------------
# Read-backs
# ----------------------------------------------------------------------------

# Each read-back fails on a warning or an error in its log. The netlist with supply pins is read with the
# LEFs alone, because OpenROAD finds no supply port on the kit's antenna diode once its Liberty is read, so the
# absence of a Liberty cell for every master is the one message allowed there.
define views_readback
	$(1) > $(basename $@).log 2>&1 || true
	$(PYTHON) scripts/views_log.py $(basename $@).log --expect "lsa views readback passed" $(2) > $@.part || \
	  { cat $@.part; false; }
	mv $@.part $@
endef

$(VIEWS_WORK)/readback_abstract.check: $(VIEWS_OUT)/lsa.lef $(VIEWS_OUT)/lsa_func_slow.lib $(VIEWS_WORK)/lsa_top.v \
    flow/views_readback_lef.tcl
	$(call views_readback,VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_OUT)/lsa.lef \
	  VIEWS_MODEL=$(VIEWS_OUT)/lsa_func_slow.lib VIEWS_WRAPPER=$(VIEWS_WORK)/lsa_top.v \
	  $(VIEWS_OPENROAD) flow/views_readback_lef.tcl)

$(VIEWS_WORK)/readback_netlist.check: $(VIEWS_OUT)/lsa.v $(VIEWS_OUT)/lsa_pins.txt flow/views_readback_netlist.tcl
	$(call views_readback,VIEWS_LEFS="$(VIEWS_CELL_LEFS)" VIEWS_LIBERTY="$(VIEWS_CELLS_slow) $(VIEWS_MACRO_slow)" \
	  VIEWS_NETLIST=$< VIEWS_PINS=$(VIEWS_OUT)/lsa_pins.txt VIEWS_SUPPLY=0 \
	  $(VIEWS_OPENROAD) flow/views_readback_netlist.tcl)

$(VIEWS_WORK)/readback_supply.check: $(VIEWS_OUT)/lsa_supply.v $(VIEWS_OUT)/lsa_pins.txt \
    flow/views_readback_netlist.tcl
	$(call views_readback,VIEWS_LEFS="$(VIEWS_CELL_LEFS)" VIEWS_LIBERTY= VIEWS_NETLIST=$< \
	  VIEWS_PINS=$(VIEWS_OUT)/lsa_pins.txt VIEWS_SUPPLY=1 \
	  $(VIEWS_OPENROAD) flow/views_readback_netlist.tcl,--allow ORD-2011)

# OpenSTA takes a second library with the same cell as another corner of the first, so each model is read in
# a session of its own.
$(VIEWS_WORK)/readback_liberty_%.check: $(VIEWS_OUT)/lsa_%.lib $(VIEWS_OUT)/lsa_pins.txt flow/views_readback_timing.tcl
	$(call views_readback,VIEWS_READBACK=liberty VIEWS_MODELS=$< VIEWS_PINS=$(VIEWS_OUT)/lsa_pins.txt \
	  $(VIEWS_STA) flow/views_readback_timing.tcl)

$(VIEWS_WORK)/readback_sdc_%.check: $(VIEWS_OUT)/lsa_top_%.sdc $(VIEWS_OUT)/lsa_%_slow.lib $(VIEWS_WORK)/lsa_top.v \
    flow/views_readback_timing.tcl
	$(call views_readback,VIEWS_READBACK=sdc VIEWS_SDC=$< VIEWS_MODEL=$(VIEWS_OUT)/lsa_$*_slow.lib \
	  VIEWS_WRAPPER=$(VIEWS_WORK)/lsa_top.v $(VIEWS_STA) flow/views_readback_timing.tcl)
