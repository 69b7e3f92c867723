# Simulator command lines for the top-level testbench

SIM_THREADS ?= 2
SIM_BUILD ?= build/tb
SIM_TOP := keitele_tsa_tb
SIM_RTL ?= $(sort $(wildcard rtl/*.v))
SIM_BENCH := $(shell cat tb/keitele_tsa_tb.f)
SIM_PERIOD_NS ?= 1.176

# Sign-off brings the kit's cell models; our own runs use these.
SIM_CELLS := tb/ICGx1_ASAP7_75t_R.v tb/TIEHIx1_ASAP7_75t_R.v tb/TIELOx1_ASAP7_75t_R.v

# a run is TEST or TEST.SEED
SIM_RUNS ?= uniform peak round_trip directed handover model_cases core_reset ring_reset seed ring random.1 random.2

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module $(SIM_TOP) \
	-j $(SIM_THREADS) --Mdir $(SIM_BUILD)/verilator
SIM_BINARY := $(SIM_BUILD)/verilator/$(SIM_TOP)

POPPY ?= poppy
POPPY_FLAGS := --threads 1 --build-threads $(SIM_THREADS) --top $(SIM_TOP)
SIM_SEED ?= 1

SIM_PLUSARGS = +test=$${run%%.*} $$(case $$run in *.*) echo +seed=$${run\#*.};; esac) +period_ns=$(SIM_PERIOD_NS)

.PHONY: sim sim-build sim-poppy sim-random-start

$(SIM_BUILD)/sim.f: $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) tb/keitele_tsa_tb.f
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_RTL) $(SIM_CELLS) $(SIM_BENCH) > $@

$(SIM_BINARY): $(SIM_BUILD)/sim.f
	$(VERILATOR) $(VERILATOR_FLAGS) -o $(SIM_TOP) -f $< > $(SIM_BUILD)/verilator.log 2>&1 \
		|| (grep -E '%Error' $(SIM_BUILD)/verilator.log | head -20; exit 1)

sim-build: $(SIM_BINARY)

# every run, with its wall time and verdict; a run without BENCH PASS fails
sim: $(SIM_BINARY)
	@status=0; total=0; for run in $(SIM_RUNS); do \
		start=$$(date +%s.%N); \
		$(SIM_BINARY) $(SIM_PLUSARGS) > $(SIM_BUILD)/run.$$run.log 2>&1; \
		seconds=$$(awk "BEGIN { printf \"%.2f\", $$(date +%s.%N) - $$start }"); \
		total=$$(awk "BEGIN { printf \"%.2f\", $$total + $$seconds }"); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_BUILD)/run.$$run.log | tail -1); \
		printf '%-12s %7s s  %s\n' $$run $$seconds "$${verdict:-no verdict}"; \
		grep -E '^FIGURE' $(SIM_BUILD)/run.$$run.log | grep -v 'FIGURE cycles' | sed 's/^/             /'; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; echo "total $$total s"; exit $$status

# the same runs in the four-state simulator
sim-poppy: $(SIM_BUILD)/sim.f
	@status=0; for run in $(SIM_RUNS); do \
		$(POPPY) sim -f $< $(POPPY_FLAGS) --seed $(SIM_SEED) $(SIM_PLUSARGS) > $(SIM_BUILD)/poppy.$$run.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_BUILD)/poppy.$$run.log | tail -1); \
		printf '%-12s %s\n' $$run "$${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# Directed cases and core resets from random register contents: a reset must
# leave no flow behind, whatever the design held before it.
SIM_RANDOM_STARTS ?= 1 2 3
SIM_RANDOM_START_RUNS ?= directed core_reset

sim-random-start: $(SIM_BUILD)/sim.f
	@status=0; for start in $(SIM_RANDOM_STARTS); do for run in $(SIM_RANDOM_START_RUNS); do \
		$(POPPY) sim -f $< $(POPPY_FLAGS) --seed $(SIM_SEED) --two-state=random:$$start --two-state-module keitele_tsa \
			$(SIM_PLUSARGS) > $(SIM_BUILD)/poppy.$$run.start$$start.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(SIM_BUILD)/poppy.$$run.start$$start.log | tail -1); \
		printf '%-12s start %-3s %s\n' $$run $$start "$${verdict:-no verdict}"; \
		[ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; done; exit $$status
