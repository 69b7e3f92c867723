# Synthesis, simulator and layout tool command lines of the project's own checks (checks/checks.mk)

CHECK_THREADS ?= 2
CHECK_POPPY ?= poppy
CHECK_LAYPNR ?= laypnr
CHECK_GATESYN ?= gatesyn

# Four-state simulation; exits non-zero on $error
CHECK_SIM = $(CHECK_POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Batch session of OpenROAD commands on a saved layout
CHECK_PNR = $(CHECK_LAYPNR) -threads $(CHECK_THREADS) -no_init -no_splash -exit

# Delay-free cell models: $(call CHECK_CELL_MODELS,LIBERTY FILES,MODEL FILE)
# Clock gates get none (UTIL-014), so checks/kit_clock_gates.v supplies them.
CHECK_CELL_MODELS = $(CHECK_GATESYN) models $(foreach lib,$(1),--lib $(lib)) -o $(2)
