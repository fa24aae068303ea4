# Release 1.1: the register file's error responses, as a functional ECO on
# release 1.0's routed top, and the project's own checks of it. The Makefile
# includes this file after the top's, the tools' and the checks' files, whose
# macros it calls.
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
eco_sources = $(foreach file,$(1),$(if $(filter $(file),$(ECO_PATCHED)),$(ECO_SRC)/$(file),$(file)))
ECO_RTL := $(call eco_sources,$(TOP_RTL))
ECO_START := $(TOP_BUILD)/final/$(TOP).odb
ECO_START_DEF := $(TOP_BUILD)/final/$(TOP).def
ECO_SCRIPTS := flow/$(ECO)/setup.tcl flow/$(ECO)/eco.tcl flow/$(ECO)/cones.py tools/layout.tcl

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
	$(call stamp,$(TOOL_VERSIONS) $(LAYOUT_RUN),$< $(TOP_SETUP) $(ECO_CHANNEL_VIEWS_ALL) $(TOP_CHANNEL_GDS) flow/$(TOP)/parasitics.tcl flow/$(TOP)/stream.py flow/$(ECO)/setup.tcl tools/layout.tcl flow/$(ECO)/finish.tcl)

$(ECO_BUILD)/final/$(TOP).odb: export CHANNEL_GDS = $(TOP_CHANNEL_GDS)
$(ECO_BUILD)/final/$(TOP).odb: $(ECO_BUILD)/final/stamp
	$(call layout,flow/$(ECO)/finish.tcl,$(@D)/finish.log)

$(ECO_BUILD)/final/$(TOP).def $(ECO_BUILD)/final/$(TOP).v: $(ECO_BUILD)/final/$(TOP).odb ;

# Own checks of the ECO top
# The same checks as release 1.0's, on the ECO's final views beside release
# 1.0's partition, each in a folder of its own under build/mda_top_eco.
# make mda_top_eco-checks runs them all.
ECO_CHECKS := clock-report flat-timing xcheck scan-shift equiv current-density hold-share power-report
ECO_DEF := $(ECO_BUILD)/final/$(TOP).def
ECO_SPEF := $(ECO_BUILD)/final/$(TOP)_CORNER.spef
ECO_LIMITS := signoff/$(TOP).limits.toml

.PHONY: $(ECO)-checks $(addprefix $(ECO)-,$(ECO_CHECKS))

# Every check runs, and the target fails if any of them fails
$(ECO)-checks:
	@status=0; results=; \
	for check in $(ECO_CHECKS); do \
	  echo "== $(ECO)-$$check"; \
	  if $(MAKE) --no-print-directory $(ECO)-$$check; then results="$$results pass:$$check"; \
	  else results="$$results FAIL:$$check"; status=1; fi; \
	done; \
	echo; \
	for result in $$results; do echo "$${result%%:*}  $(ECO)-$${result#*:}"; done; \
	exit $$status

# Clock report on the extracted parasitics. The script prints its report,
# which is kept beside the log.
$(ECO)-clock-report: $(ECO_BUILD)/final/$(TOP).odb
	@mkdir -p $(ECO_BUILD)/clock_report
	@echo "clock report of $< > $(ECO_BUILD)/clock_report/clock_report.rpt"
	@LAYOUT=$< SPEF=$(ECO_SPEF) CHANNEL_LEF=$(ECO_CHANNEL_LEF) CHANNEL_LIB=$(ECO_CHANNEL_LIB) \
	  $(LAYOUT_RUN) flow/$(TOP)/clock_report.tcl > $(ECO_BUILD)/clock_report/clock_report.log 2>&1; \
	status=$$?; \
	sed -n '/, wires /,$$p' $(ECO_BUILD)/clock_report/clock_report.log > $(ECO_BUILD)/clock_report/clock_report.rpt; \
	cat $(ECO_BUILD)/clock_report/clock_report.rpt; \
	if [ $$status -ne 0 ] || [ "$$(tail -1 $(ECO_BUILD)/clock_report/clock_report.rpt)" != PASS ]; then \
	  tail -15 $(ECO_BUILD)/clock_report/clock_report.log; exit 1; fi

# Skew between the clk and aclk pins that the ECO top tolerates
.PHONY: $(ECO)-clock-skew
$(ECO)-clock-skew: $(ECO_BUILD)/final/$(TOP).odb
	$(call clock_skew,$(ECO_BUILD)/clock_skew,$<,$(ECO_SPEF),$(ECO_CHANNEL_LEF),$(ECO_CHANNEL_LIB))

# Flat timing with the ECO top's netlist and parasitics
$(ECO)-flat-timing: $(ECO_BUILD)/final/$(TOP).odb
	$(call flat_timing,$(ECO_BUILD)/flat,$(ECO_BUILD)/final/$(TOP).v,$(ECO_SPEF))

