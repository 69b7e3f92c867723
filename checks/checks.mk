# The project's own checks beside sign-off: scan shift, four-state run, flat timing and layout targets.
# Each reads what the flows have built and never starts a flow; a missing input fails the check.

include tools/checks.mk
include flow/common/platform.mk

BUILD ?= build
PYTHON ?= python3

CHECKS_DIR = $(abspath $(BUILD))/checks
CHECK_TILE_DIR = $(abspath $(BUILD))/home_slice
CHECK_TOP_DIR = $(abspath $(BUILD))/keitele_tsa

# Latest stitched layout of each level: the final one, else the placed one
CHECK_TILE_LAYOUT = $(firstword $(wildcard $(CHECK_TILE_DIR)/final.odb) $(CHECK_TILE_DIR)/5_place.odb)
CHECK_TOP_LAYOUT = $(firstword $(wildcard $(CHECK_TOP_DIR)/final.odb) $(CHECK_TOP_DIR)/5_place.odb)

# Cell models from the kit's Liberty, with the clock gates that those leave out
CHECK_CELLS = $(CHECKS_DIR)/cells/kit_cells.v $(abspath checks/kit_clock_gates.v)

.PHONY: check-scan check-scan-home_slice check-scan-keitele_tsa check-xprop check-xprop-rtl check-xprop-netlist \
  check-xprop-final \
  check-flat-timing check-targets check-targets-home_slice check-targets-home_slice-floorplan \
  check-targets-home_slice-layout check-targets-keitele_tsa check-targets-ci

$(CHECKS_DIR)/cells/kit_cells.v: flow/common/platform.mk tools/checks.mk
	mkdir -p $(@D)
	$(call CHECK_CELL_MODELS,$(KIT_LIBS_SS),$@) > $(@D)/cells.log 2>&1 || { rm -f $@; cat $(@D)/cells.log; exit 1; }

# check_export DATABASE, PREFIX: the database's netlist without its physical cells
define check_export
	env EXPORT_DATABASE=$(1) EXPORT_PREFIX=$(2) EXPORT_DEF=0 $(CHECK_PNR) checks/export_layout.tcl > $(2).log 2>&1 \
	  || { tail -5 $(2).log; exit 1; }
endef

# Scan shift through every chain
check-scan: check-scan-home_slice check-scan-keitele_tsa

check-scan-home_slice: $(CHECKS_DIR)/cells/kit_cells.v
	mkdir -p $(CHECKS_DIR)/scan/home_slice
	$(call check_export,$(CHECK_TILE_LAYOUT),$(CHECKS_DIR)/scan/home_slice/home_slice)
	$(PYTHON) checks/scan_shift.py bench --netlist $(CHECKS_DIR)/scan/home_slice/home_slice.v --top home_slice \
	  --out $(CHECKS_DIR)/scan/home_slice
	cd $(CHECKS_DIR)/scan/home_slice && $(CHECK_SIM) --top scan_shift_tb scan_shift_tb.v home_slice.v $(CHECK_CELLS) \
	  > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	$(PYTHON) checks/scan_shift.py judge --name "home_slice $(notdir $(CHECK_TILE_LAYOUT))" \
	  --out $(CHECKS_DIR)/scan/home_slice --log $(CHECKS_DIR)/scan/home_slice/sim.log \
	  --report $(CHECKS_DIR)/scan/home_slice/report.txt

