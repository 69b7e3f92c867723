# Release 1.2 at the top: the release's routed top, unchanged, with the changed tile's views,
# and its GDS merged with the changed tile's

TOP_ECO_DIR := $(abspath $(BUILD))/keitele_tsa-eco
TOP_ECO_REPORTS := $(TOP_ECO_DIR)/reports
TOP_ECO_LOGS := $(TOP_ECO_DIR)/logs
TOP_ECO_TILE := TILE_LEF=$(ECO_VIEWS)/home_slice.lef TILE_LIB_SLOW=$(ECO_VIEWS)/home_slice_slow.lib \
  TILE_LIB_FAST=$(ECO_VIEWS)/home_slice_fast.lib

.PHONY: keitele_tsa-eco views-keitele_tsa-eco check-eco-top-unchanged

$(TOP_ECO_DIR)/.dirs:
	mkdir -p $(TOP_ECO_REPORTS) $(TOP_ECO_LOGS)
	touch $@

# The top's abstract of the tile must not have changed, or the top would need a change order of
# its own
$(TOP_ECO_DIR)/final.odb: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(ECO_VIEW_FILES) flow/eco/top.tcl \
  flow/keitele_tsa/setup.tcl $(TOP_ECO_DIR)/.dirs
	cmp $(TILE_LEF) $(ECO_VIEWS)/home_slice.lef
	env TOP_DIR=$(TOP_ECO_DIR) TOP_REPORTS=$(TOP_ECO_REPORTS) $(TOP_ECO_TILE) ECO_TOP_START=$(TOP_DIR)/final.odb \
	  ECO_TOP_SPEF=$(TOP_DIR)/final.spef $(TOP_PNR) -log $(TOP_ECO_LOGS)/final.log flow/eco/top.tcl > /dev/null 2>&1 \
	  || (tail -40 $(TOP_ECO_LOGS)/final.log; exit 1)
	cat $(TOP_ECO_REPORTS)/final.summary

$(TOP_ECO_DIR)/final.def $(TOP_ECO_DIR)/final.v $(TOP_ECO_DIR)/final.spef: $(TOP_ECO_DIR)/final.odb

$(TOP_ECO_DIR)/final.gds: $(TOP_ECO_DIR)/final.def $(ECO_DIR)/final.gds flow/common/merge_gds.py
	$(GDS_MERGE) flow/common/merge_gds.py -rd def_file=$(TOP_ECO_DIR)/final.def \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(ECO_VIEWS)/home_slice.lef" -rd gds="$(KIT_GDS) $(ECO_DIR)/final.gds" \
	  -rd lyt=$(KIT_LYT) -rd out=$@ > $(TOP_ECO_LOGS)/gds.log 2>&1 || (tail -20 $(TOP_ECO_LOGS)/gds.log; exit 1)

keitele_tsa-eco: $(TOP_ECO_DIR)/final.gds

# The top's views with the changed tiles' timing, written and read back as the release's
TOP_ECO_VIEWS := $(TOP_ECO_DIR)/views
TOP_ECO_VIEW_FILES := $(addprefix $(TOP_ECO_VIEWS)/keitele_tsa,.lef $(TOP_CORNERS:%=_%.lib) $(TOP_MODES:%=_%.sdc))
TOP_ECO_ENV = TOP_DIR=$(TOP_ECO_DIR) TOP_REPORTS=$(TOP_ECO_REPORTS) TILE_VIEWS=$(ECO_VIEWS) $(TOP_ECO_TILE)

$(TOP_ECO_DIR)/timing_model.sdc: $(TOP_SDC) $(TOP_ECO_DIR)/.dirs
	grep -v set_driving_cell $(TOP_SDC) > $@

top_eco_views = mkdir -p $(TOP_ECO_VIEWS) && env $(TOP_ECO_ENV) VIEW_STEP=$(1) $(TOP_PNR) -log $(TOP_ECO_LOGS)/views_$(1).log \
  flow/keitele_tsa/views.tcl > /dev/null 2>&1 || (tail -20 $(TOP_ECO_LOGS)/views_$(1).log; exit 1)

TOP_ECO_VIEW_INPUTS := $(TOP_ECO_DIR)/final.odb $(TOP_ECO_DIR)/final.gds $(TOP_ECO_DIR)/timing_model.sdc \
  flow/keitele_tsa/views.tcl flow/views/mode_sdc.tcl

$(TOP_ECO_VIEWS)/keitele_tsa.lef: $(TOP_ECO_VIEW_INPUTS)
	$(call top_eco_views,abstract)

$(TOP_ECO_VIEWS)/keitele_tsa_%.lib: $(TOP_ECO_VIEW_INPUTS)
	$(call top_eco_views,$*)

$(TOP_ECO_VIEWS)/keitele_tsa_%.sdc: $(TOP_ECO_VIEW_INPUTS)
	$(call top_eco_views,$*)
	@cat $(TOP_ECO_REPORTS)/views_$*.summary

