# The project's own simulations in poppy: make xcheck (the core's RTL after
# reset), make mda_channel-scan-shift and make mda_top-scan-shift (the latest
# layout netlists). XCHECK_ROOT takes the RTL from a copy of rtl/ elsewhere,
# XCHECK_RTL another list of files, and CH_SCAN_NETLIST or TOP_SCAN_NETLIST
# another netlist. The netlists are written by the rules of tools/equiv.mk,
# which the Makefile includes first. The ECO top of release 1.1 runs through
# the same macros (flow/mda_top_eco/eco.mk).

# Four states, zero delays, one simulation thread. The SRAM models' timing
# checks are off, because with zero delays they fire on every edge.
SIM_RUN = $(SIMULATOR) sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(THREADS)
SIM_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,\
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SIM_CLOCK_GATE_MODEL := tb/unit/models/sg13g2_slgcp_1.sv

# Pass only on exit status 0 and the testbench's PASS line ($1 log, $2 word)
define sim_verdict
	status=$$?; \
	grep -E 'PASS|FAIL' $(1) | tail -5; \
	if [ $$status -ne 0 ] || ! grep -q '$(2) PASS' $(1); then tail -15 $(1); exit 1; fi
endef

# X check of the core RTL
# The core's files under a root ($1: empty, or a folder and a slash), packages first
xcheck_packages = $(1)rtl/common/mda_pkg.sv $(sort $(wildcard $(1)rtl/channel/*_pkg.sv))
xcheck_rtl = $(call xcheck_packages,$(1)) $(filter-out $(call xcheck_packages,$(1)),$(sort $(wildcard $(1)rtl/*/*.sv)))

XCHECK_ROOT ?= .
XCHECK_DIR ?= $(TOP_BUILD)/xcheck
XCHECK_RTL ?= $(call xcheck_rtl,$(XCHECK_ROOT)/)

# Simulation: $1 folder, $2 RTL, $3 testbench, $4 what the RTL is
define xcheck_run
	@mkdir -p $(1)
	@echo "x check of $(4) > $(1)/xcheck.log"
	@$(SIM_RUN) +define+FUNCTIONAL $(2) $(SIM_CLOCK_GATE_MODEL) $(SIM_SRAM_MODELS) $(3) \
	  --top xcheck_tb --seed 1 > $(1)/xcheck.log 2>&1; \
	$(call sim_verdict,$(1)/xcheck.log,XCHECK)
endef

.PHONY: xcheck
xcheck:
	$(call xcheck_run,$(XCHECK_DIR),$(XCHECK_RTL),tb/xcheck_tb.sv,$(XCHECK_ROOT)/rtl)

# Scan shift
# The cells' models come from their slow Liberty, with flops that update
# after every clock has settled, so the clock tree's buffers cause no races.
# The Liberty has no function for the clock gate, which takes the project's
# model.
SCAN_CELL_MODELS := $(BUILD)/equiv-work/cells/sg13g2_stdcell.v

$(SCAN_CELL_MODELS): $(EQUIV_CELL_LIB)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# Harness and simulation: $1 design, $2 folder, $3 netlists, $4 further options of the harness
define scan_shift
	@mkdir -p $(2)
	@python3 scripts/scan_harness.py --top $(1) --out $(2) $(4) $(3) > $(2)/chains.txt 2>&1 || { cat $(2)/chains.txt; exit 1; }
	@tail -1 $(2)/chains.txt
	@echo "scan shift of $(firstword $(3)) > $(2)/scan_shift.log"
	@$(SIM_RUN) +incdir+$(2) tb/scan_shift_tb.sv $(3) $(SCAN_CELL_MODELS) $(SIM_CLOCK_GATE_MODEL) $(SIM_SRAM_MODELS) \
	  --top scan_shift_tb --seed 1 > $(2)/scan_shift.log 2>&1; \
	$(call sim_verdict,$(2)/scan_shift.log,SCAN SHIFT)
endef

.PHONY: $(CH)-scan-shift $(TOP)-scan-shift scan-shift
scan-shift: $(CH)-scan-shift $(TOP)-scan-shift

CH_SCAN_NETLIST ?= $(CH_EQUIV_NETLIST)
CH_SCAN_DIR ?= $(CH_BUILD)/scan_shift

$(CH)-scan-shift: $(CH_SCAN_NETLIST) $(SCAN_CELL_MODELS) tb/scan_shift_tb.sv scripts/scan_harness.py
	$(call scan_shift,$(CH),$(CH_SCAN_DIR),$(CH_SCAN_NETLIST))

TOP_SCAN_NETLIST ?= $(TOP_EQUIV_NETLIST)
TOP_SCAN_DIR ?= $(TOP_BUILD)/scan_shift

$(TOP)-scan-shift: $(TOP_SCAN_NETLIST) $(CH_SCAN_NETLIST) $(SCAN_CELL_MODELS) tb/scan_shift_tb.sv scripts/scan_harness.py
	$(call scan_shift,$(TOP),$(TOP_SCAN_DIR),$(TOP_SCAN_NETLIST) $(CH_SCAN_NETLIST))

# Histogram bank unit testbench, run here on release 1.x's RTL and with
# make mda3-histogram-bank-unit on the derived tree. The derivative's bank
# skips reads and writes by its pipeline stages, release 1.x's skips only the
# read that meets the write of the hit in capture.
BANK_SKIP := $(if $(filter mda3_%,$(CH)),stages,capture)
BANK_UNIT_DIR := $(CH_BUILD)/unit

.PHONY: histogram-bank-unit
histogram-bank-unit:
	@mkdir -p $(BANK_UNIT_DIR)
	@echo "histogram bank unit testbench, $(BANK_SKIP) skips > $(BANK_UNIT_DIR)/histogram_bank.log"
	@$(SIM_RUN) -f tb/unit/histogram_bank_tb.f --top histogram_bank_tb --seed 1 +skip=$(BANK_SKIP) \
	  > $(BANK_UNIT_DIR)/histogram_bank.log 2>&1; \
	$(call sim_verdict,$(BANK_UNIT_DIR)/histogram_bank.log,BENCH)

# SRAM accesses on a level's power workload
# The workload run of the design description, on the RTL with the kit's SRAM
# models, and a counter bound to each macro that prints its clock edges by
# enable state at the end. $1 design description, $2 folder
define sram_access_count
	@mkdir -p $(2)
	@top=$$(python3 scripts/sram_power.py workload $(1) --arguments $(2)/workload.f) || exit 1; \
	echo "SRAM accesses of $$top on its power workload > $(2)/workload.log"; \
	$(SIM_RUN) -f $(2)/workload.f $(SIM_CLOCK_GATE_MODEL) $(SIM_SRAM_MODELS) tb/power/sram_access_count.sv \
	  --top $$top --seed 1 > $(2)/workload.log 2>&1; \
	$(call sim_verdict,$(2)/workload.log,BENCH)
endef
