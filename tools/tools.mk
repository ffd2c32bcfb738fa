# ============================================================================
# tools.mk : tool commands and thread counts for the Makefile
# ============================================================================

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# ----------------------------------------------------------------------------
# Thread counts
# ----------------------------------------------------------------------------

SYNTH_THREADS  := 8
LAYOUT_THREADS := 8
SIM_THREADS    := 4
EQUIV_THREADS  := 4

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# synthesis: gatesyn runs tools/synth.tcl, settings in SYNTH_* variables
SYNTH          = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn tools/synth.tcl

# layout: laypnr takes OpenROAD's Tcl; a stage script is the last word, and
# the options that only laypnr has come from layout_options.tcl
LAYOUT_OPTIONS := tools/layout_options.tcl
LAYOUT         = LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# simulation: Poppy, four-state
SIM            = poppy sim --threads $(SIM_THREADS)

# $(call sim_run,FILE_LIST,TOP,SEED) compiles and runs a file list from its
# top module; sim_netlist runs a netlist on the cells' functions alone, with
# their specify blocks off; sim_define gives the sources a text macro. The
# build's threads are pinned too, since it takes every core by default.
sim_run        = $(SIM) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)
sim_netlist    = $(SIM) --build-threads $(SIM_THREADS) -nospecify -f $(1) --top $(2) --seed $(3)
sim_define     = +define+$(1)

# sim_unit runs a unit testbench as sim_run does, with the threads of the
# build pinned as well, since the build takes every core by default.
sim_unit       = $(SIM) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)

# equivalence: eqcheck on a job file
EQUIV          = eqcheck --config

# pictures and DEF reading: the open OpenROAD build
VIEWER         = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# GDS merge: KLayout streams a level's DEF with the cells' layouts, the
# technology's layer map and the layouts of its hardened blocks
GDS_MERGE_SCRIPT := tools/gds_merge.py
gds_merge       = klayout -zz -r $(GDS_MERGE_SCRIPT) -rd platform=$(PLATFORM_DIR) \
                  -rd def_file=$(1) -rd out=$(2) -rd block_lef="$(3)" -rd block_gds="$(4)"
