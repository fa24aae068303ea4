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

.PHONY: all synth floorplan place views FORCE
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

.PHONY: $(CH)-synth $(CH)-floorplan $(CH)-place $(CH)-views $(CH)-picture $(CH)-early
synth: $(CH)-synth
floorplan: $(CH)-floorplan
place: $(CH)-place
views: $(CH)-views

$(CH)-synth: $(CH_BUILD)/synth/$(CH).v
$(CH)-floorplan: $(CH_BUILD)/floorplan/$(CH).odb
$(CH)-place: $(CH_BUILD)/place/$(CH).odb
$(CH)-views: $(foreach corner,$(CH_CORNERS),$(CH_BUILD)/views/$(CH)_$(corner).lib)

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

# Views for the top, from the placed database
$(CH_BUILD)/views/stamp: $(CH_BUILD)/place/$(CH).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(CH_SETUP) flow/$(CH)/views.tcl)

# The corners run side by side, one thread each.
$(CH_BUILD)/views/$(CH)_%.lib: private THREADS = 1
$(CH_BUILD)/views/$(CH)_%.lib: $(CH_BUILD)/views/stamp
	@mkdir -p $(@D)
	@echo "$* view of $(CH) > $(@D)/$*.log"
	@CORNER=$* THREADS=$(THREADS) $(LAYOUT_RUN) flow/$(CH)/views.tcl > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }

$(CH_BUILD)/views/$(CH).lef: $(CH_BUILD)/views/$(CH)_slow.lib ;

# Picture of the placed partition
$(CH)-picture: doc/images/$(CH)_placed.png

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

# Landing checks, as CI runs them
.PHONY: ci
ci:
	scripts/ci.sh