$(TOP_ECO_REPORTS)/views_read_%.summary: $(TOP_ECO_VIEW_FILES) $(ECO_VIEW_FILES) flow/views/read_views.tcl
	rm -f $@
	env READ_DESIGN=keitele_tsa READ_VIEWS=$(TOP_ECO_VIEWS) READ_CORNER=$* READ_MACROS=home_slice \
	  READ_MACRO_VIEWS=$(ECO_VIEWS) READ_SUMMARY=$@ $(TOP_PNR) -log $(TOP_ECO_LOGS)/views_read_$*.log \
	  flow/views/read_views.tcl > /dev/null 2>&1 || (tail -20 $(TOP_ECO_LOGS)/views_read_$*.log; exit 1)
	@cat $@

$(TOP_ECO_REPORTS)/views_read_gds.summary: $(TOP_ECO_VIEWS)/keitele_tsa.lef $(TOP_ECO_DIR)/final.gds flow/views/read_gds.py
	rm -f $@ $@.part
	$(GDS_READ) flow/views/read_gds.py -rd design=keitele_tsa -rd gds=$(TOP_ECO_VIEWS)/keitele_tsa.gds \
	  -rd final_gds=$(TOP_ECO_DIR)/final.gds -rd lef=$(TOP_ECO_VIEWS)/keitele_tsa.lef -rd lyt=$(KIT_LYT) -rd kit_gds="$(KIT_GDS)" \
	  -rd top_layer=M9 -rd summary=$@.part > $(TOP_ECO_LOGS)/views_read_gds.log 2>&1 \
	  || (cat $(TOP_ECO_LOGS)/views_read_gds.log; exit 1)
	mv $@.part $@
	@cat $@

views-keitele_tsa-eco: $(TOP_ECO_DIR)/final.gds $(TOP_ECO_VIEW_FILES) $(TOP_CORNERS:%=$(TOP_ECO_REPORTS)/views_read_%.summary) \
  $(TOP_ECO_REPORTS)/views_read_gds.summary

# The top's layout, netlist and parasitics against release 1.1's, byte for byte. The sign-off's
# frozen check takes no start that equals the final layout, so this stands in for its layout kinds.
ECO_TOP_RELEASE ?= $(TOP_DIR)

check-eco-top-unchanged: $(TOP_ECO_DIR)/final.odb
	@for file in final.def final.v final.spef; do \
	  cmp $(ECO_TOP_RELEASE)/$$file $(TOP_ECO_DIR)/$$file \
	  || { echo "top change order: FAIL, $$file differs from release 1.1"; exit 1; }; done
	@echo "top change order: PASS, final.def, final.v and final.spef equal release 1.1's"

# The project's own checks and the static drop on the change order's layouts, each in a folder
# of its own
ECO_CHECKS = CHECK_TILE_DIR=$(ECO_DIR) CHECK_TOP_DIR=$(TOP_ECO_DIR) CHECKS_DIR=$(abspath $(BUILD))/checks-eco \
  CHECK_RTL="$(sort $(TOP_RTL) $(ECO_RTL))" CHECK_SYNTH="$(TOP_DIR)/synth.v $(ECO_DIR)/synth.v"
ECO_IR = IR_DIR=$(abspath $(BUILD))/ir-eco IR_BUILD_home_slice=$(ECO_DIR) IR_BUILD_keitele_tsa=$(TOP_ECO_DIR) \
  IR_TILE_VIEWS=$(ECO_VIEWS) IR_TILE_RECORD=home_slice-eco ACTIVITY_DIR=$(abspath $(BUILD))/activity-eco \
  ACTIVITY_TILE_NETLIST=$(ECO_DIR)/final.v ACTIVITY_TOP_NETLIST=$(TOP_ECO_DIR)/final.v \
  ACTIVITY_BENCH_LIST=eco/tb/keitele_tsa_tb.f

.PHONY: check-eco ir-eco

check-eco: check-eco-top-unchanged
	$(MAKE) -k $(ECO_CHECKS) check-scan check-xprop check-flat-timing check-targets-home_slice-layout \
	  check-targets-keitele_tsa

ir-eco:
	$(MAKE) $(ECO_IR) ir

# Whole sign-off of both configurations of the change order, tile first, then the own checks and
# the drop. A release runs with SIGNOFF_FLAGS=--release.
.PHONY: signoff-eco signoff-home_slice-eco signoff-keitele_tsa-eco release-1.2

signoff-eco: signoff-home_slice-eco signoff-keitele_tsa-eco
	$(MAKE) check-eco ir-eco

signoff-home_slice-eco: views-home_slice-eco
	signoff run signoff/home_slice-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-keitele_tsa-eco: views-keitele_tsa-eco signoff-home_slice-eco
	signoff run signoff/keitele_tsa-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Release 1.2 from a clean checkout: release 1.1's layouts and views, the change order on them,
# and the release sign-off of the change order
release-1.2:
	$(MAKE) views
	$(MAKE) signoff-eco SIGNOFF_FLAGS=--release
