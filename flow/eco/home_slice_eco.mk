# Release 1.2: the change order on the routed tile of release 1.1. The changed RTL is
# synthesized as the tile was, the registers whose next state changed are found by an
# equivalence run of the two netlists, and their cones are patched into the routed database.

ECO_DIR := $(abspath $(BUILD))/home_slice-eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_TIME = /usr/bin/time -f "%e s %M kB" -o $(ECO_REPORTS)/$(1).time

ECO_CHANGED_RTL := eco/rtl/home_slice.v eco/rtl/slice_status.v eco/rtl/slice_ring.v
ECO_RTL := $(foreach file,$(HS_RTL),$(or $(filter %/$(notdir $(file)),$(ECO_CHANGED_RTL)),$(file)))

.PHONY: home_slice-eco-synth home_slice-eco-patch home_slice-eco views-home_slice-eco equiv-home_slice-eco \
  clean-home_slice-eco

$(ECO_DIR)/.dirs:
	mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_DIR)/views
	touch $@

$(ECO_DIR)/liberty.txt: $(ECO_DIR)/.dirs flow/common/platform.mk
	echo $(KIT_LIBS_SS) > $@

# Synthesis of the changed RTL by the tile's script
$(ECO_STAMPS)/synth.sum: $(ECO_DIR)/.dirs FORCE
	@$(HS_STAMP) $@ -text "$(SYNTH_VERSION) $(SYNTH) $(KIT_LIBS_SS) $(KIT_DONT_USE) $(HS_THREADS)" \
	  $(SYNTH_SCRIPT) $(ECO_RTL) $(HS_SDC)

