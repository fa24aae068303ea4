# mda_top: synthesis with the partitions as macros, floorplan, power grid,
# placement, picture and floorplan check. The Makefile includes this file.

TOP := mda_top
TOP_BUILD := $(BUILD)/$(TOP)
TOP_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_RTL := rtl/common/mda_pkg.sv \
  $(filter-out rtl/common/mda_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/$(TOP)/func.sdc
TOP_SETUP := flow/lib/common.tcl flow/$(TOP)/setup.tcl $(TOP_SDC)

# Partition views
# The partition's own LEF and slow Liberty where they exist when make starts,
# else a provisional abstract from its outline and pin plan. TOP_CHANNEL_VIEWS
# (partition or provisional) overrides the choice. The top's stamps hash the
# views but make does not rebuild the partition for them.
TOP_CHANNEL_VIEWS ?= $(if $(wildcard $(CH_BUILD)/views/$(CH).lef $(CH_BUILD)/views/$(CH)_slow.lib),partition,provisional)
ifeq ($(TOP_CHANNEL_VIEWS),partition)
TOP_CHANNEL_LEF := $(CH_BUILD)/views/$(CH).lef
TOP_CHANNEL_LIB := $(CH_BUILD)/views/$(CH)_slow.lib
else
TOP_CHANNEL_LEF := $(TOP_BUILD)/abstract/$(CH).lef
TOP_CHANNEL_LIB := $(TOP_BUILD)/abstract/$(CH)_slow.lib
endif

# Every corner's view, from the clock tree on
TOP_CHANNEL_VIEWS_ALL := $(foreach corner,slow fast,$(subst _slow.lib,_$(corner).lib,$(TOP_CHANNEL_LIB)))

$(TOP_BUILD)/%: export CHANNEL_LEF = $(TOP_CHANNEL_LEF)
$(TOP_BUILD)/%: export CHANNEL_LIB = $(TOP_CHANNEL_LIB)

.PHONY: $(TOP)-abstract $(TOP)-synth $(TOP)-floorplan $(TOP)-pdn $(TOP)-place $(TOP)-picture $(TOP)-routed-picture $(TOP)-check $(TOP)-early floorplan-check
synth: $(TOP)-synth
floorplan: $(TOP)-floorplan
place: $(TOP)-place

$(TOP)-abstract: $(TOP_BUILD)/abstract/$(CH).lef
$(TOP)-synth: $(TOP_BUILD)/synth/$(TOP).v
$(TOP)-floorplan: $(TOP_BUILD)/floorplan/$(TOP).odb
$(TOP)-pdn: $(TOP_BUILD)/pdn/$(TOP).odb
$(TOP)-place: $(TOP_BUILD)/place/$(TOP).odb

# Provisional abstract
$(TOP_BUILD)/abstract/$(CH).lef: flow/$(TOP)/provisional_abstract.tcl rtl/common/mda_pkg.sv
	@mkdir -p $(@D)
	tclsh $< $(@D)

$(TOP_BUILD)/abstract/$(CH)_slow.lib: $(TOP_BUILD)/abstract/$(CH).lef ;

# Synthesis
# Synthesis takes macros from the kit's SRAM folders, so the partition's
# views are linked into a run-time copy of those folders, which stands in for
# the kit for this run alone.
TOP_KIT := $(abspath $(TOP_BUILD)/synth/kit)
TOP_KIT_SRAM := $(TOP_KIT)/ihp-sg13g2/libs.ref/sg13g2_sram

TOP_ABSTRACT := $(if $(filter provisional,$(TOP_CHANNEL_VIEWS)),$(TOP_BUILD)/abstract/$(CH).lef)

$(TOP_BUILD)/synth/stamp: $(TOP_ABSTRACT) FORCE
	$(call stamp,$(TOOL_VERSIONS) $(SYNTHESIS_RUN) $(THREADS) $(TOP_MACROS) $(CH) $(TOP_RTL),$(TOP_RTL) $(SYNTHESIS_SCRIPT) $(TOP_SDC) $(TOP_CHANNEL_LEF) $(TOP_CHANNEL_LIB))

$(TOP_BUILD)/synth/$(TOP).v: $(TOP_BUILD)/synth/stamp
	@rm -rf $(TOP_KIT) && mkdir -p $(TOP_KIT_SRAM)/lib $(TOP_KIT_SRAM)/lef
	@ln -s $(abspath $(TOP_CHANNEL_LIB)) $(TOP_KIT_SRAM)/lib/$(CH)_slow_1p08V_125C.lib
	@ln -s $(abspath $(TOP_CHANNEL_LEF)) $(TOP_KIT_SRAM)/lef/$(CH).lef
	@for macro in $(TOP_MACROS); do \
	  ln -s $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$${macro}_slow_1p08V_125C.lib $(TOP_KIT_SRAM)/lib/ && \
	  ln -s $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$$macro.lef $(TOP_KIT_SRAM)/lef/ ; done
	@echo "synthesis of $(TOP) > $(@D)/synth.log"
	@PDK_ROOT=$(TOP_KIT) SYNTH_TOP=$(TOP) SYNTH_OUT=$@ SYNTH_REPORTS=$(@D) SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_MACROS="$(TOP_MACROS) $(CH)" SYNTH_RTL="$(TOP_RTL)" \
	  $(SYNTHESIS_RUN) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

# Floorplan: outline, partitions, SRAMs, rows, pins and scan flops
$(TOP_BUILD)/floorplan/stamp: $(TOP_BUILD)/synth/$(TOP).v FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(TOP_SETUP) $(TOP_CHANNEL_LEF) $(TOP_CHANNEL_LIB) flow/lib/scan.tcl flow/$(TOP)/floorplan.tcl)

