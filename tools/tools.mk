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

# layout: laypnr takes OpenROAD's Tcl; a stage script is the last word
LAYOUT         = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit

# simulation: Poppy, four-state
SIM            = poppy sim --threads $(SIM_THREADS)

# equivalence: eqcheck on a job file
EQUIV          = eqcheck --config

# pictures and DEF reading: the open OpenROAD build
VIEWER         = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