$(ECO_DIR)/synth.v: $(ECO_STAMPS)/synth.sum
	rm -rf $(ECO_DIR)/synth_stages
	$(call ECO_TIME,synth) env SYNTH_TOP=home_slice SYNTH_NETLIST=$@ SYNTH_REPORTS=$(ECO_REPORTS) \
	  SYNTH_LIBS="$(KIT_LIBS_SS)" SYNTH_DONT_USE="$(KIT_DONT_USE)" SYNTH_RTL="$(ECO_RTL)" \
	  SYNTH_SDC=$(HS_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_STAGES=$(ECO_DIR)/synth_stages THREADS=$(HS_THREADS) \
	  $(SYNTH) > $(ECO_LOGS)/synth.log 2>&1 || (tail -30 $(ECO_LOGS)/synth.log; exit 1)

home_slice-eco-synth: $(ECO_DIR)/synth.v

# Registers whose next state changed. The new registers' outputs become inputs of both netlists,
# so that what reads them is compared too. A second run with the changed registers cut as well
# must find the rest equal.
ECO_COMPARE := $(realpath $(shell mkdir -p $(BUILD) && echo $(BUILD)))/home_slice-eco/compare
ECO_COMPARE_INPUTS := $(HS_DIR)/synth.v $(ECO_DIR)/synth.v $(ECO_DIR)/liberty.txt flow/eco/netlist.py \
  flow/eco/registers.py flow/eco/cut_registers.py $(EQUIV_JOBS)/changed_registers.yaml.in $(EQUIV_JOBS)/differences.py

# eco_compare FOLDER, REGISTERS CUT FROM BOTH, EXPECTED
define eco_compare
	rm -rf $(ECO_COMPARE)/$(1)
	mkdir -p $(ECO_COMPARE)/$(1)/in
	python3 flow/eco/cut_registers.py $(HS_DIR)/synth.v $(ECO_COMPARE)/$(1)/in/release.v \
	  --add $(ECO_DIR)/new_registers.txt $(2:%=--cut %)
	python3 flow/eco/cut_registers.py $(ECO_DIR)/synth.v $(ECO_COMPARE)/$(1)/in/changed.v \
	  --cut $(ECO_DIR)/new_registers.txt $(2:%=--cut %)
	sed -e "s|@LIBERTY@|$(HS_EQUIV_LIBS)|" -e 's|@THREADS@|$(HS_THREADS)|' \
	  $(EQUIV_JOBS)/changed_registers.yaml.in > $(ECO_COMPARE)/$(1)/job.yaml
	cd $(ECO_COMPARE)/$(1) && { $(call ECO_TIME,compare_$(1)) $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > exit_code; }
	python3 $(EQUIV_JOBS)/differences.py $(ECO_COMPARE)/$(1)/report.json $(ECO_COMPARE)/$(1)/differences.txt $(3) \
	  || (tail -20 $(ECO_COMPARE)/$(1)/run.log; exit 1)
endef

$(ECO_DIR)/changed_registers.txt: $(ECO_COMPARE_INPUTS)
	cd flow/eco && python3 registers.py $(HS_DIR)/synth.v $(ECO_DIR)/synth.v $(ECO_DIR)/liberty.txt \
	  > $(ECO_DIR)/new_registers.txt
	$(call eco_compare,changed)
	$(call eco_compare,rest,$(ECO_COMPARE)/changed/differences.txt,--none)
	cp $(ECO_COMPARE)/changed/differences.txt $@
	@echo "registers changed: $$(wc -l < $@), new: $$(wc -l < $(ECO_DIR)/new_registers.txt)"

# The cones of the changed and new registers, as cells and nets for the patch stage
$(ECO_DIR)/patch_data.tcl: $(ECO_DIR)/changed_registers.txt flow/eco/functional_patch.py
	cd flow/eco && python3 functional_patch.py $(HS_DIR)/synth.v $(ECO_DIR)/synth.v $(ECO_DIR)/changed_registers.txt \
	  $(ECO_DIR)/liberty.txt $@ $(ECO_REPORTS)/patch_table.txt
	cat $(ECO_REPORTS)/patch_table.txt

home_slice-eco-patch: $(ECO_DIR)/patch_data.tcl

# Layout stages from the release's routed tile
ECO_ENV = HS_DIR=$(ECO_DIR) HS_REPORTS=$(ECO_REPORTS) ECO_START=$(HS_DIR)/final.odb ECO_PATCH_DATA=$(ECO_DIR)/patch_data.tcl

# eco_stage NAME, INPUT FILES, SCRIPT
define eco_stage
$(ECO_STAMPS)/$(1).sum: $(2) $(ECO_DIR)/.dirs FORCE
	@$$(HS_STAMP) $$@ -text "$$(PNR_VERSION) $$(HS_PNR) $$(KIT_LIBS_SS) $$(KIT_LIBS_FF) $$(KIT_DONT_USE)" \
	  $(2) $(3) flow/eco/eco.tcl $$(HS_COMMON_TCL) $$(HS_SDC) $$(wildcard tools/hooks/eco_$(1).tcl)

$(ECO_DIR)/$(1).odb: $(ECO_STAMPS)/$(1).sum
	$$(call ECO_TIME,$(1)) env $$(ECO_ENV) $$(HS_PNR) -log $$(ECO_LOGS)/$(1).log $(3) > /dev/null 2>&1 \
	  || (tail -40 $$(ECO_LOGS)/$(1).log; exit 1)
	@cat $$(ECO_REPORTS)/$(1).time
endef

$(eval $(call eco_stage,10_patch,$(HS_DIR)/final.odb $(ECO_DIR)/patch_data.tcl flow/common/scan.tcl,flow/eco/patch.tcl))
$(eval $(call eco_stage,11_route,$(ECO_DIR)/10_patch.odb,flow/eco/route.tcl))
$(eval $(call eco_stage,12_repair,$(ECO_DIR)/11_route.odb,flow/eco/repair.tcl))
$(eval $(call eco_stage,final,$(ECO_DIR)/12_repair.odb $(ECO_DIR)/synth.v flow/common/census.tcl,flow/eco/final.tcl))

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb

$(ECO_STAMPS)/gds.sum: $(ECO_DIR)/final.def FORCE
	@$(HS_STAMP) $@ -text "$(GDS_MERGE) $(KIT_GDS) $(KIT_CELL_LEFS)" $(ECO_DIR)/final.def flow/common/merge_gds.py

$(ECO_DIR)/final.gds: $(ECO_STAMPS)/gds.sum
	$(call ECO_TIME,gds) $(GDS_MERGE) flow/common/merge_gds.py -rd def_file=$(ECO_DIR)/final.def \
	  -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" -rd gds="$(KIT_GDS)" -rd lyt=$(KIT_LYT) -rd out=$@ \
	  > $(ECO_LOGS)/gds.log 2>&1 || (tail -20 $(ECO_LOGS)/gds.log; exit 1)

home_slice-eco: $(ECO_DIR)/final.gds

# Hand-off views, as the release's: Liberty one corner a session, each read back
ECO_VIEWS := $(ECO_DIR)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/home_slice,.lef $(HS_CORNERS:%=_%.lib) $(HS_MODES:%=_%.sdc))

$(ECO_DIR)/timing_model.sdc: $(HS_SDC) $(ECO_DIR)/.dirs
	grep -v set_driving_cell $(HS_SDC) > $@

$(ECO_STAMPS)/views.sum: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/timing_model.sdc FORCE
	@$(HS_STAMP) $@ -text "$(PNR_VERSION) $(HS_PNR) $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF)" \
	  $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds $(ECO_DIR)/timing_model.sdc \
	  flow/home_slice/views.tcl flow/views/mode_sdc.tcl

eco_views = $(call ECO_TIME,views_$(1)) env $(ECO_ENV) VIEW_STEP=$(1) $(HS_PNR) -log $(ECO_LOGS)/views_$(1).log \
  flow/home_slice/views.tcl > /dev/null 2>&1 || (tail -20 $(ECO_LOGS)/views_$(1).log; exit 1)

