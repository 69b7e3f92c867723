# Top keitele_tsa: synthesis with the tile as a black box, layout stages with a database each,
# final DEF, GDS merged with the tile's, and a picture.
# A stage runs again when the content of its inputs changes (stamp files hold their sums).

include flow/common/platform.mk

TOP_DIR := $(abspath $(BUILD))/keitele_tsa
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_LOGS := $(TOP_DIR)/logs
TOP_REPORTS := $(TOP_DIR)/reports
TOP_STAMP = tclsh flow/common/stamp.tcl
TOP_TIME = /usr/bin/time -f "%e s %M kB" -o $(TOP_REPORTS)/$(1).time

# The top runs on four threads, pinned, whatever the tile uses. The stage rules call the
# layout tool with TOP_THREADS rather than a target-specific THREADS, which make would hand on
# to the tile's rules as prerequisites.
TOP_THREADS ?= 4

TOP_RTL := rtl/keitele_tsa.v rtl/cluster_port.v rtl/request_queue.v rtl/tag_hash.v \
  rtl/request_allocator.v rtl/grant_allocator.v rtl/round_robin_arbiter.v rtl/ring_node.v \
  rtl/top_ring_registers.v rtl/revision_cells.v rtl/synchronizer.v rtl/reset_synchronizer.v rtl/clock_gate.v
