# Command lines of the synthesis, layout, equivalence and picture tools, for both levels

THREADS ?= 8

# Synthesis
GATESYN ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(GATESYN) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(GATESYN) --version 2>&1 | head -1)

# Layout: one batch session a stage, OpenROAD's commands plus the hooks of the stage
LAYPNR ?= laypnr
PNR = $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit
PNR_VERSION = $(shell $(LAYPNR) -version 2>&1 | head -1)
export FLOW_HOOKS := $(abspath tools/hooks)

# Equivalence: a flat reference of the RTL, then one job per netlist
EQCHECK ?= eqcheck
EQUIV_REFERENCE = $(GATESYN) ref
EQUIV = $(EQCHECK)
EQUIV_VERSION = $(shell $(EQCHECK) --version 2>&1 | head -1)
EQUIV_JOBS := $(abspath tools/eqcheck)

# Pictures and the GDS merge
OPENROAD ?= openroad
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit
KLAYOUT ?= klayout
GDS_MERGE = $(KLAYOUT) -zz -r
