# Tile home_slice: synthesis, layout stages with a database each, views, picture and equivalence.
# A stage runs again when the content of its inputs changes (stamp files hold their sums).

include flow/common/platform.mk

HS_DIR := $(abspath $(BUILD))/home_slice
HS_STAMPS := $(HS_DIR)/stamps
HS_LOGS := $(HS_DIR)/logs
HS_REPORTS := $(HS_DIR)/reports
HS_STAMP = tclsh flow/common/stamp.tcl
HS_TIME = /usr/bin/time -f "%e s %M kB" -o $(HS_REPORTS)/$(1).time

# The tile runs on eight threads, pinned, whichever target starts its rules. The stamps hold
# the count, so a new one redoes the tile.
HS_THREADS ?= 8

HS_RTL := rtl/home_slice.v rtl/slice_input.v rtl/flow_table.v rtl/slice_lookup.v rtl/slice_update.v \
  rtl/waiter_table.v rtl/replay_search.v rtl/grant_queue.v rtl/slice_status.v rtl/slice_ring.v \
  rtl/ring_node.v rtl/synchronizer.v rtl/clock_gate.v
HS_SDC := constraints/home_slice_func.sdc
HS_SHIFT_SDC := constraints/home_slice_shift.sdc
HS_COMMON_TCL := flow/common/platform.tcl

export HS_DIR HS_REPORTS HS_SDC HS_SHIFT_SDC

.PHONY: FORCE home_slice-synth home_slice-floorplan home_slice-place home_slice-cts home_slice-route \
  home_slice-final views-home_slice picture-home_slice equiv-home_slice check-equiv-1.4 home_slice-ci clean-home_slice
FORCE:

$(HS_DIR)/.dirs:
	mkdir -p $(HS_STAMPS) $(HS_LOGS) $(HS_REPORTS) $(HS_DIR)/views
	touch $@

# Synthesis
$(HS_STAMPS)/synth.sum: $(HS_DIR)/.dirs FORCE
	@$(HS_STAMP) $@ -text "$(SYNTH_VERSION) $(SYNTH) $(KIT_LIBS_SS) $(KIT_DONT_USE) $(HS_THREADS)" \
	  $(SYNTH_SCRIPT) $(HS_RTL) $(HS_SDC)