$(ECO_VIEWS)/home_slice.lef: $(ECO_STAMPS)/views.sum
	$(call eco_views,abstract)

$(ECO_VIEWS)/home_slice_%.lib: $(ECO_STAMPS)/views.sum
	$(call eco_views,$*)

$(ECO_VIEWS)/home_slice_%.sdc: $(ECO_STAMPS)/views.sum
	$(call eco_views,$*)
	@cat $(ECO_REPORTS)/views_$*.summary

$(ECO_REPORTS)/views_read_%.summary: $(ECO_VIEW_FILES) flow/views/read_views.tcl
	rm -f $@
	env READ_DESIGN=home_slice READ_VIEWS=$(ECO_VIEWS) READ_CORNER=$* READ_MACROS= READ_MACRO_VIEWS= READ_SUMMARY=$@ \
	  $(HS_PNR) -log $(ECO_LOGS)/views_read_$*.log flow/views/read_views.tcl > /dev/null 2>&1 \
	  || (tail -20 $(ECO_LOGS)/views_read_$*.log; exit 1)
	cat $@

$(ECO_REPORTS)/views_read_gds.summary: $(ECO_VIEWS)/home_slice.lef $(ECO_DIR)/final.gds flow/views/read_gds.py
	rm -f $@ $@.part
	$(GDS_READ) flow/views/read_gds.py -rd design=home_slice -rd gds=$(ECO_VIEWS)/home_slice.gds \
	  -rd final_gds=$(ECO_DIR)/final.gds -rd lef=$(ECO_VIEWS)/home_slice.lef -rd lyt=$(KIT_LYT) -rd kit_gds="$(KIT_GDS)" \
	  -rd top_layer=M6 -rd summary=$@.part > $(ECO_LOGS)/views_read_gds.log 2>&1 || (cat $(ECO_LOGS)/views_read_gds.log; exit 1)
	mv $@.part $@
	cat $@

views-home_slice-eco: $(ECO_VIEW_FILES) $(HS_CORNERS:%=$(ECO_REPORTS)/views_read_%.summary) \
  $(ECO_REPORTS)/views_read_gds.summary

# Equivalence of the final netlist with the changed RTL, scan held off
ECO_EQUIV := $(realpath $(shell mkdir -p $(BUILD) && echo $(BUILD)))/home_slice-eco/equiv

$(ECO_STAMPS)/reference.sum: $(ECO_DIR)/.dirs FORCE
	@$(HS_STAMP) $@ -text "$(SYNTH_VERSION) $(EQUIV_REFERENCE) $(KIT_LIBS_SS)" $(ECO_RTL)

$(ECO_EQUIV)/reference/ref.v: $(ECO_STAMPS)/reference.sum
	mkdir -p $(@D)
	$(EQUIV_REFERENCE) --top home_slice $(addprefix --lib ,$(KIT_LIBS_SS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(ECO_RTL) > $(ECO_LOGS)/reference.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/reference.log; exit 1)

$(ECO_STAMPS)/equiv_final.sum: $(ECO_DIR)/final.v $(ECO_EQUIV)/reference/ref.v FORCE
	@$(HS_STAMP) $@ -text "$(EQUIV_VERSION) $(EQUIV) $(KIT_LIBS_SS) $(HS_THREADS)" $(ECO_DIR)/final.v \
	  $(ECO_EQUIV)/reference/ref.v $(ECO_DIR)/synth.v $(EQUIV_JOBS)/home_slice.yaml.in $(EQUIV_JOBS)/drop_port.tcl

$(ECO_EQUIV)/final/passed: $(ECO_STAMPS)/equiv_final.sum
	rm -rf $(ECO_EQUIV)/final
	mkdir -p $(ECO_EQUIV)/final/in
	cp $(ECO_EQUIV)/reference/ref.v $(ECO_EQUIV)/reference/ref.v.boxes $(ECO_EQUIV)/final/in/
	cp -r $(ECO_DIR)/synth_stages $(ECO_EQUIV)/final/in/stages
	tclsh $(EQUIV_JOBS)/drop_port.tcl $(ECO_DIR)/final.v $(ECO_EQUIV)/final/in/netlist.v scan_out
	sed -e "s|@LIBERTY@|$(HS_EQUIV_LIBS)|" -e 's|@THREADS@|$(HS_THREADS)|' \
	  $(EQUIV_JOBS)/home_slice.yaml.in > $(ECO_EQUIV)/final/job.yaml
	cd $(ECO_EQUIV)/final && $(call ECO_TIME,equiv_final) $(EQUIV) --config job.yaml > run.log 2>&1 \
	  || (tail -30 run.log; exit 1)
	tail -3 $(ECO_EQUIV)/final/run.log
	touch $@

equiv-home_slice-eco: $(ECO_EQUIV)/final/passed

clean-home_slice-eco:
	rm -rf $(ECO_DIR)
