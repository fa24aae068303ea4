# MDA3, the three-lane derivative (levels mda3_channel and mda3_top)
#
# Its sources are a tree that mda3/derive.sh writes under build/mda3/src:
# copies of the flow, RTL, bench and checks with release 1.1's patches, the
# derivative's level names and the patches in mda3/. Its targets run the
# same Makefile in that tree, which writes into this build folder, so
# mda3_channel-finish builds build/mda3_channel/final and so on. A target
# mda3-NAME runs NAME there (mda3-flat-timing, for example).

MDA3_SRC := $(BUILD)/mda3/src
MDA3_INPUTS := $(shell find Makefile tools flow scripts constraints rtl tb model eco/slverr mda3 \
  tests/gen_cases.py tests/gen_channel_cases.py tests/cases/README.rst -type f -not -name '*.pyc' | sort)

.PHONY: mda3-sources
mda3-sources: $(MDA3_SRC)/applied

$(BUILD)/mda3/stamp: FORCE
	$(call stamp,mda3 sources,$(MDA3_INPUTS))

$(MDA3_SRC)/applied: $(BUILD)/mda3/stamp
	@echo "MDA3 sources > $(MDA3_SRC)"
	@mda3/derive.sh $(MDA3_SRC)
	@touch $@

mda3_channel-% mda3_top-%: $(MDA3_SRC)/applied FORCE
	+@$(MAKE) --no-print-directory -C $(MDA3_SRC) THREADS=$(THREADS) $@

mda3-%: $(MDA3_SRC)/applied FORCE
	+@$(MAKE) --no-print-directory -C $(MDA3_SRC) THREADS=$(THREADS) $*

# Congestion map of the partition's global route, over its outline and SRAMs
MDA3_SRAM_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

.PHONY: mda3-congestion-map
mda3-congestion-map: $(BUILD)/mda3_channel/route/global.def scripts/congestion_map.py
	python3 scripts/congestion_map.py --def $< --report $(BUILD)/mda3_channel/route/congestion.rpt \
	  --lef $(MDA3_SRAM_LEFS) --out doc/images/mda3_channel_congestion.png

# Ground feeds of the top's south row: every ground strap column above a
# partition needs a TopMetal1 stub down to the row's VSS rail within 20 um
.PHONY: mda3-south-feeds
mda3-south-feeds: $(BUILD)/mda3_top/final/mda3_top.def $(BUILD)/mda3_channel/views/mda3_channel.lef scripts/south_feeds.py
	python3 scripts/south_feeds.py --def $< --lef $(BUILD)/mda3_channel/views/mda3_channel.lef

# Power of each level by unit and by kind, from the power runs of both
# levels' sign-off. MDA3_POWER_SIGNOFF names another folder of such runs, and
# MDA3_POWER_LEVELS other levels (release 1.x's, to compare).
MDA3_POWER_SIGNOFF ?= $(BUILD)/signoff
MDA3_POWER_LEVELS ?= mda3_channel mda3_top
MDA3_POWER_DEPTH ?= 1

.PHONY: mda3-power-by-unit
mda3-power-by-unit:
	@for level in $(MDA3_POWER_LEVELS); do \
	  echo "$$level, $(MDA3_POWER_SIGNOFF)/$$level/power"; \
	  python3 scripts/power_by_unit.py --power $(MDA3_POWER_SIGNOFF)/$$level/power \
	    --netlist $(MDA3_POWER_SIGNOFF)/$$level/layout/final.v --depth $(MDA3_POWER_DEPTH) \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $$(for lib in $(MDA3_POWER_SIGNOFF)/$$level/power/macro*.lib; do echo --liberty $$lib; done) || exit 1; \
	done

# Hand-off of release 2.1, MDA3
# The partition is built first and the top in a make of its own against the
# partition's own views, as for release 1.1. The constraints and the H-tree
# script are the derived tree's, which carry the derivative's patches.
MDA3_HANDOFF := $(BUILD)/handoff
MDA3_CH := mda3_channel
MDA3_TOP := mda3_top
MDA3_CORNERS := slow typical fast

.PHONY: handoff handoff-package
handoff:
	$(MAKE) $(MDA3_CH)-finish $(MDA3_CH)-views
	$(MAKE) TOP_CHANNEL_VIEWS=partition $(MDA3_TOP)-finish
	$(MAKE) handoff-package