$(HS_DIR)/synth.v: $(HS_STAMPS)/synth.sum
	rm -rf $(HS_DIR)/synth_stages
	$(call HS_TIME,synth) env SYNTH_TOP=home_slice SYNTH_NETLIST=$@ SYNTH_REPORTS=$(HS_REPORTS) \
	  SYNTH_LIBS="$(KIT_LIBS_SS)" SYNTH_DONT_USE="$(KIT_DONT_USE)" SYNTH_RTL="$(HS_RTL)" \
	  SYNTH_SDC=$(HS_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(HS_DIR)/synth_stages THREADS=$(HS_THREADS) \
	  $(SYNTH) > $(HS_LOGS)/synth.log 2>&1 || (tail -30 $(HS_LOGS)/synth.log; exit 1)

home_slice-synth: $(HS_DIR)/synth.v

# Layout stages: each reads the database before it and writes its own
export FLOW_COMMON := $(abspath flow/common)
export PLATFORM_DIR

# hs_stage NAME, INPUT FILES, SCRIPT
define hs_stage
$(HS_STAMPS)/$(1).sum: $(2) $(HS_DIR)/.dirs FORCE
	@$$(HS_STAMP) $$@ -text "$$(PNR_VERSION) $$(HS_PNR) $$(KIT_LIBS_SS) $$(KIT_LIBS_FF) $$(KIT_DONT_USE)" \
	  $(2) $(3) $$(HS_COMMON_TCL) $$(HS_SDC) $$(wildcard tools/hooks/$(1).tcl)

$(HS_DIR)/$(1).odb: $(HS_STAMPS)/$(1).sum
	$$(call HS_TIME,$(1)) $$(HS_PNR) -log $$(HS_LOGS)/$(1).log $(3) > /dev/null 2>&1 \
	  || (tail -40 $$(HS_LOGS)/$(1).log; exit 1)
	@cat $$(HS_REPORTS)/$(1).time
endef

$(eval $(call hs_stage,2_floorplan,$(HS_DIR)/synth.v flow/common/scan.tcl flow/home_slice/pins.tcl,flow/home_slice/floorplan.tcl))
$(eval $(call hs_stage,3_pdn,$(HS_DIR)/2_floorplan.odb,flow/home_slice/pdn.tcl))
$(eval $(call hs_stage,4_scan,$(HS_DIR)/3_pdn.odb flow/common/scan.tcl flow/home_slice/pins.tcl,flow/home_slice/scan.tcl))
$(eval $(call hs_stage,5_place,$(HS_DIR)/4_scan.odb flow/common/spares.tcl flow/common/spare_cells.csv flow/home_slice/spare_clusters.csv,flow/home_slice/place.tcl))
$(eval $(call hs_stage,6_cts,$(HS_DIR)/5_place.odb flow/common/clock_tree.tcl flow/common/scan.tcl,flow/home_slice/cts.tcl))
$(eval $(call hs_stage,7_grt,$(HS_DIR)/6_cts.odb,flow/home_slice/grt.tcl))
$(eval $(call hs_stage,8_route,$(HS_DIR)/7_grt.odb,flow/home_slice/route.tcl))
$(eval $(call hs_stage,9_eco,$(HS_DIR)/8_route.odb,flow/home_slice/eco.tcl))
$(eval $(call hs_stage,final,$(HS_DIR)/9_eco.odb flow/common/census.tcl,flow/home_slice/final.tcl))

home_slice-floorplan: $(HS_DIR)/3_pdn.odb
home_slice-place: $(HS_DIR)/5_place.odb
home_slice-cts: $(HS_DIR)/6_cts.odb
home_slice-route: $(HS_DIR)/9_eco.odb

$(HS_DIR)/final.def $(HS_DIR)/final.v: $(HS_DIR)/final.odb

# GDS of the final layout with the kit's cells
$(HS_STAMPS)/gds.sum: $(HS_DIR)/final.def FORCE
	@$(HS_STAMP) $@ -text "$(GDS_MERGE) $(KIT_GDS) $(KIT_CELL_LEFS)" $(HS_DIR)/final.def flow/common/merge_gds.py

$(HS_DIR)/final.gds: $(HS_STAMPS)/gds.sum
	$(call HS_TIME,gds) $(GDS_MERGE) flow/common/merge_gds.py -rd def_file=$(HS_DIR)/final.def \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" -rd gds="$(KIT_GDS)" -rd lyt=$(KIT_LYT) -rd out=$@ \
	  > $(HS_LOGS)/gds.log 2>&1 || (tail -20 $(HS_LOGS)/gds.log; exit 1)

home_slice-final: $(HS_DIR)/final.gds

# Views: abstract, netlist, parasitics and layout from one session, Liberty from one a corner,
# and the SDC of each mode from one a mode
HS_VIEWS := $(HS_DIR)/views
HS_CORNERS := slow typical fast
HS_MODES := func shift
HS_VIEW_FILES := $(addprefix $(HS_VIEWS)/home_slice,.lef $(HS_CORNERS:%=_%.lib) $(HS_MODES:%=_%.sdc))

$(HS_DIR)/timing_model.sdc: $(HS_SDC) $(HS_DIR)/.dirs
	grep -v set_driving_cell $(HS_SDC) > $@

$(HS_STAMPS)/views.sum: $(HS_DIR)/final.odb $(HS_DIR)/final.gds $(HS_DIR)/timing_model.sdc FORCE
	@$(HS_STAMP) $@ -text "$(PNR_VERSION) $(HS_PNR) $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF)" \
	  $(HS_DIR)/final.odb $(HS_DIR)/final.gds $(HS_DIR)/timing_model.sdc $(HS_SDC) $(HS_SHIFT_SDC) \
	  flow/home_slice/views.tcl flow/views/mode_sdc.tcl

hs_views = $(call HS_TIME,views_$(1)) env VIEW_STEP=$(1) $(HS_PNR) -log $(HS_LOGS)/views_$(1).log \
  flow/home_slice/views.tcl > /dev/null 2>&1 || (tail -20 $(HS_LOGS)/views_$(1).log; exit 1)

$(HS_VIEWS)/home_slice.lef: $(HS_STAMPS)/views.sum
	$(call hs_views,abstract)

$(HS_VIEWS)/home_slice_%.lib: $(HS_STAMPS)/views.sum
	$(call hs_views,$*)

$(HS_VIEWS)/home_slice_%.sdc: $(HS_STAMPS)/views.sum
	$(call hs_views,$*)
	@cat $(HS_REPORTS)/views_$*.summary

# Every view read back without the sign-off helper, in a session a corner
$(HS_REPORTS)/views_read_%.summary: $(HS_VIEW_FILES) flow/views/read_views.tcl
	rm -f $@
	env READ_DESIGN=home_slice READ_VIEWS=$(HS_VIEWS) READ_CORNER=$* READ_MACROS= READ_MACRO_VIEWS= READ_SUMMARY=$@ \
	  $(HS_PNR) -log $(HS_LOGS)/views_read_$*.log flow/views/read_views.tcl > /dev/null 2>&1 \
	  || (tail -20 $(HS_LOGS)/views_read_$*.log; exit 1)
	@cat $@

# The GDS view against the abstract's outline, the layers up to the tile's top metal (M6, the
# grid's and the router's) and the cells it references
$(HS_REPORTS)/views_read_gds.summary: $(HS_VIEWS)/home_slice.lef $(HS_DIR)/final.gds flow/views/read_gds.py
	rm -f $@
	$(GDS_READ) flow/views/read_gds.py -rd design=home_slice -rd gds=$(HS_VIEWS)/home_slice.gds \
	  -rd final_gds=$(HS_DIR)/final.gds -rd lef=$(HS_VIEWS)/home_slice.lef -rd lyt=$(KIT_LYT) -rd kit_gds="$(KIT_GDS)" \
	  -rd top_layer=M6 -rd summary=$@.part > $(HS_LOGS)/views_read_gds.log 2>&1 || (cat $(HS_LOGS)/views_read_gds.log; exit 1)
	mv $@.part $@
	@cat $@

views-home_slice: $(HS_VIEW_FILES) $(HS_CORNERS:%=$(HS_REPORTS)/views_read_%.summary) $(HS_REPORTS)/views_read_gds.summary

# Picture of the routed tile
$(HS_DIR)/home_slice.png: $(HS_DIR)/final.def flow/common/picture.tcl
	PICTURE_DEF=$(HS_DIR)/final.def PICTURE_FILE=$@ PICTURE_WIDTH=1600 \
	  $(HS_PICTURE) flow/common/picture.tcl > $(HS_LOGS)/picture.log 2>&1 || (tail -20 $(HS_LOGS)/picture.log; exit 1)

picture-home_slice: $(HS_DIR)/home_slice.png

# Equivalence of the placed and the final netlists with the RTL, scan held off. The checker takes
# no path through a link and no inputs in its working folder: it runs in the real build folder,
# with its inputs one folder below.
HS_EQUIV := $(realpath $(shell mkdir -p $(BUILD) && echo $(BUILD)))/home_slice/equiv

$(HS_STAMPS)/reference.sum: $(HS_DIR)/.dirs FORCE
	@$(HS_STAMP) $@ -text "$(SYNTH_VERSION) $(EQUIV_REFERENCE) $(KIT_LIBS_SS)" $(HS_RTL)

$(HS_EQUIV)/reference/ref.v: $(HS_STAMPS)/reference.sum
	mkdir -p $(@D)
	$(EQUIV_REFERENCE) --top home_slice $(addprefix --lib ,$(KIT_LIBS_SS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(HS_RTL) > $(HS_LOGS)/reference.log 2>&1 \
	  || (tail -20 $(HS_LOGS)/reference.log; exit 1)

$(HS_DIR)/5_place.v: $(HS_DIR)/5_place.odb

# hs_equiv NAME, NETLIST
define hs_equiv
$(HS_STAMPS)/equiv_$(1).sum: $(2) $(HS_EQUIV)/reference/ref.v FORCE
	@$$(HS_STAMP) $$@ -text "$$(EQUIV_VERSION) $$(EQUIV) $$(KIT_LIBS_SS) $$(HS_THREADS)" $(2) $(HS_EQUIV)/reference/ref.v \
	  $(HS_DIR)/synth.v $$(EQUIV_JOBS)/home_slice.yaml.in $$(EQUIV_JOBS)/drop_port.tcl

$(HS_EQUIV)/$(1)/passed: $(HS_STAMPS)/equiv_$(1).sum
	rm -rf $(HS_EQUIV)/$(1)
	mkdir -p $(HS_EQUIV)/$(1)/in
	cp $(HS_EQUIV)/reference/ref.v $(HS_EQUIV)/reference/ref.v.boxes $(HS_EQUIV)/$(1)/in/
	cp -r $(HS_DIR)/synth_stages $(HS_EQUIV)/$(1)/in/stages
	tclsh $$(EQUIV_JOBS)/drop_port.tcl $(2) $(HS_EQUIV)/$(1)/in/netlist.v scan_out
	sed -e "s|@LIBERTY@|$$(HS_EQUIV_LIBS)|" -e 's|@THREADS@|$$(HS_THREADS)|' \
	  $$(EQUIV_JOBS)/home_slice.yaml.in > $(HS_EQUIV)/$(1)/job.yaml
	cd $(HS_EQUIV)/$(1) && $$(call HS_TIME,equiv_$(1)) $$(EQUIV) --config job.yaml > run.log 2>&1 \
	  || (tail -30 run.log; exit 1)
	tail -3 $(HS_EQUIV)/$(1)/run.log
	touch $$@
endef
hs_comma := ,
hs_empty :=
hs_space := $(hs_empty) $(hs_empty)
HS_EQUIV_LIBS = $(subst $(hs_space),$(hs_comma)$(hs_space),$(strip $(KIT_LIBS_SS)))

$(eval $(call hs_equiv,5_place,$(HS_DIR)/5_place.v))
$(eval $(call hs_equiv,final,$(HS_DIR)/final.v))

equiv-home_slice: $(HS_EQUIV)/5_place/passed $(HS_EQUIV)/final/passed

# The tile's synthesized netlist against release 1.4's RTL, whose function release 1.5 keeps
# register for register: a reference of that commit's RTL, taken from git, and the same checker
HS_RELEASE_1_4 := 3241fcd
HS_EQUIV_1_4 := $(HS_EQUIV)/release_1_4

$(HS_EQUIV_1_4)/reference/ref.v: $(HS_DIR)/.dirs
	rm -rf $(HS_EQUIV_1_4)/rtl $(@D)
	mkdir -p $(HS_EQUIV_1_4)/rtl $(@D)
	for file in $(HS_RTL); do git show $(HS_RELEASE_1_4):$$file > $(HS_EQUIV_1_4)/$$file || exit 1; done
	$(EQUIV_REFERENCE) --top home_slice $(addprefix --lib ,$(KIT_LIBS_SS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(addprefix $(HS_EQUIV_1_4)/,$(HS_RTL)) > $(HS_LOGS)/reference_1_4.log 2>&1 \
	  || (tail -20 $(HS_LOGS)/reference_1_4.log; exit 1)

$(HS_STAMPS)/equiv_1_4.sum: $(HS_DIR)/synth.v $(HS_EQUIV_1_4)/reference/ref.v FORCE
	@$(HS_STAMP) $@ -text "$(EQUIV_VERSION) $(EQUIV) $(KIT_LIBS_SS) $(HS_THREADS) $(HS_RELEASE_1_4)" $(HS_DIR)/synth.v \
	  $(HS_EQUIV_1_4)/reference/ref.v $(EQUIV_JOBS)/release_1_4.yaml.in $(EQUIV_JOBS)/drop_port.tcl $(EQUIV_JOBS)/differences.py

$(HS_EQUIV_1_4)/synth/passed: $(HS_STAMPS)/equiv_1_4.sum
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(HS_EQUIV_1_4)/reference/ref.v $(HS_EQUIV_1_4)/reference/ref.v.boxes $(@D)/in/
	tclsh $(EQUIV_JOBS)/drop_port.tcl $(HS_DIR)/synth.v $(@D)/in/netlist.v scan_out
	sed -e "s|@LIBERTY@|$(HS_EQUIV_LIBS)|" -e 's|@THREADS@|$(HS_THREADS)|' $(EQUIV_JOBS)/release_1_4.yaml.in > $(@D)/job.yaml
	cd $(@D) && $(call HS_TIME,equiv_1_4) $(EQUIV) --config job.yaml > run.log 2>&1 || (tail -30 run.log; exit 1)
	python3 $(EQUIV_JOBS)/differences.py $(@D)/report.json $(@D)/differences.txt --none
	tail -3 $(@D)/run.log
	touch $@

check-equiv-1.4: $(HS_EQUIV_1_4)/synth/passed

# Continuous integration: the flow through placement and its equivalence proof
home_slice-ci: $(HS_EQUIV)/5_place/passed

clean-home_slice:
	rm -rf $(HS_DIR)