$(TOP_BUILD)/floorplan/$(TOP).odb: $(TOP_BUILD)/floorplan/stamp
	$(call layout,flow/$(TOP)/floorplan.tcl,$(@D)/floorplan.log)

# Power grid
$(TOP_BUILD)/pdn/stamp: $(TOP_BUILD)/floorplan/$(TOP).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(TOP_SETUP) flow/$(TOP)/pdn.tcl)

$(TOP_BUILD)/pdn/$(TOP).odb: $(TOP_BUILD)/pdn/stamp
	$(call layout,flow/$(TOP)/pdn.tcl,$(@D)/pdn.log)

# Placement with ideal clocks
$(TOP_BUILD)/place/stamp: $(TOP_BUILD)/pdn/$(TOP).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(TOP_SETUP) flow/lib/scan.tcl flow/$(TOP)/place.tcl)

$(TOP_BUILD)/place/$(TOP).odb: $(TOP_BUILD)/place/stamp
	$(call layout,flow/$(TOP)/place.tcl,$(@D)/place.log)

$(TOP_BUILD)/place/$(TOP).def: $(TOP_BUILD)/place/$(TOP).odb ;

# Pictures of the placed and the routed top
$(TOP)-picture: doc/images/$(TOP)_placed.png
$(TOP)-routed-picture: doc/images/$(TOP).png

doc/images/$(TOP).png: $(TOP_BUILD)/final/$(TOP).def flow/$(TOP)/picture.tcl
	@mkdir -p $(@D)
	@DEF=$< IMAGE=$@ CHANNEL_LEF=$(TOP_CHANNEL_LEF) $(PICTURE_RUN) flow/$(TOP)/picture.tcl > $(TOP_BUILD)/final/picture.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/final/picture.log; exit 1; }

doc/images/$(TOP)_placed.png: $(TOP_BUILD)/place/$(TOP).def flow/$(TOP)/picture.tcl
	@mkdir -p $(@D)
	@DEF=$< IMAGE=$@ CHANNEL_LEF=$(TOP_CHANNEL_LEF) $(PICTURE_RUN) flow/$(TOP)/picture.tcl > $(TOP_BUILD)/place/picture.log 2>&1 \
	  || { tail -30 $(TOP_BUILD)/place/picture.log; exit 1; }

# Floorplan and scan check of the placed top, and of both levels for CI
CHECK_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl

$(TOP)-check: $(TOP_BUILD)/place/$(TOP).def
	LEVEL=$(TOP) DEF=$< CHANNEL_LEF=$(TOP_CHANNEL_LEF) $(CHECK_RUN)

