# The project's own checks beside sign-off: scan shift, four-state run, flat timing, layout targets, spare cells.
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
  check-targets-home_slice-layout check-targets-keitele_tsa check-targets-ci check-targets-cases \
  check-spares check-spares-home_slice check-spares-keitele_tsa check-spares-cases check-spares-release-1.2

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
# The RTL instantiates the kit's tie cells for REVISION: the bench's models of them
CHECK_TIE_MODELS = tb/TIEHIx1_ASAP7_75t_R.v tb/TIELOx1_ASAP7_75t_R.v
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
	cd $(CHECKS_DIR)/xprop/rtl && $(CHECK_SIM) --top xprop_tb $(abspath checks/xprop_tb.sv checks/kit_clock_gates.v $(CHECK_TIE_MODELS) $(CHECK_RTL)) \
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
# An item missed under a row of signoff/pending is printed as open and fails nothing; a row whose
# item is met fails.
CHECK_PENDING ?= signoff/pending

check_targets = mkdir -p $(CHECKS_DIR)/targets; \
  env TARGETS_PENDING=$(CHECK_PENDING) TARGETS_LEVEL=$(1) TARGETS_STAGE=$(2) TARGETS_LAYOUT=$(3) TARGETS_REPORT=$(CHECKS_DIR)/targets/$(4).txt $(5) \
  $(CHECK_PNR) checks/targets.tcl > $(CHECKS_DIR)/targets/$(4).log 2>&1; \
  status=$$?; grep -v "^\[\|^generated-by\|^read \|^wrote " $(CHECKS_DIR)/targets/$(4).log; exit $$status

check-targets: check-targets-home_slice check-targets-keitele_tsa

check-targets-home_slice: check-targets-home_slice-floorplan check-targets-home_slice-layout

# A change order keeps its base's floorplan
CHECK_TILE_FLOORPLAN ?= $(CHECK_TILE_DIR)/2_floorplan.odb

check-targets-home_slice-floorplan:
	$(call check_targets,home_slice,floorplan,$(CHECK_TILE_FLOORPLAN),home_slice_floorplan)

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

# Seen to fail: the tile's placed layout judged as a floorplan, whose repair buffers, port buffers
# and spares take it far over the utilization band, and a pending list that cannot be read
check-targets-cases:
	@out=$$($(call check_targets,home_slice,floorplan,$(CHECK_TILE_DIR)/5_place.odb,home_slice_placed_as_floorplan) 2>&1); \
	  echo "$$out"; echo "$$out" | grep -q "tile utilization .*FAIL$$" \
	  && echo "targets case placed_as_floorplan: PASS, fails as expected on the tile's utilization" \
	  || { echo "targets case placed_as_floorplan: FAIL, the utilization miss is not judged"; exit 1; }
	@out=$$($(MAKE) -s check-targets-home_slice-floorplan CHECK_PENDING=$(CHECKS_DIR)/no_such_list 2>&1); echo "$$out"; \
	  echo "$$out" | grep -q "cannot run, no pending list" \
	  && echo "targets case missing_pending: PASS, fails as expected without its pending list" \
	  || { echo "targets case missing_pending: FAIL, the check runs without its pending list"; exit 1; }

# Spare-cell clusters of each level's final layout against the plan
CHECK_SPARE_CELLS ?= flow/common/spare_cells.csv
CHECK_TILE_SPARES ?= flow/home_slice/spare_clusters.csv
CHECK_TOP_SPARES ?= flow/keitele_tsa/spare_clusters.csv

# REVISION of the top, read off its tie-cell pairs
CHECK_REVISION ?= 0x0104
check_revision = --revision-prefix u_ring_registers.u_revision.bit_pair --revision-value $(1)

# check_spares NAME, LAYOUT, CELL MIX, CLUSTERS, REPORT, more options
check_spares = $(PYTHON) checks/spares.py --level $(1) --def $(2) --mix $(3) --clusters $(4) \
  $(foreach lef,$(KIT_CELL_LEFS),--lef $(lef)) --report $(5) $(6)

# Both levels are judged even when the tile fails
check-spares:
	$(MAKE) -k check-spares-home_slice check-spares-keitele_tsa

# A change order lists the spares that it uses in its patch tables
CHECK_TILE_PATCH ?=
CHECK_TOP_PATCH ?=

check-spares-home_slice:
	@mkdir -p $(CHECKS_DIR)/spares/home_slice
	@$(call check_spares,home_slice,$(CHECK_TILE_DIR)/final.def,$(CHECK_SPARE_CELLS),$(CHECK_TILE_SPARES),\
	  $(CHECKS_DIR)/spares/home_slice/report.txt,$(if $(CHECK_TILE_PATCH),--patch $(CHECK_TILE_PATCH)))

