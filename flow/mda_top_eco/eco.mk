# Release 1.1: the register file's error responses, as a functional ECO on
# release 1.0's routed top. The Makefile includes this file after the top's.
#
# Release 1.0's levels build as before and stay the ECO's start: the
# partition and its views are untouched, and the ECO reads the top's final
# database. The RTL and bench changes are the patches in eco/slverr, applied
# to copies of the files that they name under build/mda_top_eco/src.

ECO := mda_top_eco
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/slverr/*.patch))
ECO_PATCHED := $(sort $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES)))
ECO_RTL := $(foreach file,$(TOP_RTL),$(if $(filter $(file),$(ECO_PATCHED)),$(ECO_SRC)/$(file),$(file)))
ECO_START := $(TOP_BUILD)/final/$(TOP).odb
ECO_START_DEF := $(TOP_BUILD)/final/$(TOP).def
ECO_SCRIPTS := flow/$(ECO)/setup.tcl flow/$(ECO)/eco.tcl flow/$(ECO)/cones.py

# The ECO always reads the partition's own views, as release 1.0 does
ECO_CHANNEL_LEF := $(CH_BUILD)/views/$(CH).lef
ECO_CHANNEL_LIB := $(CH_BUILD)/views/$(CH)_slow.lib
ECO_CHANNEL_VIEWS_ALL := $(foreach corner,slow typical fast,$(CH_BUILD)/views/$(CH)_$(corner).lib)
$(ECO_BUILD)/%: export CHANNEL_LEF = $(ECO_CHANNEL_LEF)
$(ECO_BUILD)/%: export CHANNEL_LIB = $(ECO_CHANNEL_LIB)

.PHONY: $(ECO)-sources $(ECO)-synth $(ECO)-eco $(ECO)-finish
$(ECO)-sources: $(ECO_SRC)/applied
$(ECO)-synth: $(ECO_BUILD)/synth/$(TOP).v
$(ECO)-eco: $(ECO_BUILD)/eco/$(TOP).odb
$(ECO)-finish: $(ECO_BUILD)/final/$(TOP).odb

# Patched copies: each patched file is copied from the checkout and patched
$(ECO_SRC)/stamp: FORCE
	$(call stamp,$(ECO_PATCHED),$(ECO_PATCHES) $(ECO_PATCHED))

$(ECO_SRC)/applied: $(ECO_SRC)/stamp
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@for file in $(ECO_PATCHED); do mkdir -p $(ECO_SRC)/$$(dirname $$file) && cp $$file $(ECO_SRC)/$$file; done
	@for patch in $(ECO_PATCHES); do \
	  echo "patch $$patch > $(ECO_SRC)"; \
	  patch --batch --quiet -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@find $(ECO_SRC) -name '*.orig' -delete
	@touch $@

# Synthesis of the patched RTL, by the flow's script and settings, with the
# partition's views as macros
ECO_KIT := $(abspath $(ECO_BUILD)/synth/kit)
ECO_KIT_SRAM := $(ECO_KIT)/ihp-sg13g2/libs.ref/sg13g2_sram

$(ECO_BUILD)/synth/stamp: $(ECO_SRC)/applied FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SYNTHESIS_RUN) $(THREADS) $(TOP_MACROS) $(CH) $(ECO_RTL),$(ECO_RTL) $(SYNTHESIS_SCRIPT) $(TOP_SDC) $(ECO_CHANNEL_LEF) $(ECO_CHANNEL_LIB))

$(ECO_BUILD)/synth/$(TOP).v: $(ECO_BUILD)/synth/stamp
	@rm -rf $(ECO_KIT) && mkdir -p $(ECO_KIT_SRAM)/lib $(ECO_KIT_SRAM)/lef
	@ln -s $(abspath $(ECO_CHANNEL_LIB)) $(ECO_KIT_SRAM)/lib/$(CH)_slow_1p08V_125C.lib
	@ln -s $(abspath $(ECO_CHANNEL_LEF)) $(ECO_KIT_SRAM)/lef/$(CH).lef
	@for macro in $(TOP_MACROS); do \
	  ln -s $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$${macro}_slow_1p08V_125C.lib $(ECO_KIT_SRAM)/lib/ && \
	  ln -s $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$$macro.lef $(ECO_KIT_SRAM)/lef/ ; done
	@echo "synthesis of the patched $(TOP) > $(@D)/synth.log"
	@PDK_ROOT=$(ECO_KIT) SYNTH_TOP=$(TOP) SYNTH_OUT=$@ SYNTH_REPORTS=$(@D) SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_MACROS="$(TOP_MACROS) $(CH)" SYNTH_RTL="$(ECO_RTL)" \
	  $(SYNTHESIS_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# ECO stage on release 1.0's final top: the changed registers' cones from the
# patched synthesis, dead gates removed, new cells placed with every 1.0 cell
# locked, incremental route and fill
$(ECO_BUILD)/eco/stamp: $(ECO_BUILD)/synth/$(TOP).v $(ECO_START) $(ECO_START_DEF) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$(filter-out FORCE,$^) $(TOP_SETUP) $(ECO_CHANNEL_VIEWS_ALL) flow/$(TOP)/parasitics.tcl flow/$(TOP)/wires.tcl $(ECO_SCRIPTS))

$(ECO_BUILD)/eco/$(TOP).odb: $(ECO_BUILD)/eco/stamp
	@mkdir -p $(@D)
	@echo "cones of the patched netlist > $(@D)/cones.tcl"
	@python3 flow/$(ECO)/cones.py --new $(ECO_BUILD)/synth/$(TOP).v --old $(TOP_BUILD)/final/$(TOP).v \
	  --def $(ECO_START_DEF) --tcl $(@D)/cones.tcl --report $(@D)/cones.rpt > $(@D)/cones.log 2>&1 || { tail -30 $(@D)/cones.log; exit 1; }
	$(call layout,flow/$(ECO)/eco.tcl,$(@D)/eco.log)

# Final database, DEF, netlists, parasitics at each corner and merged GDS
$(ECO_BUILD)/final/stamp: $(ECO_BUILD)/eco/$(TOP).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(TOP_SETUP) $(ECO_CHANNEL_VIEWS_ALL) $(TOP_CHANNEL_GDS) flow/$(TOP)/parasitics.tcl flow/$(TOP)/stream.py flow/$(ECO)/setup.tcl flow/$(ECO)/finish.tcl)

$(ECO_BUILD)/final/$(TOP).odb: export CHANNEL_GDS = $(TOP_CHANNEL_GDS)
$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/final/stamp
	$(call layout,flow/$(ECO)/finish.tcl,$(@D)/finish.log)

$(ECO_BUILD)/final/$(TOP).def $(ECO_BUILD)/final/$(TOP).v: $(ECO_BUILD)/final/$(TOP).odb ;