# View, source and the target that makes it, one line a file
MDA3_HANDOFF_VIEWS := \
  $(MDA3_CH)/$(MDA3_CH).lef:$(BUILD)/$(MDA3_CH)/views/$(MDA3_CH).lef:$(MDA3_CH)-views \
  $(foreach corner,$(MDA3_CORNERS),$(MDA3_CH)/$(MDA3_CH)_$(corner).lib:$(BUILD)/$(MDA3_CH)/views/$(MDA3_CH)_$(corner).lib:$(MDA3_CH)-views) \
  $(MDA3_CH)/$(MDA3_CH).gds:$(BUILD)/$(MDA3_CH)/final/$(MDA3_CH).gds:$(MDA3_CH)-finish \
  $(MDA3_CH)/$(MDA3_CH).v:$(BUILD)/$(MDA3_CH)/final/$(MDA3_CH).v:$(MDA3_CH)-finish \
  $(foreach corner,$(MDA3_CORNERS),$(MDA3_CH)/$(MDA3_CH)_$(corner).spef:$(BUILD)/$(MDA3_CH)/final/$(MDA3_CH)_$(corner).spef:$(MDA3_CH)-finish) \
  $(MDA3_CH)/func.sdc:$(MDA3_SRC)/constraints/$(MDA3_CH)/func.sdc:mda3-sources \
  $(MDA3_CH)/shift.sdc:$(MDA3_SRC)/constraints/$(MDA3_CH)/shift.sdc:mda3-sources \
  $(MDA3_TOP)/$(MDA3_TOP).gds:$(BUILD)/$(MDA3_TOP)/final/$(MDA3_TOP).gds:$(MDA3_TOP)-finish \
  $(MDA3_TOP)/$(MDA3_TOP).v:$(BUILD)/$(MDA3_TOP)/final/$(MDA3_TOP).v:$(MDA3_TOP)-finish \
  $(foreach corner,$(MDA3_CORNERS),$(MDA3_TOP)/$(MDA3_TOP)_$(corner).spef:$(BUILD)/$(MDA3_TOP)/final/$(MDA3_TOP)_$(corner).spef:$(MDA3_TOP)-finish) \
  $(MDA3_TOP)/func.sdc:$(MDA3_SRC)/constraints/$(MDA3_TOP)/func.sdc:mda3-sources \
  $(MDA3_TOP)/shift.sdc:$(MDA3_SRC)/constraints/$(MDA3_TOP)/shift.sdc:mda3-sources \
  budgets.rst:doc/budgets.rst:checkout \
  $(MDA3_TOP)/htree.tcl:$(MDA3_SRC)/flow/$(MDA3_TOP)/htree.tcl:mda3-sources

handoff-package: $(MDA3_SRC)/applied
	$(call handoff_package,$(MDA3_HANDOFF),2.1 (MDA3),$(MDA3_HANDOFF_VIEWS))