check-spares-keitele_tsa:
	@mkdir -p $(CHECKS_DIR)/spares/keitele_tsa
	@$(call check_spares,keitele_tsa,$(CHECK_TOP_DIR)/final.def,$(CHECK_SPARE_CELLS),$(CHECK_TOP_SPARES),\
	  $(CHECKS_DIR)/spares/keitele_tsa/report.txt,--macro home_slice $(call check_revision,$(CHECK_REVISION)) \
	  $(if $(CHECK_TOP_PATCH),--patch $(CHECK_TOP_PATCH)))

# Seen to fail: small layouts against a plan of two clusters, and release 1.2's layouts against the
# plan, which hold no spares. A case passes when the check passes on it (EXPECT pass) or fails with EXPECT.
CHECK_SPARES_CASES = tests/cases/checks/spares
CHECK_SPARES_RELEASE ?= $(RELEASE_ROOT)/keitele-release-1.2/$(BUILD)

# spares_case NAME, LAYOUT, CELL MIX, CLUSTERS, EXPECT, more options
spares_case = out=$$($(call check_spares,$(1),$(2),$(3),$(4),$(CHECKS_DIR)/spares/cases/$(1).txt,$(6))); \
  status=$$?; echo "$$out"; \
  if [ "$(5)" = pass ]; then \
    [ $$status -eq 0 ] || { echo "spares case $(1): FAIL, the check fails"; exit 1; }; \
    echo "spares case $(1): PASS"; \
  else \
    [ $$status -ne 0 ] || { echo "spares case $(1): FAIL, expected \"$(5)\" but the check passes"; exit 1; }; \
    echo "$$out" | grep -qF -- "$(5)" || { echo "spares case $(1): FAIL, failed but not with \"$(5)\""; exit 1; }; \
    echo "spares case $(1): PASS, fails as expected with \"$(5)\""; \
  fi

check-spares-cases:
	@$(call spares_case,good,$(CHECK_SPARES_CASES)/good.def,$(CHECK_SPARES_CASES)/spare_cells.csv,\
	  $(CHECK_SPARES_CASES)/spare_clusters.csv,pass)
	@$(call spares_case,cluster_removed,$(CHECK_SPARES_CASES)/cluster_removed.def,$(CHECK_SPARES_CASES)/spare_cells.csv,\
	  $(CHECK_SPARES_CASES)/spare_clusters.csv,cluster c01: 14 of 14 planned cells missing)
	@$(call spares_case,output_loaded,$(CHECK_SPARES_CASES)/output_loaded.def,$(CHECK_SPARES_CASES)/spare_cells.csv,\
	  $(CHECK_SPARES_CASES)/spare_clusters.csv,spare_c01_nand2_0/Y has a load on net)
	@$(call spares_case,revision_good,$(CHECK_SPARES_CASES)/revision_good.def,$(CHECK_SPARES_CASES)/spare_cells.csv,\
	  $(CHECK_SPARES_CASES)/spare_clusters.csv,pass,$(call check_revision,0x0103))
	@$(call spares_case,revision_value,$(CHECK_SPARES_CASES)/revision_good.def,$(CHECK_SPARES_CASES)/spare_cells.csv,\
	  $(CHECK_SPARES_CASES)/spare_clusters.csv,REVISION reads 0x0103 from the pairs,\
	  $(call check_revision,0x0102))
	@$(call spares_case,revision_folded,$(CHECK_SPARES_CASES)/revision_folded.def,$(CHECK_SPARES_CASES)/spare_cells.csv,\
	  $(CHECK_SPARES_CASES)/spare_clusters.csv,revision bit 3: no output of the pair drives a net,\
	  $(call check_revision,0x0103))
	@$(call spares_case,revision_both_driven,$(CHECK_SPARES_CASES)/revision_both_driven.def,\
	  $(CHECK_SPARES_CASES)/spare_cells.csv,$(CHECK_SPARES_CASES)/spare_clusters.csv,revision bit 5: both cells,\
	  $(call check_revision,0x0103))
	@$(call spares_case,revision_split,$(CHECK_SPARES_CASES)/revision_split.def,$(CHECK_SPARES_CASES)/spare_cells.csv,\
	  $(CHECK_SPARES_CASES)/spare_clusters.csv,revision bit 12: pair not abutted in one row,\
	  $(call check_revision,0x0103))

check-spares-release-1.2:
	@$(call spares_case,release_1_2_home_slice,$(CHECK_SPARES_RELEASE)/home_slice-eco/final.def,$(CHECK_SPARE_CELLS),\
	  $(CHECK_TILE_SPARES),is in the layout)
	@$(call spares_case,release_1_2_keitele_tsa,$(CHECK_SPARES_RELEASE)/keitele_tsa/final.def,$(CHECK_SPARE_CELLS),\
	  $(CHECK_TOP_SPARES),is in the layout,--macro home_slice)
	@$(call spares_case,release_1_2_keitele_tsa_revision,$(CHECK_SPARES_RELEASE)/keitele_tsa/final.def,\
	  $(CHECK_SPARE_CELLS),$(CHECK_TOP_SPARES),none of the 32 revision cells,\
	  --macro home_slice $(call check_revision,$(CHECK_REVISION)))
