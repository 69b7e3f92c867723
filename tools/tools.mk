# Command lines of the synthesis, layout, equivalence and picture tools, for both levels.
# Each level calls the layout and picture commands with its own thread count (HS_THREADS, TOP_THREADS).

# Synthesis
GATESYN ?= gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = $(GATESYN) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(shell $(GATESYN) --version 2>&1 | head -1)

# Layout: one batch session a stage, OpenROAD's commands plus the hooks of the stage
LAYPNR ?= laypnr
layout_session = $(LAYPNR) -threads $(1) -no_init -no_splash -exit
HS_PNR = $(call layout_session,$(HS_THREADS))
TOP_PNR = $(call layout_session,$(TOP_THREADS))
PNR_VERSION = $(shell $(LAYPNR) -version 2>&1 | head -1)
export FLOW_HOOKS := $(abspath tools/hooks)

# Clock tree reports: a batch session a corner on the routed layouts
CLOCK_THREADS ?= 4
CLOCK_PNR = $(LAYPNR) -threads $(CLOCK_THREADS) -no_init -no_splash -exit

# Equivalence: a flat reference of the RTL, then one job per netlist
EQCHECK ?= eqcheck
EQUIV_REFERENCE = $(GATESYN) ref
EQUIV = $(EQCHECK)
EQUIV_VERSION = $(shell $(EQCHECK) --version 2>&1 | head -1)
EQUIV_JOBS := $(abspath tools/eqcheck)

# Pictures, the GDS merge and the GDS read-back
OPENROAD ?= openroad
picture_session = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(1) -no_init -no_splash -exit
HS_PICTURE = $(call picture_session,$(HS_THREADS))
TOP_PICTURE = $(call picture_session,$(TOP_THREADS))
KLAYOUT ?= klayout
GDS_MERGE = $(KLAYOUT) -zz -r
GDS_READ = $(KLAYOUT) -zz -r
