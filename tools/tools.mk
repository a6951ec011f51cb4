# Tools of the flow and their command lines
# The project Makefile speaks only of the variables below. Each takes the
# environment that the calling recipe sets.

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr
POPPY   := poppy
EQCHECK := eqcheck

# Synthesis of one level: DESIGN, RTL_FILES, SDC_FILE, SYNTH_DIR, MACRO_LIBS,
# MACRO_LEFS and BLACKBOXES come from the environment
SYNTHESIZE = $(GATESYN) $(TOOLS_DIR)/synth.tcl

# Layout: the ORFS flow on the place-and-route tool, and a batch session
# of it for the flow's own scripts
FLOW_TOOLS  = OPENROAD_EXE=$(LAYPNR)
LAYOUT_TCL  = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit

# Static timing of the project's own checks, a batch session on 4 threads
STA_TCL = $(LAYPNR) -no_init -no_splash -threads 4 -exit

# Four-state simulation without cell timing: $(1) file list, $(2) top
# module, $(3) seed
SIMULATE_FOUR_STATE = $(POPPY) sim --threads 4 -nospecify -f $(1) --top $(2) --seed $(3)

# Equivalence of the last CI netlist with the RTL
EQUIVALENCE = $(TOOLS_DIR)/eqcheck.sh

# Tool versions, for the record of each run
tool_versions:
	@$(GATESYN) --version
	@$(LAYPNR) -version
	@$(POPPY) --version
	@$(EQCHECK) --version
.PHONY: tool_versions