floorplan-check: $(CH_BUILD)/place/$(CH).def $(TOP_BUILD)/place/$(TOP).def
	@status=0; \
	LEVEL=$(CH) DEF=$(CH_BUILD)/place/$(CH).def $(CHECK_RUN) || status=1; \
	LEVEL=$(TOP) DEF=$(TOP_BUILD)/place/$(TOP).def CHANNEL_LEF=$(TOP_CHANNEL_LEF) $(CHECK_RUN) || status=1; \
	exit $$status

# Early sign-off of the top's constraints on its placed DEF
$(TOP)-early: $(TOP_BUILD)/place/$(TOP).def
	signoff run signoff/$(TOP).toml --early $<

# Clock H-tree: trunk, root, branches and taps
.PHONY: $(TOP)-htree
$(TOP)-htree: $(TOP_BUILD)/htree/$(TOP).odb

$(TOP_BUILD)/htree/stamp: $(TOP_BUILD)/place/$(TOP).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(TOP_SETUP) flow/$(TOP)/htree.tcl)

$(TOP_BUILD)/htree/$(TOP).odb: $(TOP_BUILD)/htree/stamp
	$(call layout,flow/$(TOP)/htree.tcl,$(@D)/htree.log)

# Clock trees below the taps, latency balance, setup and hold repair
.PHONY: $(TOP)-cts
$(TOP)-cts: $(TOP_BUILD)/cts/$(TOP).odb

$(TOP_BUILD)/cts/stamp: $(TOP_BUILD)/htree/$(TOP).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(TOP_SETUP) $(TOP_CHANNEL_VIEWS_ALL) flow/$(TOP)/clocks.tcl flow/$(TOP)/parasitics.tcl flow/$(TOP)/cts.tcl)

$(TOP_BUILD)/cts/$(TOP).odb: $(TOP_BUILD)/cts/stamp
	$(call layout,flow/$(TOP)/cts.tcl,$(@D)/cts.log)

# Routing: antenna cells, global route and repair, antenna repair, detailed route
.PHONY: $(TOP)-route
$(TOP)-route: $(TOP_BUILD)/route/$(TOP).odb

$(TOP_BUILD)/route/stamp: $(TOP_BUILD)/cts/$(TOP).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(TOP_SETUP) $(TOP_CHANNEL_VIEWS_ALL) flow/$(TOP)/parasitics.tcl flow/$(TOP)/wires.tcl flow/$(TOP)/clocks.tcl flow/$(TOP)/routed_balance.tcl flow/$(TOP)/strap_band.tcl flow/$(TOP)/route.tcl)

$(TOP_BUILD)/route/$(TOP).odb: $(TOP_BUILD)/route/stamp
	$(call layout,flow/$(TOP)/route.tcl,$(@D)/route.log)

# Hand-off: fill, final DEF, netlist, parasitics per corner and the GDS with
# the partitions' own. The GDS needs the partition's GDS, and the target
# fails without it.
TOP_CHANNEL_GDS := $(CH_BUILD)/final/$(CH).gds
.PHONY: $(TOP)-finish
$(TOP)-finish: $(TOP_BUILD)/final/$(TOP).odb
	@test -f $(TOP_BUILD)/final/$(TOP).gds || { echo "no merged GDS: the partition has no $(TOP_CHANNEL_GDS)"; exit 1; }

$(TOP_BUILD)/final/stamp: $(TOP_BUILD)/route/$(TOP).odb FORCE
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(TOP_SETUP) $(TOP_CHANNEL_VIEWS_ALL) $(wildcard $(TOP_CHANNEL_GDS)) flow/$(TOP)/parasitics.tcl flow/$(TOP)/finish.tcl flow/$(TOP)/stream.py)

$(TOP_BUILD)/final/$(TOP).odb: export CHANNEL_GDS = $(TOP_CHANNEL_GDS)
$(TOP_BUILD)/final/$(TOP).odb: $(TOP_BUILD)/final/stamp
	$(call layout,flow/$(TOP)/finish.tcl,$(@D)/finish.log)

$(TOP_BUILD)/final/$(TOP).def: $(TOP_BUILD)/final/$(TOP).odb ;

