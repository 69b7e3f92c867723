# Command lines of the netlist run that gives the peak window's activity, and of the grid solver

ACTIVITY_DIR := $(abspath $(BUILD))/activity

# Threads of each session; the levels' own counts stay out of it, since the flow's stamps hold them.
IR_THREADS ?= $(THREADS)
ACTIVITY_KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell

# The kit models its logic cells in regular threshold only; the super-low ones behave the same and
# take a renamed copy. Their primitives stay in the regular files, so each is defined once.
ACTIVITY_FAMILIES := AO INVBUF OA SIMPLE
ACTIVITY_MODELS := $(foreach family,$(ACTIVITY_FAMILIES),$(ACTIVITY_KIT_MODELS)/asap7sc7p5t_$(family)_RVT_TT_201020.v \
  $(ACTIVITY_DIR)/models/asap7sc7p5t_$(family)_SLVT_TT_201020.v) flow/ir/sequential_cells.v

$(ACTIVITY_DIR)/models/asap7sc7p5t_%_SLVT_TT_201020.v: $(ACTIVITY_KIT_MODELS)/asap7sc7p5t_%_RVT_TT_201020.v
	mkdir -p $(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Netlists without fillers and taps, which have no function; a change order gives its own
# netlists and bench
ACTIVITY_TILE_NETLIST ?= $(abspath $(BUILD))/home_slice/final.v
ACTIVITY_TOP_NETLIST ?= $(abspath $(BUILD))/keitele_tsa/final.v
ACTIVITY_BENCH_LIST ?= tb/keitele_tsa_tb.f
ACTIVITY_BENCH = $(shell cat $(ACTIVITY_BENCH_LIST))

define activity_netlist
$(ACTIVITY_DIR)/netlists/$(1).v: $(2)
	mkdir -p $$(@D)
	grep -v -E '^\s+(FILLER|TAPCELL)\S* \S+ \(\);$$$$' $$< > $$@
endef
$(eval $(call activity_netlist,home_slice,$(ACTIVITY_TILE_NETLIST)))
$(eval $(call activity_netlist,keitele_tsa,$(ACTIVITY_TOP_NETLIST)))

ACTIVITY_NETLISTS := $(ACTIVITY_DIR)/netlists/home_slice.v $(ACTIVITY_DIR)/netlists/keitele_tsa.v

$(ACTIVITY_DIR)/sim.f: $(ACTIVITY_MODELS) $(ACTIVITY_NETLISTS) $(ACTIVITY_BENCH) $(ACTIVITY_BENCH_LIST) flow/ir/peak_window.sv
	printf '%s\n' $(ACTIVITY_MODELS) $(ACTIVITY_NETLISTS) $(ACTIVITY_BENCH) flow/ir/peak_window.sv > $@

# The four-state simulator runs the routed netlists from X, without delays. Verilator's tracing of
# this bench stops on an internal error (V3Localize, at the fork of the clocks).
ACTIVITY_RUN = $(POPPY) sim -f $(ACTIVITY_DIR)/sim.f --threads $(IR_THREADS) --build-threads $(IR_THREADS) --top $(SIM_TOP) \
  -nospecify --seed $(SIM_SEED) +test=peak +period_ns=$(SIM_PERIOD_NS)

# Value changes from the start of the window to its end, where the bench has passed
$(ACTIVITY_DIR)/peak.vcd: $(ACTIVITY_DIR)/sim.f flow/ir/vcd_window.awk
	$(ACTIVITY_RUN) +peak_vcd=$(ACTIVITY_DIR)/peak_run.vcd > $(ACTIVITY_DIR)/peak.log 2>&1 || (tail -20 $(ACTIVITY_DIR)/peak.log; exit 1)
	grep -q '^BENCH PASS$$' $(ACTIVITY_DIR)/peak.log || (tail -20 $(ACTIVITY_DIR)/peak.log; exit 1)
	awk -v end_ns=$$(awk '/^FIGURE peak_end_ns/ { print $$3 }' $(ACTIVITY_DIR)/peak.log) -f flow/ir/vcd_window.awk \
	  $(ACTIVITY_DIR)/peak_run.vcd > $@.part
	rm $(ACTIVITY_DIR)/peak_run.vcd
	mv $@.part $@

# Power and grid sessions read DEF, since the layout tool's databases don't load in the open one.
POWER_GRID = $(OPENROAD) -threads $(IR_THREADS) -no_init -no_splash -exit