check-scan-keitele_tsa: $(CHECKS_DIR)/cells/kit_cells.v
	mkdir -p $(CHECKS_DIR)/scan/keitele_tsa
	$(call check_export,$(CHECK_TILE_LAYOUT),$(CHECKS_DIR)/scan/keitele_tsa/home_slice)
	$(call check_export,$(CHECK_TOP_LAYOUT),$(CHECKS_DIR)/scan/keitele_tsa/keitele_tsa)
	$(PYTHON) checks/scan_shift.py bench --netlist $(CHECKS_DIR)/scan/keitele_tsa/keitele_tsa.v --top keitele_tsa \
	  --out $(CHECKS_DIR)/scan/keitele_tsa
	cd $(CHECKS_DIR)/scan/keitele_tsa && $(CHECK_SIM) --top scan_shift_tb scan_shift_tb.v keitele_tsa.v home_slice.v \
	  $(CHECK_CELLS) > sim.log 2>&1 || { tail -20 sim.log; exit 1; }
	$(PYTHON) checks/scan_shift.py judge \
	  --name "keitele_tsa $(notdir $(CHECK_TOP_LAYOUT)) with home_slice $(notdir $(CHECK_TILE_LAYOUT))" \
	  --out $(CHECKS_DIR)/scan/keitele_tsa --log $(CHECKS_DIR)/scan/keitele_tsa/sim.log \
	  --report $(CHECKS_DIR)/scan/keitele_tsa/report.txt

# Four-state run of the RTL top, the synthesized netlists and the final netlists. A missing
# netlist fails its run.
CHECK_RTL = $(sort $(TOP_RTL) $(HS_RTL))
CHECK_SYNTH = $(CHECK_TOP_DIR)/synth.v $(CHECK_TILE_DIR)/synth.v
CHECK_FINAL = $(CHECK_TOP_DIR)/final.v $(CHECK_TILE_DIR)/final.v

# Fill and tap instances have no pins and no model, so they are dropped from the copies. The
# byte locale keeps grep fast on the half million fill lines of the top.
CHECK_PHYSICAL_ONLY = ^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* +[^ ]+ *\(\);$$

# Every run is made even when an earlier one fails
check-xprop:
	$(MAKE) -k check-xprop-rtl check-xprop-netlist check-xprop-final

check-xprop-rtl:
	@test -n "$(CHECK_RTL)" || { echo "xprop: FAIL, the flows' RTL lists are empty"; exit 1; }
	mkdir -p $(CHECKS_DIR)/xprop/rtl
	cd $(CHECKS_DIR)/xprop/rtl && $(CHECK_SIM) --top xprop_tb $(abspath checks/xprop_tb.sv checks/kit_clock_gates.v $(CHECK_RTL)) \
	  > sim.log 2>&1 || { tail -30 sim.log; exit 1; }
	grep -q "^XPROP PASS" $(CHECKS_DIR)/xprop/rtl/sim.log || { tail -30 $(CHECKS_DIR)/xprop/rtl/sim.log; exit 1; }
	sed -n "s/^XPROP/xprop rtl:/p" $(CHECKS_DIR)/xprop/rtl/sim.log

check-xprop-netlist: $(CHECKS_DIR)/cells/kit_cells.v
	@for netlist in $(CHECK_SYNTH); do \
	  test -f $$netlist || { echo "xprop netlist: FAIL, no synthesized netlist $$netlist"; exit 1; }; done
	mkdir -p $(CHECKS_DIR)/xprop/netlist
	cd $(CHECKS_DIR)/xprop/netlist && $(CHECK_SIM) --top xprop_tb $(abspath checks/xprop_tb.sv) $(CHECK_CELLS) $(CHECK_SYNTH) \
	  > sim.log 2>&1 || { tail -30 sim.log; exit 1; }
	grep -q "^XPROP PASS" $(CHECKS_DIR)/xprop/netlist/sim.log || { tail -30 $(CHECKS_DIR)/xprop/netlist/sim.log; exit 1; }
	sed -n "s/^XPROP/xprop netlist:/p" $(CHECKS_DIR)/xprop/netlist/sim.log

check-xprop-final: $(CHECKS_DIR)/cells/kit_cells.v
	@for netlist in $(CHECK_FINAL); do \
	  test -f $$netlist || { echo "xprop final: FAIL, no final netlist $$netlist"; exit 1; }; done
	mkdir -p $(CHECKS_DIR)/xprop/final
	LC_ALL=C grep -Ev '$(CHECK_PHYSICAL_ONLY)' $(CHECK_TOP_DIR)/final.v > $(CHECKS_DIR)/xprop/final/keitele_tsa.v
	LC_ALL=C grep -Ev '$(CHECK_PHYSICAL_ONLY)' $(CHECK_TILE_DIR)/final.v > $(CHECKS_DIR)/xprop/final/home_slice.v
	cd $(CHECKS_DIR)/xprop/final && $(CHECK_SIM) --top xprop_tb $(abspath checks/xprop_tb.sv) $(CHECK_CELLS) \
	  keitele_tsa.v home_slice.v > sim.log 2>&1 || { tail -30 sim.log; exit 1; }
	grep -q "^XPROP PASS" $(CHECKS_DIR)/xprop/final/sim.log || { tail -30 $(CHECKS_DIR)/xprop/final/sim.log; exit 1; }
	sed -n "s/^XPROP/xprop final:/p" $(CHECKS_DIR)/xprop/final/sim.log