# Mutant survivors of the sign-off draws, each with the mutated copy of its
# module in mda3/mutants: an equivalence proof against the original, or a
# bench of the partition on it. The wrong copies there must come out
# different, so a proof that cannot see a difference fails.
MDA3_MUTANT_PATCHES := $(sort $(wildcard mda3/mutants/*.patch))

.PHONY: mda3-mutant-checks
mda3-mutant-checks: $(MDA3_SRC)/applied
	@THREADS=$(THREADS) tools/mutant_check.sh $(MDA3_SRC) $(BUILD)/mda3/mutants $(MDA3_MUTANT_PATCHES)

# Clock gating by unit: flops behind a gate, and each gate's enable rate on
# the workload run of the level's bench, counted by the simulator with a
# probe bound into the clock gate wrapper. MDA3_GATING_NETLIST names another
# netlist of the level (synth by default, or final).
MDA3_GATING := $(BUILD)/mda3/gating
MDA3_GATING_NETLIST ?= synth
MDA3_GATING_LEVELS ?= mda3_top mda3_channel

.PHONY: mda3-gating-report
mda3-gating-report: $(MDA3_SRC)/applied
	@mkdir -p $(MDA3_GATING)
	@for level in $(MDA3_GATING_LEVELS); do \
	  python3 scripts/gating_report.py sources designs/$$level.json > $(MDA3_GATING)/$$level.f || exit 1; \
	  $(SIM_RUN) +define+FUNCTIONAL -f $(MDA3_GATING)/$$level.f $(SIM_CLOCK_GATE_MODEL) $(SIM_SRAM_MODELS) \
	    scripts/gate_activity.sv --top $${level}_tb --seed 1 +test=workload +cases=tests/cases/mda3 +period_ns=6.666 \
	    > $(MDA3_GATING)/$$level.log 2>&1; \
	  if [ $$? -ne 0 ] || ! grep -q 'BENCH PASS' $(MDA3_GATING)/$$level.log; then tail -15 $(MDA3_GATING)/$$level.log; exit 1; fi; \
	  echo "$$level, $(BUILD)/$$level/$(MDA3_GATING_NETLIST)/$$level.v"; \
	  python3 scripts/gating_report.py report --netlist $(BUILD)/$$level/$(MDA3_GATING_NETLIST)/$$level.v \
	    --activity $(MDA3_GATING)/$$level.log --clock clk=150 --clock aclk=75 --scan \
	    --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    > $(MDA3_GATING)/$$level.rpt; \
	  status=$$?; cat $(MDA3_GATING)/$$level.rpt; [ $$status -eq 0 ] || exit 1; \
	done

# Power of both levels at the slow and fast corners
# Each corner has sign-off power runs of its own in
# build/signoff-power-CORNER. A partition counts at the top with the power
# of the run that channel_run names, at whatever corner that run was made, so
# the top's run names the partition's run at the same corner. That run also
# judges the partition's LVS, because only a run that has read the GDS is
# taken as the partition's own. make -j2 runs the corners side by side.
MDA3_POWER_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
MDA3_POWER_JOBS ?= 4
MDA3_POWER_TYPICAL ?= $(BUILD)/signoff
mda3_power_out = $(BUILD)/signoff-power-$(firstword $(subst _, ,$(1)))

MDA3_POWER_RUNS := $(addprefix mda3-power-at-,$(MDA3_POWER_CORNERS))

.PHONY: mda3-power-corners $(MDA3_POWER_RUNS)
mda3-power-corners: $(MDA3_POWER_RUNS)
	python3 scripts/power_corners.py $(MDA3_POWER_TYPICAL) $(foreach corner,$(MDA3_POWER_CORNERS),$(call mda3_power_out,$(corner)))

$(MDA3_POWER_RUNS): mda3-power-at-%: $(MDA3_SRC)/applied
	@mkdir -p $(call mda3_power_out,$*)
	@echo "power of mda3_channel and mda3_top at $* > $(call mda3_power_out,$*)"
	@signoff run signoff/mda3_channel.toml --only power,lvs -j $(MDA3_POWER_JOBS) -D power_corner=$* \
	  --out $(call mda3_power_out,$*)/mda3_channel > $(call mda3_power_out,$*)/mda3_channel.log 2>&1; \
	status=$$?; tail -1 $(call mda3_power_out,$*)/mda3_channel.log; exit $$status
	@signoff run signoff/mda3_top.toml --only power -j $(MDA3_POWER_JOBS) -D power_corner=$* \
	  -D channel_run=$(call mda3_power_out,$*)/mda3_channel/report.json \
	  --out $(call mda3_power_out,$*)/mda3_top > $(call mda3_power_out,$*)/mda3_top.log 2>&1; \
	status=$$?; tail -1 $(call mda3_power_out,$*)/mda3_top.log; exit $$status

# SRAM power from the workload's access counts and the macros' Liberty
# energies, beside sign-off's figure, for each level and each power run that
# MDA3_SRAM_SIGNOFF names (a corner's kind, a colon, a folder of sign-off
# runs). The platform's single-port Liberty and the kit's two-port Liberty
# are the ones that sign-off reads.
MDA3_SRAM_SIGNOFF ?= typ:$(BUILD)/signoff slow:$(call mda3_power_out,slow) fast:$(call mda3_power_out,fast)
MDA3_SRAM_DIR := $(BUILD)/mda3/sram_power

.PHONY: mda3-sram-power
mda3-sram-power: $(MDA3_SRC)/applied
	$(call sram_access_count,designs/mda3_channel.json,$(MDA3_SRAM_DIR)/mda3_channel)
	$(call sram_access_count,designs/mda3_top.json,$(MDA3_SRAM_DIR)/mda3_top)
	@status=0; \
	for entry in $(MDA3_SRAM_SIGNOFF); do \
	  kind=$${entry%%:*}; \
	  libs="$(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$${kind}_*.lib"; \
	  libs="$$libs $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$${kind}_*.lib"; \
	  for level in mda3_channel mda3_top; do \
	    python3 scripts/sram_power.py report --counts $(MDA3_SRAM_DIR)/$$level/workload.log \
	      $$(for lib in $$libs; do echo --liberty $$lib; done) --signoff $${entry#*:}/$$level || status=1; \
	    echo; \
	  done; \
	done > $(MDA3_SRAM_DIR)/report.txt 2>&1; \
	cat $(MDA3_SRAM_DIR)/report.txt; \
	exit $$status
