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

# Mutant survivors of the sign-off draws, each with the mutated copy of its
# module in mda3/mutants: an equivalence proof against the original, or a
# bench of the partition on it. The wrong copies there must come out
# different, so a proof that cannot see a difference fails.
MDA3_MUTANT_PATCHES := $(sort $(wildcard mda3/mutants/*.patch))

.PHONY: mda3-mutant-checks
mda3-mutant-checks: $(MDA3_SRC)/applied
	@THREADS=$(THREADS) tools/mutant_check.sh $(MDA3_SRC) $(BUILD)/mda3/mutants $(MDA3_MUTANT_PATCHES)