# X check of the core with the patched files in place of the checkout's
ECO_XCHECK_RTL := $(call eco_sources,$(call xcheck_rtl,))

$(ECO)-xcheck: $(ECO_SRC)/applied
	$(call xcheck_run,$(ECO_BUILD)/xcheck,$(ECO_XCHECK_RTL),$(call eco_sources,tb/xcheck_tb.sv),rtl patched in $(ECO_SRC))

# Netlist of the final database, for the scan shift and the equivalence check
ECO_NETLIST := $(ECO_BUILD)/equiv/$(TOP).v

$(ECO_NETLIST): $(ECO_BUILD)/final/$(TOP).odb flow/lib/write_netlist.tcl
	$(call equiv_netlist,$<,$@)

# Scan shift through every chain, with release 1.0's partition netlist. Every
# register that the ECO stage added must be on a chain.
$(ECO)-scan-shift: $(ECO_NETLIST) $(CH_SCAN_NETLIST) $(SCAN_CELL_MODELS) tb/scan_shift_tb.sv scripts/scan_harness.py
	$(call scan_shift,$(TOP),$(ECO_BUILD)/scan_shift,$(ECO_NETLIST) $(CH_SCAN_NETLIST),--members $(ECO_BUILD)/scan_shift/members.txt)
	@added=$$(sed -n '/^registers added:/,/^[^ ]/s/^  //p' $(ECO_BUILD)/eco/cones.rpt); \
	[ -n "$$added" ] || { echo "FAIL: $(ECO_BUILD)/eco/cones.rpt names no added register"; exit 1; }; \
	status=0; \
	for flop in $$added; do \
	  awk -v flop="$$flop" '$$3 == flop { print "added by the ECO: " flop ", chain " $$1 ", position " $$2; found = 1 } END { exit !found }' \
	    $(ECO_BUILD)/scan_shift/members.txt || { echo "FAIL: $$flop, added by the ECO, is on no chain"; status=1; }; \
	done; \
	exit $$status

# Equivalence of the ECO netlist with the patched RTL
$(ECO)-equiv: $(ECO_NETLIST) $(EQUIV_SCRIPTS) $(ECO_BUILD)/synth/$(TOP).v
	$(call equiv_run,$(TOP),$<,$(ECO_BUILD)/equiv,$(ECO_RTL),$(TOP_EQUIV_BOXES),$(ECO_EQUIV_LIBS),$(ECO_EQUIV_SYNTHESIS),clk aclk,$(ECO_BUILD)/synth/$(TOP).v)

# Grid current density and hold cell share of the partition and the ECO top,
# which is read as the configuration mda_top_eco
$(ECO)-current-density: $(ECO_DEF)
	$(call current_density,$(CH) $(ECO)=$(ECO_DEF),$(ECO_BUILD)/current_density)

$(ECO)-hold-share: $(ECO_DEF)
	python3 scripts/check_hold_share.py $(CH) $(ECO)=$(ECO_DEF) --report $(ECO_BUILD)/hold_share/hold_share.txt

# Static IR drop of the partition and the ECO top against the rail limit that
# they share. The top's drop run is its sign-off folder where that has
# currents newer than the DEF, else its own ir run (make
# mda_top_eco-current-density makes one).
$(ECO)-power-report: $(ECO_DEF)
	@run=$(BUILD)/signoff-ir/$(ECO); \
	if ls $(BUILD)/signoff/$(ECO)/ir/*.current.csv > /dev/null 2>&1 && \
	   [ -z "$$(find $(BUILD)/signoff/$(ECO)/ir -name '*.current.csv' ! -newer $(ECO_DEF))" ]; then run=$(BUILD)/signoff/$(ECO); fi; \
	echo "power report of $(CH) and $(ECO) ($(ECO_DEF), drop run $$run) > $(ECO_BUILD)/power"; \
	python3 scripts/power_report.py --signoff $(POWER_SIGNOFF) --top $(ECO) --top-def $(ECO_DEF) --top-run $$run \
	  --top-limits $(ECO_LIMITS) --out $(ECO_BUILD)/power

# Picture of the routed release 1.1 top
.PHONY: $(ECO)-picture
$(ECO)-picture: doc/images/$(ECO).png

doc/images/$(ECO).png: $(ECO_BUILD)/final/$(TOP).def flow/$(TOP)/picture.tcl
	@mkdir -p $(@D)
	@DEF=$< IMAGE=$@ CHANNEL_LEF=$(ECO_CHANNEL_LEF) $(PICTURE_RUN) flow/$(TOP)/picture.tcl > $(ECO_BUILD)/final/picture.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/final/picture.log; exit 1; }
