# Equivalence of each level's latest layout netlist with its RTL, in eqcheck:
# make mda_channel-equiv, make mda_top-equiv. Another netlist goes through the
# same check with CH_EQUIV_NETLIST=other.v CH_EQUIV_DIR=build/equiv-work/other
# (TOP_ for the top). make mda_top_eco-equiv proves release 1.1's ECO top
# (flow/mda_top_eco/eco.mk) with the settings at the end of this file.

# Stages in flow order; the latest one that has a database is proved
EQUIV_STAGES := place htree cts grt route eco final

equiv_database = $(or $(lastword $(wildcard $(foreach stage,$(EQUIV_STAGES),$(1)/$(stage)/$(2).odb))),$(1)/place/$(2).odb)

# Slow Liberty of the cells and of a macro, the flow platform's where it has one
EQUIV_CELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
equiv_macro_lib = $(firstword $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(1)_slow_1p08V_125C.lib) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib)

EQUIV_CLOCK_GATE := sg13g2_slgcp_1

# Netlist of a database ($1) into $2
define equiv_netlist
	@mkdir -p $(dir $(2))
	@echo "netlist of $(1) > $(2)"
	@DATABASE=$(1) NETLIST=$(2) $(LAYOUT_RUN) flow/lib/write_netlist.tcl > $(dir $(2))netlist.log 2>&1 \
	  || { tail -30 $(dir $(2))netlist.log; exit 1; }
endef

# Job $2 of folder $1 from its template, with top $3, clocks $4 and Liberty $5
define equiv_job
	@sed -e "s|@LIBERTY@|$$(for lib in $(5); do printf "'%s', " "$$(realpath $$lib)"; done | sed 's/, $$//')|" \
	  -e 's|@TOP@|$(3)|g' -e 's|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(strip $(4)))|' -e 's|@THREADS@|$(THREADS)|' \
	  tools/equiv/$(2).yaml > $(1)/$(2).yaml
endef
comma := ,