TOP_SDC := constraints/keitele_tsa_func.sdc
TOP_SHIFT_SDC := constraints/keitele_tsa_shift.sdc
# The clock report reads the final layout and is no input of a stage
TOP_TCL := $(wildcard flow/keitele_tsa/*.tcl) $(filter-out flow/common/clock_report.tcl,$(wildcard flow/common/*.tcl)) \
  flow/common/spare_cells.csv \
  flow/keitele_tsa/spare_clusters.csv

# Tile abstract and timing views from the tile's flow
TILE_VIEWS ?= $(abspath $(BUILD))/home_slice/views
TILE_LEF ?= $(TILE_VIEWS)/home_slice.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/home_slice_slow.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/home_slice_fast.lib
TILE_GDS ?= $(abspath $(BUILD))/home_slice/final.gds

# Floorplan and placement settings
# The spine carries about 810 wires the length of the die (eight request buses of 60, eight grant
# buses of 25, 128 accepts and pops) on M2, M4 and M6, some 38 usable tracks per um with a quarter
# kept for detailed routing and half of M2 left to the cells. At about 60% of the tracks for the
# buses that gives 35 um, 130 rows; the floorplan adds up to seven rows to put the north tiles'
# pins on tracks.
SPINE_ROWS ?= 130
PLACE_DENSITY ?= 0.35

# AO332 cells put pins A1 and B3 on neighbouring M2 tracks, and the router left a
# short between them in the spine: the top does without them.
TOP_DONT_USE := $(KIT_DONT_USE) AO332*_ASAP7*

export TOP_DONT_USE TOP_DIR TOP_REPORTS TOP_SDC TOP_SHIFT_SDC TILE_LEF TILE_LIB_SLOW TILE_LIB_FAST SPINE_ROWS PLACE_DENSITY
export FLOW_COMMON := $(abspath flow/common)
export PLATFORM_DIR

.PHONY: FORCE keitele_tsa-synth keitele_tsa-floorplan keitele_tsa-place keitele_tsa-cts \
  keitele_tsa-global-route keitele_tsa-route keitele_tsa-final views-keitele_tsa picture-keitele_tsa
FORCE:

$(TOP_DIR)/.dirs:
	mkdir -p $(TOP_STAMPS) $(TOP_LOGS) $(TOP_REPORTS)
	touch $@

# Synthesis
$(TOP_STAMPS)/synth.sum: $(TOP_DIR)/.dirs FORCE
	@$(TOP_STAMP) $@ -text "$(SYNTH_VERSION) $(KIT_LIBS_SS) $(TOP_DONT_USE) $(TOP_THREADS)" \
	  $(SYNTH_SCRIPT) $(TOP_RTL) $(TOP_SDC) $(TILE_LIB_SLOW)

$(TOP_DIR)/synth.v: $(TOP_STAMPS)/synth.sum
	rm -rf $(TOP_DIR)/synth_stages
	$(call TOP_TIME,synth) env SYNTH_TOP=keitele_tsa SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_REPORTS) \
	  SYNTH_LIBS="$(KIT_LIBS_SS) $(TILE_LIB_SLOW)" SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_RTL="$(TOP_RTL)" \
	  SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(TOP_DIR)/synth_stages THREADS=$(TOP_THREADS) \
	  $(SYNTH) > $(TOP_LOGS)/synth.log 2>&1 || (tail -30 $(TOP_LOGS)/synth.log; exit 1)

keitele_tsa-synth: $(TOP_DIR)/synth.v

# Layout stages: each reads the database before it and writes its own
# top_stage NAME, INPUT FILES, SCRIPT
define top_stage
$(TOP_STAMPS)/$(1).sum: $(2) $(TOP_DIR)/.dirs FORCE
	@$$(TOP_STAMP) $$@ -text "$$(PNR_VERSION) $$(KIT_LIBS_SS) $$(KIT_LIBS_FF) $$(TOP_DONT_USE) $$(TOP_THREADS) $$(SPINE_ROWS) $$(PLACE_DENSITY)" \
	  $(2) $(3) $$(TOP_TCL) $$(TOP_SDC) $$(TILE_LEF) $$(TILE_LIB_SLOW) $$(TILE_LIB_FAST) \
	  $$(wildcard tools/hooks/keitele_tsa_*.tcl)

$(TOP_DIR)/$(1).odb: $(TOP_STAMPS)/$(1).sum
	$$(call TOP_TIME,$(1)) $$(TOP_PNR) -log $$(TOP_LOGS)/$(1).log $(3) > /dev/null 2>&1 \
	  || (tail -40 $$(TOP_LOGS)/$(1).log; exit 1)
	@cat $$(TOP_REPORTS)/$(1).time
endef

$(eval $(call top_stage,2_floorplan,$(TOP_DIR)/synth.v,flow/keitele_tsa/floorplan.tcl))
$(eval $(call top_stage,3_scan,$(TOP_DIR)/2_floorplan.odb,flow/keitele_tsa/scan.tcl))
$(eval $(call top_stage,4_pdn,$(TOP_DIR)/3_scan.odb,flow/keitele_tsa/pdn.tcl))
$(eval $(call top_stage,5_place,$(TOP_DIR)/4_pdn.odb,flow/keitele_tsa/place.tcl))
$(eval $(call top_stage,6_cts,$(TOP_DIR)/5_place.odb,flow/keitele_tsa/cts.tcl))
$(eval $(call top_stage,7_global_route,$(TOP_DIR)/6_cts.odb,flow/keitele_tsa/global_route.tcl))
$(eval $(call top_stage,8_detail_route,$(TOP_DIR)/7_global_route.odb,flow/keitele_tsa/detail_route.tcl))
$(eval $(call top_stage,9_eco,$(TOP_DIR)/8_detail_route.odb,flow/keitele_tsa/eco.tcl))
$(eval $(call top_stage,10_fill,$(TOP_DIR)/9_eco.odb,flow/keitele_tsa/fill.tcl))
$(eval $(call top_stage,final,$(TOP_DIR)/10_fill.odb,flow/keitele_tsa/final.tcl))

keitele_tsa-floorplan: $(TOP_DIR)/2_floorplan.odb
keitele_tsa-place: $(TOP_DIR)/5_place.odb
keitele_tsa-cts: $(TOP_DIR)/6_cts.odb
keitele_tsa-global-route: $(TOP_DIR)/7_global_route.odb
keitele_tsa-route: $(TOP_DIR)/8_detail_route.odb
keitele_tsa-final: $(TOP_DIR)/final.odb

# Shift-mode timing of the final layout
$(TOP_REPORTS)/final_shift.summary: $(TOP_DIR)/final.odb $(TOP_SHIFT_SDC) flow/keitele_tsa/shift_timing.tcl
	$(TOP_PNR) -log $(TOP_LOGS)/shift_timing.log flow/keitele_tsa/shift_timing.tcl > /dev/null 2>&1 \
	  || (tail -40 $(TOP_LOGS)/shift_timing.log; exit 1)

$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb
$(TOP_DIR)/power_sources.toml: $(TOP_DIR)/4_pdn.odb

# GDS: the kit's cells and the tile's GDS merged under the routed DEF
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TILE_GDS) flow/common/merge_gds.py
	$(call TOP_TIME,gds) $(GDS_MERGE) flow/common/merge_gds.py -rd def_file=$(TOP_DIR)/final.def \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(TILE_LEF)" -rd gds="$(KIT_GDS) $(TILE_GDS)" -rd lyt=$(KIT_LYT) \
	  -rd out=$@ > $(TOP_LOGS)/gds.log 2>&1 || (tail -20 $(TOP_LOGS)/gds.log; exit 1)

# Picture of the routed top
$(TOP_DIR)/layout.png: $(TOP_DIR)/final.def flow/keitele_tsa/picture.tcl
	env PICTURE_DEF=$(TOP_DIR)/final.def PICTURE=$@ PICTURE_WIDTH=1600 TILE_LEF=$(TILE_LEF) \
	  $(TOP_PICTURE) flow/keitele_tsa/picture.tcl > $(TOP_LOGS)/picture.log 2>&1 \
	  || (tail -20 $(TOP_LOGS)/picture.log; exit 1)

picture-keitele_tsa: $(TOP_DIR)/layout.png

# Views: abstract, netlist, parasitics and layout from one session, Liberty from one a corner,
# and the SDC of each mode from one a mode
TOP_VIEWS := $(TOP_DIR)/views
TOP_CORNERS := slow typical fast
TOP_MODES := func shift
TOP_VIEW_FILES := $(addprefix $(TOP_VIEWS)/keitele_tsa,.lef $(TOP_CORNERS:%=_%.lib) $(TOP_MODES:%=_%.sdc))
TILE_VIEW_FILES := $(TILE_LEF) $(foreach corner,$(TOP_CORNERS),$(TILE_VIEWS)/home_slice_$(corner).lib)
export TILE_VIEWS

$(TOP_DIR)/timing_model.sdc: $(TOP_SDC) $(TOP_DIR)/.dirs
	grep -v set_driving_cell $(TOP_SDC) > $@

$(TOP_STAMPS)/views.sum: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/timing_model.sdc FORCE
	@$(TOP_STAMP) $@ -text "$(PNR_VERSION) $(TOP_PNR) $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF)" \
	  $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/timing_model.sdc $(TOP_SDC) $(TOP_SHIFT_SDC) \
	  flow/keitele_tsa/views.tcl flow/views/mode_sdc.tcl $(TILE_VIEW_FILES)

top_views = mkdir -p $(TOP_VIEWS) && env VIEW_STEP=$(1) $(TOP_PNR) -log $(TOP_LOGS)/views_$(1).log \
  flow/keitele_tsa/views.tcl > /dev/null 2>&1 || (tail -20 $(TOP_LOGS)/views_$(1).log; exit 1)

$(TOP_VIEWS)/keitele_tsa.lef: $(TOP_STAMPS)/views.sum
	$(call top_views,abstract)

$(TOP_VIEWS)/keitele_tsa_%.lib: $(TOP_STAMPS)/views.sum
	$(call top_views,$*)

$(TOP_VIEWS)/keitele_tsa_%.sdc: $(TOP_STAMPS)/views.sum
	$(call top_views,$*)
	@cat $(TOP_REPORTS)/views_$*.summary

# Every view read back without the sign-off helper, in a session a corner
$(TOP_REPORTS)/views_read_%.summary: $(TOP_VIEW_FILES) $(TILE_VIEW_FILES) flow/views/read_views.tcl
	rm -f $@
	env READ_DESIGN=keitele_tsa READ_VIEWS=$(TOP_VIEWS) READ_CORNER=$* READ_MACROS=home_slice \
	  READ_MACRO_VIEWS=$(TILE_VIEWS) READ_SUMMARY=$@ $(TOP_PNR) -log $(TOP_LOGS)/views_read_$*.log \
	  flow/views/read_views.tcl > /dev/null 2>&1 || (tail -20 $(TOP_LOGS)/views_read_$*.log; exit 1)
	@cat $@

# The GDS view against the abstract's outline, the layers up to the top's top metal (M9, the
# grid's) and the cells it references, the tile's among them
$(TOP_REPORTS)/views_read_gds.summary: $(TOP_VIEWS)/keitele_tsa.lef $(TOP_DIR)/final.gds flow/views/read_gds.py
	rm -f $@
	$(GDS_READ) flow/views/read_gds.py -rd design=keitele_tsa -rd gds=$(TOP_VIEWS)/keitele_tsa.gds \
	  -rd final_gds=$(TOP_DIR)/final.gds -rd lef=$(TOP_VIEWS)/keitele_tsa.lef -rd lyt=$(KIT_LYT) -rd kit_gds="$(KIT_GDS)" \
	  -rd top_layer=M9 -rd summary=$@.part > $(TOP_LOGS)/views_read_gds.log 2>&1 || (cat $(TOP_LOGS)/views_read_gds.log; exit 1)
	mv $@.part $@
	@cat $@

views-keitele_tsa: $(TOP_DIR)/final.def $(TOP_DIR)/final.gds $(TOP_DIR)/layout.png $(TOP_DIR)/power_sources.toml \
  $(TOP_REPORTS)/final_shift.summary $(TOP_VIEW_FILES) $(TOP_CORNERS:%=$(TOP_REPORTS)/views_read_%.summary) \
  $(TOP_REPORTS)/views_read_gds.summary