# Clock report of the routed top on its extracted parasitics
.PHONY: $(TOP)-clock-report
$(TOP)-clock-report: $(TOP_BUILD)/final/$(TOP).odb
	LAYOUT=$< SPEF=$(TOP_BUILD)/final/$(TOP)_CORNER.spef CHANNEL_LEF=$(TOP_CHANNEL_LEF) CHANNEL_LIB=$(TOP_CHANNEL_LIB) \
	  $(LAYOUT_RUN) flow/$(TOP)/clock_report.tcl

# Skew between the clk and aclk pins that the routed top tolerates, on its
# extracted parasitics. The script's report is kept beside its log.
# $1 folder, $2 database, $3 parasitics, $4 and $5 the partition's LEF and slow view
define clock_skew
	@mkdir -p $(1)
	@echo "clock skew of $(2) > $(1)/clock_skew.rpt"
	@LAYOUT=$(2) SPEF=$(3) CHANNEL_LEF=$(4) CHANNEL_LIB=$(5) \
	  $(LAYOUT_RUN) flow/$(TOP)/clock_skew.tcl > $(1)/clock_skew.log 2>&1; \
	status=$$?; \
	sed -n '/, wires /,$$p' $(1)/clock_skew.log > $(1)/clock_skew.rpt; \
	cat $(1)/clock_skew.rpt; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(1)/clock_skew.rpt)" != PASS ]; then \
	  tail -15 $(1)/clock_skew.log; exit 1; fi
endef

.PHONY: $(TOP)-clock-skew
$(TOP)-clock-skew: $(TOP_BUILD)/final/$(TOP).odb
	$(call clock_skew,$(TOP_BUILD)/clock_skew,$<,$(TOP_BUILD)/final/$(TOP)_CORNER.spef,$(TOP_CHANNEL_LEF),$(TOP_CHANNEL_LIB))

# Timing ECO on the final database, with the hand-off's parasitics or those
# named by SPEF (and SPEF_CORNERS)
.PHONY: $(TOP)-eco
$(TOP)-eco: export CHANNEL_LEF = $(TOP_CHANNEL_LEF)
$(TOP)-eco: export CHANNEL_LIB = $(TOP_CHANNEL_LIB)
$(TOP)-eco: $(TOP_BUILD)/final/$(TOP).odb flow/$(TOP)/eco.tcl
	@mkdir -p $(TOP_BUILD)/eco
	$(call layout,flow/$(TOP)/eco.tcl,$(TOP_BUILD)/eco/eco.log)

# Flat timing across both levels, every mode at each corner that sign-off
# times, one session each, then the table of all of them
FLAT_CHANNEL_NETLIST ?= $(CH_BUILD)/final/$(CH).v
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final/$(TOP).v
FLAT_CHANNEL_SPEF ?= $(CH_BUILD)/final/$(CH)_CORNER.spef
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final/$(TOP)_CORNER.spef
FLAT_TOP_CONSTRAINTS ?= constraints/$(TOP)
FLAT_CHANNEL_CONSTRAINTS ?= constraints/$(CH)
FLAT_MODES := func shift
FLAT_CORNERS := slow typical fast

# $1 folder, $2 the top's netlist, $3 its parasitics
define flat_timing
	@rm -rf $(1) && mkdir -p $(1)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat timing, $$mode at $$corner > $(1)/$${mode}_$$corner.log"; \
	  MODE=$$mode CORNER=$$corner FLAT_OUT=$(1) \
	    TOP_NETLIST=$(2) TOP_SPEF=$(3) TOP_CONSTRAINTS=$(FLAT_TOP_CONSTRAINTS) \
	    CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) CHANNEL_SPEF=$(FLAT_CHANNEL_SPEF) CHANNEL_CONSTRAINTS=$(FLAT_CHANNEL_CONSTRAINTS) \
	    $(LAYOUT_RUN) flow/$(TOP)/flat_timing.tcl > $(1)/$${mode}_$$corner.log 2>&1 \
	    || { status=1; tail -5 $(1)/$${mode}_$$corner.log; }; \
	done; done; \
	tclsh flow/$(TOP)/flat_summary.tcl $(1) "$(FLAT_MODES)" "$(FLAT_CORNERS)" || status=1; \
	exit $$status
endef

.PHONY: flat-timing
flat-timing: $(TOP_BUILD)/final/$(TOP).odb
	$(call flat_timing,$(TOP_BUILD)/flat,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF))
