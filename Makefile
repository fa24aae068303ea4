# Olivenite-MDA build
#
# Every stage of every level runs through make: make mda_channel-place, for
# example, runs synthesis, floorplan and placement of the partition.
# A stage reruns only when the content of its inputs changes. Its stamp file
# holds the hashes of those inputs and the commands, and is rewritten only
# when these differ, so a touched file or a rerun earlier stage that gave the
# same result starts nothing.

include tools/tools.mk

BUILD := build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all synth floorplan place cts route eco finish views FORCE
.DELETE_ON_ERROR:

all: place

# Stamp of a stage from its settings ($1) and input files ($2)
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# Run a layout script ($1) with its log ($2)
define layout
	@mkdir -p $(@D)
	@echo "$(1) > $(2)"
	@$(LAYOUT_RUN) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# mda_channel partition

CH := mda_channel
CH_BUILD := $(BUILD)/$(CH)
CH_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CH_PACKAGES := rtl/common/mda_pkg.sv $(sort $(wildcard rtl/channel/*_pkg.sv))
CH_RTL := $(CH_PACKAGES) \
  $(filter-out $(CH_PACKAGES),$(sort $(wildcard rtl/common/*.sv rtl/channel/*.sv)))
CH_SDC := constraints/$(CH)/func.sdc
CH_SETUP := flow/lib/common.tcl flow/$(CH)/setup.tcl $(CH_SDC)
CH_CORNERS := slow typical fast

.PHONY: $(CH)-synth $(CH)-floorplan $(CH)-place $(CH)-cts $(CH)-route $(CH)-eco $(CH)-finish \
  $(CH)-views $(CH)-picture $(CH)-early
synth: $(CH)-synth
floorplan: $(CH)-floorplan
place: $(CH)-place
cts: $(CH)-cts
route: $(CH)-route
eco: $(CH)-eco
finish: $(CH)-finish
views: $(CH)-views

$(CH)-synth: $(CH_BUILD)/synth/$(CH).v
$(CH)-floorplan: $(CH_BUILD)/floorplan/$(CH).odb
$(CH)-place: $(CH_BUILD)/place/$(CH).odb
$(CH)-cts: $(CH_BUILD)/cts/$(CH).odb
$(CH)-route: $(CH_BUILD)/route/$(CH).odb
$(CH)-eco: $(CH_BUILD)/eco/$(CH).odb
$(CH)-finish: $(CH_BUILD)/final/$(CH).gds $(foreach corner,$(CH_CORNERS),$(CH_BUILD)/final/$(CH)_$(corner).spef)
$(CH)-views: $(CH_BUILD)/views/$(CH).lef $(foreach corner,$(CH_CORNERS),$(CH_BUILD)/views/$(CH)_$(corner).lib)

# Synthesis
$(CH_BUILD)/synth/stamp: FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SYNTHESIS_RUN) $(THREADS) $(CH_MACROS) $(CH_RTL),$(CH_RTL) $(SYNTHESIS_SCRIPT) $(CH_SDC))

$(CH_BUILD)/synth/$(CH).v: $(CH_BUILD)/synth/stamp
	@echo "synthesis of $(CH) > $(@D)/synth.log"
	@SYNTH_TOP=$(CH) SYNTH_OUT=$@ SYNTH_REPORTS=$(@D) SYNTH_SDC=$(CH_SDC) \
	  SYNTH_MACROS="$(CH_MACROS)" SYNTH_RTL="$(CH_RTL)" \
	  $(SYNTHESIS_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# Floorplan, scan flops and power grid
$(CH_BUILD)/floorplan/stamp: $(CH_BUILD)/synth/$(CH).v FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(CH_SETUP) flow/lib/scan.tcl flow/$(CH)/floorplan.tcl flow/$(CH)/pdn.tcl)

$(CH_BUILD)/floorplan/$(CH).odb: $(CH_BUILD)/floorplan/stamp
	$(call layout,flow/$(CH)/floorplan.tcl,$(@D)/floorplan.log)

# Placement
$(CH_BUILD)/place/stamp: $(CH_BUILD)/floorplan/$(CH).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(CH_SETUP) flow/lib/scan.tcl flow/$(CH)/place.tcl)

$(CH_BUILD)/place/$(CH).odb: $(CH_BUILD)/place/stamp
	$(call layout,flow/$(CH)/place.tcl,$(@D)/place.log)

$(CH_BUILD)/place/$(CH).def: $(CH_BUILD)/place/$(CH).odb ;

# Clock tree, SRAM clock advance, timing and hold repair
$(CH_BUILD)/cts/stamp: $(CH_BUILD)/place/$(CH).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(CH_SETUP) flow/$(CH)/cts.tcl)

$(CH_BUILD)/cts/$(CH).odb: $(CH_BUILD)/cts/stamp
	$(call layout,flow/$(CH)/cts.tcl,$(@D)/cts.log)

# Global route, repair, antennas, detailed route, fillers
$(CH_BUILD)/route/stamp: $(CH_BUILD)/cts/$(CH).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(CH_SETUP) flow/$(CH)/route.tcl)

$(CH_BUILD)/route/$(CH).odb: $(CH_BUILD)/route/stamp
	$(call layout,flow/$(CH)/route.tcl,$(@D)/route.log)

# ECO round on the routed database, with its parasitics at each corner
$(CH_BUILD)/route/$(CH).def: $(CH_BUILD)/route/$(CH).odb ;

$(CH_BUILD)/route/$(CH)_slow.spef: $(CH_BUILD)/route/$(CH).def flow/$(CH)/spef.tcl flow/lib/common.tcl
	@echo "parasitics of the routed $(CH) > $(@D)/spef.log"
	@DEF=$< $(EXTRACT_RUN) flow/$(CH)/spef.tcl > $(@D)/spef.log 2>&1 || { tail -30 $(@D)/spef.log; exit 1; }

$(CH_BUILD)/eco/stamp: $(CH_BUILD)/route/$(CH).odb $(CH_BUILD)/route/$(CH)_slow.spef FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$(filter-out FORCE,$^) $(CH_SETUP) flow/$(CH)/eco.tcl)

$(CH_BUILD)/eco/$(CH).odb: $(CH_BUILD)/eco/stamp
	$(call layout,flow/$(CH)/eco.tcl,$(@D)/eco.log)

# Final database, DEF and netlists, then GDS and parasitics from the DEF
$(CH_BUILD)/final/stamp: $(CH_BUILD)/eco/$(CH).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(CH_SETUP) flow/$(CH)/finish.tcl)

$(CH_BUILD)/final/$(CH).def: $(CH_BUILD)/final/stamp
	$(call layout,flow/$(CH)/finish.tcl,$(@D)/finish.log)

$(CH_BUILD)/final/$(CH).v: $(CH_BUILD)/final/$(CH).def ;

CH_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach macro,$(CH_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)
CH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(CH_BUILD)/final/$(CH).gds: $(CH_BUILD)/final/$(CH).def flow/lib/gds_merge.py
	@echo "GDS of $(CH) > $(@D)/gds.log"
	@$(GDS_MERGE_RUN) -rd def_file=$< -rd out=$@ \
	  -rd tech_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  -rd layer_map=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lefs="$(CH_LEF)" -rd gds="$(CH_GDS)" > $(@D)/gds.log 2>&1 || { tail -30 $(@D)/gds.log; exit 1; }

$(CH_BUILD)/final/$(CH)_slow.spef: $(CH_BUILD)/final/$(CH).def flow/$(CH)/spef.tcl flow/lib/common.tcl
	@echo "parasitics of $(CH) > $(@D)/spef.log"
	@DEF=$< $(EXTRACT_RUN) flow/$(CH)/spef.tcl > $(@D)/spef.log 2>&1 || { tail -30 $(@D)/spef.log; exit 1; }

$(CH_BUILD)/final/$(CH)_typical.spef $(CH_BUILD)/final/$(CH)_fast.spef: $(CH_BUILD)/final/$(CH)_slow.spef ;

# Views for the top, from the final database and its parasitics
$(CH_BUILD)/views/stamp: $(CH_BUILD)/final/$(CH).def $(CH_BUILD)/final/$(CH)_slow.spef FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$(filter-out FORCE,$^) $(CH_SETUP) flow/$(CH)/views.tcl)

# The corners run side by side, one thread each.
$(CH_BUILD)/views/$(CH)_%.lib: private THREADS = 1
$(CH_BUILD)/views/$(CH)_%.lib: $(CH_BUILD)/views/stamp
	@mkdir -p $(@D)
	@echo "$* view of $(CH) > $(@D)/$*.log"
	@CORNER=$* THREADS=$(THREADS) $(LAYOUT_RUN) flow/$(CH)/views.tcl > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }

$(CH_BUILD)/views/$(CH).lef: $(CH_BUILD)/views/$(CH)_slow.lib ;

# Pictures of the placed and the routed partition
$(CH)-picture: doc/images/$(CH)_placed.png doc/images/$(CH).png

doc/images/$(CH).png: $(CH_BUILD)/final/$(CH).def flow/lib/picture.tcl
	@mkdir -p $(@D)
	@DEF=$< IMAGE=$@ MACROS="$(CH_MACROS)" $(PICTURE_RUN) flow/lib/picture.tcl > $(CH_BUILD)/final/picture.log 2>&1 \
	  || { tail -30 $(CH_BUILD)/final/picture.log; exit 1; }

doc/images/$(CH)_placed.png: $(CH_BUILD)/place/$(CH).def flow/lib/picture.tcl
	@mkdir -p $(@D)
	@DEF=$< IMAGE=$@ MACROS="$(CH_MACROS)" $(PICTURE_RUN) flow/lib/picture.tcl > $(CH_BUILD)/place/picture.log 2>&1 \
	  || { tail -30 $(CH_BUILD)/place/picture.log; exit 1; }

# Early sign-off of constraints on the placed partition
$(CH)-early: $(CH_BUILD)/place/$(CH).def
	signoff run signoff/$(CH).toml --early $<

FORCE:

# Top level
-include flow/mda_top/top.mk

# Equivalence of both levels' netlists with the RTL
include tools/equiv.mk

# X check of the core, scan shift of both levels' netlists
include tools/sim.mk

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh

# Both levels from their sources to GDS, the sign-off command and the own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Checks of our own on the final layouts
include scripts/checks.mk

# Release 1.1: the functional ECO on the routed top, and its own checks
include flow/mda_top_eco/eco.mk

# MDA3, the three-lane derivative, whose own source tree leaves this file
# out
-include mda3/mda3.mk

# Hand-off packages
# Copy each view of a hand-off ($3, one file:source:target a view) into its
# folder ($1) and write the manifest of release $2. A missing or empty view
# fails the target.
define handoff_package
	@rm -rf $(1) && mkdir -p $(1)
	@status=0; for view in $(3); do \
	  name=$${view%%:*}; rest=$${view#*:}; source=$${rest%%:*}; \
	  mkdir -p $(1)/$$(dirname $$name); \
	  if [ -s $$source ]; then cp $$source $(1)/$$name; else echo "view $$name is missing or empty: $$source"; status=1; fi; \
	done; exit $$status
	@{ echo "# Olivenite-MDA release $(2) hand-off, commit $$(git rev-parse --short=7 HEAD 2>/dev/null || echo unknown)$$(git diff --quiet HEAD 2>/dev/null || echo ' with local changes')"; \
	  echo "# $(TOOL_VERSIONS)"; \
	  echo "# sha256, bytes, file, source, made by"; \
	  for view in $(3); do \
	    name=$${view%%:*}; rest=$${view#*:}; source=$${rest%%:*}; target=$${rest#*:}; \
	    echo "$$(sha256sum $(1)/$$name | cut -d' ' -f1) $$(stat -c %s $(1)/$$name) $$name $$source $$target"; \
	  done; } > $(1)/MANIFEST
	@cat $(1)/MANIFEST
endef

# Hand-off of release 1.1
# The partition is built first and the top in a make of its own, so that the
# top is laid out against the partition's own views rather than the
# provisional abstract. Release 1.1's top is the ECO on that top's final
# database. handoff-1.1-package then copies the views of that build and
# writes the manifest. Release 2.1's hand-off, make handoff, is MDA3's.
HANDOFF_1_1 := $(BUILD)/handoff-1.1
TOP_CORNERS := slow typical fast

.PHONY: handoff-1.1 handoff-1.1-package
handoff-1.1:
	$(MAKE) $(CH)-finish $(CH)-views
	$(MAKE) TOP_CHANNEL_VIEWS=partition mda_top-finish
	$(MAKE) mda_top_eco-finish
	$(MAKE) handoff-1.1-package

# View, source and the target that makes it, one line a file
HANDOFF_1_1_VIEWS := \
  $(CH)/$(CH).lef:$(CH_BUILD)/views/$(CH).lef:$(CH)-views \
  $(foreach corner,$(CH_CORNERS),$(CH)/$(CH)_$(corner).lib:$(CH_BUILD)/views/$(CH)_$(corner).lib:$(CH)-views) \
  $(CH)/$(CH).gds:$(CH_BUILD)/final/$(CH).gds:$(CH)-finish \
  $(CH)/$(CH).v:$(CH_BUILD)/final/$(CH).v:$(CH)-finish \
  $(foreach corner,$(CH_CORNERS),$(CH)/$(CH)_$(corner).spef:$(CH_BUILD)/final/$(CH)_$(corner).spef:$(CH)-finish) \
  $(CH)/func.sdc:constraints/$(CH)/func.sdc:checkout \
  $(CH)/shift.sdc:constraints/$(CH)/shift.sdc:checkout \
  mda_top/mda_top.gds:$(ECO_BUILD)/final/mda_top.gds:mda_top_eco-finish \
  mda_top/mda_top.v:$(ECO_BUILD)/final/mda_top.v:mda_top_eco-finish \
  $(foreach corner,$(TOP_CORNERS),mda_top/mda_top_$(corner).spef:$(ECO_BUILD)/final/mda_top_$(corner).spef:mda_top_eco-finish) \
  mda_top/func.sdc:constraints/mda_top/func.sdc:checkout \
  mda_top/shift.sdc:constraints/mda_top/shift.sdc:checkout \
  budgets.rst:doc/budgets.rst:checkout \
  mda_top/htree.tcl:flow/mda_top/htree.tcl:checkout

handoff-1.1-package:
	$(call handoff_package,$(HANDOFF_1_1),1.1,$(HANDOFF_1_1_VIEWS))