# Proof of one level: $1 design, $2 layout netlist, $3 folder, $4 RTL, $5 boxes,
# $6 Liberty, $7 synthesis settings, $8 clocks, $9 the flow's synthesized netlist
#
# One job from the RTL straight to the partition's layout netlist stayed
# undecided after 600 s, so the proof takes two that each take seconds. The
# first proves the reference from the RTL (SRAMs, clock gate cell and, at the
# top, the partition as boxes) against a synthesis of the same RTL by the
# flow's script, which also writes its inner stages as hints. The second
# proves that netlist against the layout's, register by register. Both leave
# out the scan outputs and hold scan_en at 0. eqcheck refuses paths through
# symbolic links and inputs in the folder it runs in, so it runs in the real
# path of the folder with its inputs in in/. Only exit status 0 of both jobs
# passes: 1 is a difference, 2 no answer (the budget included), 3 to 5 a
# refused input or a crash.
define equiv_run
	@rm -rf $(3)/in $(3)/synth $(3)/*.yaml $(3)/*.out $(3)/*.json $(3)/synthesis.log $(3)/layout.log && mkdir -p $(3)/in $(3)/synth
	@python3 tools/equiv/drop_ports.py $(2) $(3)/in/netlist.v $(1) scan_out

	@echo "synthesis of $(1) with its stages > $(3)/synth/synth.log"
	@$(7) SYNTH_TOP=$(1) SYNTH_OUT=$(3)/synth/$(1).v SYNTH_REPORTS=$(3)/synth SYNTH_RTL="$(4)" \
	  SYNTH_STAGES=$(3)/in/stages $(SYNTHESIS) tools/equiv/synth_stages.tcl > $(3)/synth/synth.log 2>&1 \
	  || { tail -30 $(3)/synth/synth.log; exit 1; }
	@cmp -s $(3)/synth/$(1).v $(9) || echo "  note: the flow's netlist $(9) differs from this synthesis"
	@python3 tools/equiv/drop_ports.py $(3)/synth/$(1).v $(3)/in/synthesis.v $(1) scan_out

	@$(SYNTHESIS) ref --top $(1) --ignore-assertions $(addprefix --lib ,$(6)) $(addprefix --blackbox ,$(5)) --remove-port scan_out \
	  --threads $(THREADS) -o $(3)/in/reference.v --findings $(3)/reference.findings $(4) > $(3)/reference.log 2>&1 \
	  || { tail -30 $(3)/reference.log; exit 1; }
	@grep -E '^(x|z|undriven|latch|async|full_case|parallel_case) ' $(3)/reference.findings | sed 's/^/  reference: /' || true

	$(call equiv_job,$(3),synthesis,$(1),$(8),$(6))
	$(call equiv_job,$(3),layout,$(1),$(8),$(6))
	@echo "equivalence of the RTL, the synthesized netlist and $(2) > $(3)/*.out"
	@cd "$$(realpath $(3))" || exit 5; \
	failed=0; \
	for job in synthesis layout; do \
	  start=$$(date +%s); \
	  status=0; \
	  $(EQUIVALENCE) --config $$job.yaml > $$job.out 2>&1 || status=$$?; \
	  echo "  $$job: exit $$status after $$(($$(date +%s) - start)) s"; \
	  if grep -q 'Verdict:' $$job.out; then grep -h 'Verdict:' $$job.out | sed 's/^.*Verdict: /    /' | cut -c1-300; \
	  else tail -5 $$job.out; fi; \
	  [ $$status -eq 0 ] || [ $$failed -ne 0 ] || failed=$$status; \
	done; \
	exit $$failed
endef

.PHONY: $(CH)-equiv $(TOP)-equiv equiv
equiv: $(CH)-equiv $(TOP)-equiv

EQUIV_SCRIPTS := tools/equiv/synthesis.yaml tools/equiv/layout.yaml tools/equiv/drop_ports.py tools/equiv/synth_stages.tcl

# Partition
CH_EQUIV_DATABASE ?= $(call equiv_database,$(CH_BUILD),$(CH))
CH_EQUIV_NETLIST ?= $(CH_BUILD)/equiv/$(CH).v
CH_EQUIV_DIR ?= $(CH_BUILD)/equiv

$(CH_BUILD)/equiv/$(CH).v: $(CH_EQUIV_DATABASE) flow/lib/write_netlist.tcl
	$(call equiv_netlist,$<,$@)

CH_EQUIV_BOXES := $(CH_MACROS) $(EQUIV_CLOCK_GATE)
CH_EQUIV_LIBS = $(EQUIV_CELL_LIB) $(foreach macro,$(CH_MACROS),$(call equiv_macro_lib,$(macro)))
CH_EQUIV_SYNTHESIS = SYNTH_SDC=$(CH_SDC) SYNTH_MACROS="$(CH_MACROS)"

$(CH)-equiv: $(CH_EQUIV_NETLIST) $(EQUIV_SCRIPTS)
	$(call equiv_run,$(CH),$<,$(CH_EQUIV_DIR),$(CH_RTL),$(CH_EQUIV_BOXES),$(CH_EQUIV_LIBS),$(CH_EQUIV_SYNTHESIS),clk,$(CH_BUILD)/synth/$(CH).v)

# Top, with the partition's Liberty for its pins. Synthesis reads the
# partition's views from the kit copy that the top's synthesis makes.
TOP_EQUIV_DATABASE ?= $(call equiv_database,$(TOP_BUILD),$(TOP))
TOP_EQUIV_NETLIST ?= $(TOP_BUILD)/equiv/$(TOP).v
TOP_EQUIV_DIR ?= $(TOP_BUILD)/equiv

$(TOP_BUILD)/equiv/$(TOP).v: $(TOP_EQUIV_DATABASE) flow/lib/write_netlist.tcl
	$(call equiv_netlist,$<,$@)

TOP_EQUIV_BOXES := $(TOP_MACROS) $(EQUIV_CLOCK_GATE) $(CH)
TOP_EQUIV_LIBS = $(EQUIV_CELL_LIB) $(foreach macro,$(TOP_MACROS),$(call equiv_macro_lib,$(macro))) $(TOP_CHANNEL_LIB)
TOP_EQUIV_SYNTHESIS = PDK_ROOT=$(TOP_KIT) SYNTH_SDC=$(TOP_SDC) SYNTH_MACROS="$(TOP_MACROS) $(CH)"

$(TOP)-equiv: $(TOP_EQUIV_NETLIST) $(EQUIV_SCRIPTS) $(TOP_BUILD)/synth/$(TOP).v
	$(call equiv_run,$(TOP),$<,$(TOP_EQUIV_DIR),$(TOP_RTL),$(TOP_EQUIV_BOXES),$(TOP_EQUIV_LIBS),$(TOP_EQUIV_SYNTHESIS),clk aclk,$(TOP_BUILD)/synth/$(TOP).v)

# Release 1.1 top: the patched RTL against the ECO's netlist, with the
# partition's own views and the kit copy that the ECO's synthesis makes
ECO_EQUIV_LIBS = $(EQUIV_CELL_LIB) $(foreach macro,$(TOP_MACROS),$(call equiv_macro_lib,$(macro))) $(ECO_CHANNEL_LIB)
ECO_EQUIV_SYNTHESIS = PDK_ROOT=$(ECO_KIT) SYNTH_SDC=$(TOP_SDC) SYNTH_MACROS="$(TOP_MACROS) $(CH)"
