# Tool commands and options, one place for the whole flow.
# The Makefile runs every stage through these variables only.

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# Thread count of every tool, pinned
THREADS ?= 4
export THREADS

# Synthesis
SYNTHESIS := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
SYNTHESIS_RUN = $(SYNTHESIS) $(SYNTHESIS_SCRIPT)

# Place and route, and the views
LAYOUT := laypnr
LAYOUT_RUN = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit

# Pictures and parasitics, in the open tool
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit
EXTRACT_RUN = openroad -no_init -no_splash -threads $(THREADS) -exit

# GDS merge, in KLayout
GDS_MERGE_RUN = klayout -zz -r flow/lib/gds_merge.py

# Simulation and equivalence
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# What a stage's stamp holds beside its input files
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null | head -1); $(shell $(LAYOUT) --version 2>/dev/null | head -1)