# Flat timing of both routed levels
check-flat-timing:
	mkdir -p $(CHECKS_DIR)/flat_timing
	env FLAT_TOP_NETLIST=$(CHECK_TOP_DIR)/final.v FLAT_TOP_SPEF=$(CHECK_TOP_DIR)/final.spef \
	  FLAT_TILE_NETLIST=$(CHECK_TILE_DIR)/final.v FLAT_TILE_SPEF=$(CHECK_TILE_DIR)/final.spef \
	  FLAT_SDC=$(abspath constraints/keitele_tsa_func.sdc) FLAT_REPORT_DIR=$(CHECKS_DIR)/flat_timing \
	  $(CHECK_PNR) checks/flat_timing.tcl > $(CHECKS_DIR)/flat_timing/run.log 2>&1; \
	  status=$$?; grep "^flat timing\|^parasitics\|worst" $(CHECKS_DIR)/flat_timing/run.log || tail -20 $(CHECKS_DIR)/flat_timing/run.log; \
	  exit $$status

# Floorplan, threshold, pin, layer and scan targets
# check_targets LEVEL, STAGE, LAYOUT, REPORT NAME, more variables
check_targets = mkdir -p $(CHECKS_DIR)/targets; \
  env TARGETS_LEVEL=$(1) TARGETS_STAGE=$(2) TARGETS_LAYOUT=$(3) TARGETS_REPORT=$(CHECKS_DIR)/targets/$(4).txt $(5) \
  $(CHECK_PNR) checks/targets.tcl > $(CHECKS_DIR)/targets/$(4).log 2>&1; \
  status=$$?; grep -v "^\[\|^generated-by\|^read \|^wrote " $(CHECKS_DIR)/targets/$(4).log; exit $$status

check-targets: check-targets-home_slice check-targets-keitele_tsa

check-targets-home_slice: check-targets-home_slice-floorplan check-targets-home_slice-layout

check-targets-home_slice-floorplan:
	$(call check_targets,home_slice,floorplan,$(CHECK_TILE_DIR)/2_floorplan.odb,home_slice_floorplan)

check-targets-home_slice-layout:
	$(call check_targets,home_slice,layout,$(CHECK_TILE_LAYOUT),home_slice_layout)

# The top's chains run through the tiles' chains, whose lengths come from the tile's layout. That
# run is judged by the tile's own target, so only its summary is taken here.
CHECK_CHAINS_OUT = TARGETS_CHAINS_OUT=$(CHECKS_DIR)/targets/home_slice_chains.txt
CHECK_CHAINS_IN = TARGETS_TILE_CHAINS=$(CHECKS_DIR)/targets/home_slice_chains.txt

check-targets-keitele_tsa:
	rm -f $(CHECKS_DIR)/targets/home_slice_chains.txt
	-@($(call check_targets,home_slice,layout,$(CHECK_TILE_LAYOUT),home_slice_for_top,$(CHECK_CHAINS_OUT))) > /dev/null
	$(call check_targets,keitele_tsa,layout,$(CHECK_TOP_LAYOUT),keitele_tsa_layout,$(CHECK_CHAINS_IN))

# Continuous integration: the tile's floorplan and placement
check-targets-ci:
	$(call check_targets,home_slice,floorplan,$(CHECK_TILE_DIR)/2_floorplan.odb,home_slice_floorplan)
	$(call check_targets,home_slice,layout,$(CHECK_TILE_DIR)/5_place.odb,home_slice_placed)
