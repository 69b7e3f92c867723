# Simulator and layout tool command lines of the project's own checks (checks/checks.mk)

CHECK_THREADS ?= 2
CHECK_POPPY ?= poppy
CHECK_LAYPNR ?= laypnr

# Four-state simulation; exits non-zero on $error
CHECK_SIM = $(CHECK_POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

# Batch session of OpenROAD commands on a saved layout
CHECK_PNR = $(CHECK_LAYPNR) -threads $(CHECK_THREADS) -no_init -no_splash -exit
