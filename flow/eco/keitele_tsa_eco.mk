# Release 1.2 at the top: the release's routed top, unchanged, with the changed tile's views,
# and its GDS merged with the changed tile's

TOP_ECO_DIR := $(abspath $(BUILD))/keitele_tsa-eco
TOP_ECO_REPORTS := $(TOP_ECO_DIR)/reports
TOP_ECO_LOGS := $(TOP_ECO_DIR)/logs
TOP_ECO_TILE := TILE_LEF=$(ECO_VIEWS)/home_slice.lef TILE_LIB_SLOW=$(ECO_VIEWS)/home_slice_slow.lib \
  TILE_LIB_FAST=$(ECO_VIEWS)/home_slice_fast.lib

.PHONY: keitele_tsa-eco views-keitele_tsa-eco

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

# The merged GDS read back against the top's abstract
$(TOP_ECO_REPORTS)/views_read_gds.summary: $(TOP_VIEWS)/keitele_tsa.lef $(TOP_ECO_DIR)/final.gds flow/views/read_gds.py
	rm -f $@ $@.part
	$(GDS_READ) flow/views/read_gds.py -rd design=keitele_tsa -rd gds=$(TOP_ECO_DIR)/final.gds \
	  -rd final_gds=$(TOP_ECO_DIR)/final.gds -rd lef=$(TOP_VIEWS)/keitele_tsa.lef -rd lyt=$(KIT_LYT) -rd kit_gds="$(KIT_GDS)" \
	  -rd top_layer=M9 -rd summary=$@.part > $(TOP_ECO_LOGS)/views_read_gds.log 2>&1 \
	  || (cat $(TOP_ECO_LOGS)/views_read_gds.log; exit 1)
	mv $@.part $@
	@cat $@

views-keitele_tsa-eco: $(TOP_ECO_DIR)/final.gds $(TOP_ECO_REPORTS)/views_read_gds.summary
