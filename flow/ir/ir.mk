# Static drop of both levels at 1.25 times the power of the bench's peak window, against the
# specification's shares of the supply: 2% in the tile, 1% in the top grid, 3% from bump to cell

include tools/ir.mk

IR_DIR ?= $(abspath $(BUILD))/ir
IR_MARGIN ?= 1.25
IR_TILE_LIMIT_PCT ?= 2
IR_TOP_LIMIT_PCT ?= 1
IR_TOTAL_LIMIT_PCT ?= 3

# Power is taken at TT, as in sign-off, so the drop is a share of the TT supply.
IR_SUPPLY_V ?= 0.70

# The layouts; a change order names its own, with the record of its tile's run
IR_BUILD_home_slice ?= $(abspath $(BUILD))/home_slice
IR_BUILD_keitele_tsa ?= $(abspath $(BUILD))/keitele_tsa
IR_POWER_SOURCES ?= $(abspath $(BUILD))/keitele_tsa/power_sources.toml
IR_TILE_VIEWS ?= $(TILE_VIEWS)
IR_TILE_RECORD ?= home_slice

# Each tile in the top draws the power of the tile's own sign-off run.
IR_TILE_POWER_MW = $(shell awk -F, '$$1 == "$(IR_TILE_RECORD)" && $$2 == "power_mw" { print $$3 }' runs/signoff.csv)

IR_PEAK_LOG := $(ACTIVITY_DIR)/peak.log
IR_WINDOW = --start-ns $$(awk '/^FIGURE peak_start_ns/ { print $$3 }' $(IR_PEAK_LOG)) \
  --end-ns $$(awk '/^FIGURE peak_end_ns/ { print $$3 }' $(IR_PEAK_LOG))
IR_UNITS_LIB = $(IR_TILE_VIEWS)/home_slice_typical.lib
IR_RUN ?= ir-1

.PHONY: ir ir-home_slice ir-keitele_tsa ir-activity

ir-activity: $(ACTIVITY_DIR)/peak.vcd

# ir_level NAME, SCOPE FILE, TILE LEF, TILE LIBERTY, FEED POINTS, PARASITICS SCRIPT AND PROC, PIXEL SIZE
define ir_level
$(IR_DIR)/$(1)/.dirs:
	mkdir -p $(IR_DIR)/$(1)
	touch $$@

$(IR_DIR)/$(1)/instance_power.csv: $(IR_BUILD_$(1))/final.def $(IR_BUILD_$(1))/final.spef \
  constraints/$(1)_func.sdc $(ACTIVITY_DIR)/peak.vcd $(2) $(4) flow/ir/power.tcl
	rm -f $$@
	env IR_DEF=$(IR_BUILD_$(1))/final.def IR_SPEF=$(IR_BUILD_$(1))/final.spef \
	  IR_SDC=constraints/$(1)_func.sdc IR_VCD=$(ACTIVITY_DIR)/peak.vcd IR_SCOPE=$$$$(cat $(2)) \
	  IR_TILE_LEF=$(3) IR_TILE_LIB=$(4) IR_OUT=$(IR_DIR)/$(1) \
	  $$(POWER_GRID) flow/ir/power.tcl > $(IR_DIR)/$(1)/power.log 2>&1 || (tail -20 $(IR_DIR)/$(1)/power.log; exit 1)
	grep -E 'Annotated [0-9]+ pin activities' $(IR_DIR)/$(1)/power.log

$(IR_DIR)/$(1)/VDD.voltage.csv: $(IR_DIR)/$(1)/instance_power.csv $(IR_BUILD_$(1))/final.def $(5) \
  $(IR_UNITS_LIB) runs/signoff.csv flow/ir/ir.tcl $(firstword $(6))
	rm -f $(IR_DIR)/$(1)/VDD.voltage.csv $(IR_DIR)/$(1)/VSS.voltage.csv
	env IR_DEF=$(IR_BUILD_$(1))/final.def IR_TILE_LEF=$(3) IR_UNITS_LIB=$(IR_UNITS_LIB) \
	  IR_PARASITICS=$(firstword $(6)) IR_PARASITICS_PROC=$(lastword $(6)) IR_MARGIN=$(IR_MARGIN) \
	  IR_TILE_POWER_MW=$(IR_TILE_POWER_MW) IR_SUPPLY_V=$(IR_SUPPLY_V) IR_SOURCES=$(if $(5),$(IR_DIR)/$(1)) \
	  IR_OUT=$(IR_DIR)/$(1) $$(POWER_GRID) flow/ir/ir.tcl > $(IR_DIR)/$(1)/ir.log 2>&1 || (tail -20 $(IR_DIR)/$(1)/ir.log; exit 1)
	test -s $(IR_DIR)/$(1)/VSS.voltage.csv

$(IR_DIR)/$(1)/ir.rpt: $(IR_DIR)/$(1)/VDD.voltage.csv flow/ir/ir.py
	python3 flow/ir/ir.py report $(1) $(IR_DIR)/$(1) --powers $(IR_DIR)/$(1)/instance_power.csv \
	  --tiles $(IR_DIR)/$(1)/tile_power.csv --supply $(IR_SUPPLY_V) --margin $(IR_MARGIN) --scope $$$$(cat $(2)) \
	  --run $(IR_RUN) $$(IR_WINDOW) --def $(IR_BUILD_$(1))/final.def --bin-um $(7) \
	  --picture $(IR_DIR)/$(1)/ir_$(1).png

ir-$(1): $(IR_DIR)/$(1)/ir.rpt
endef

# The busiest tile of the window stands for all eight.
$(IR_DIR)/home_slice/scope.txt: $(ACTIVITY_DIR)/peak.vcd flow/ir/ir.py $(IR_DIR)/home_slice/.dirs
	python3 flow/ir/ir.py busiest $< $(IR_DIR)/home_slice/tile_changes.csv > $@.part
	mv $@.part $@

$(IR_DIR)/keitele_tsa/scope.txt: $(IR_DIR)/keitele_tsa/.dirs
	echo keitele_tsa_tb/dut > $@

$(IR_DIR)/keitele_tsa/VDD.vsrc: $(IR_POWER_SOURCES) flow/ir/ir.py $(IR_DIR)/keitele_tsa/.dirs
	python3 flow/ir/ir.py sources $< $(IR_DIR)/keitele_tsa --supply $(IR_SUPPLY_V)

$(eval $(call ir_level,home_slice,$(IR_DIR)/home_slice/scope.txt,,,,flow/common/platform.tcl set_kit_parasitics,1))
$(eval $(call ir_level,keitele_tsa,$(IR_DIR)/keitele_tsa/scope.txt,$(IR_TILE_VIEWS)/home_slice.lef,$(IR_TILE_VIEWS)/home_slice_typical.lib,$(IR_DIR)/keitele_tsa/VDD.vsrc,flow/keitele_tsa/setup.tcl set_parasitics,2))

# Both levels' figures against the limits; a figure that can't be read fails
ir: ir-home_slice ir-keitele_tsa
	python3 flow/ir/ir.py check $(IR_DIR)/home_slice/ir.rpt $(IR_DIR)/keitele_tsa/ir.rpt \
	  --tile-limit $(IR_TILE_LIMIT_PCT) --top-limit $(IR_TOP_LIMIT_PCT) --total-limit $(IR_TOTAL_LIMIT_PCT)
