# Clock tree reports of each routed level: one session a timing corner, and the trees' power on the
# peak window at the typical corner. They read what the flows have built and never start a flow.

CLOCK_BUILD = $(abspath $(BUILD))
CLOCK_LAYOUT_home_slice ?= $(CLOCK_BUILD)/home_slice/final.odb
CLOCK_LAYOUT_keitele_tsa ?= $(CLOCK_BUILD)/keitele_tsa/final.odb
CLOCK_SPEF_home_slice ?= $(CLOCK_BUILD)/home_slice/final.spef
CLOCK_SPEF_keitele_tsa ?= $(CLOCK_BUILD)/keitele_tsa/final.spef

CLOCK_LIBS_slow = $(KIT_LIBS_SS)
CLOCK_LIBS_typical = $(KIT_LIBS_TT)
CLOCK_LIBS_fast = $(KIT_LIBS_FF)

# The top reads the tile's timing view of the same corner.
clock_tile_lib = $(if $(filter keitele_tsa,$(1)),$(TILE_VIEWS)/home_slice_$(2).lib)

# clock_session LEVEL, CORNER, REPORT NAME, more variables
clock_session = @mkdir -p $(CLOCK_BUILD)/$(1)/reports $(CLOCK_BUILD)/$(1)/logs; \
  rm -f $(CLOCK_BUILD)/$(1)/reports/$(3).txt; \
  env CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_LIBS="$(CLOCK_LIBS_$(2))" CLOCK_TILE_LIB=$(call clock_tile_lib,$(1),$(2)) \
  CLOCK_DATABASE=$(CLOCK_LAYOUT_$(1)) CLOCK_SPEF=$(CLOCK_SPEF_$(1)) CLOCK_SDC=$(abspath constraints/$(1)_func.sdc) \
  CLOCK_REPORT=$(CLOCK_BUILD)/$(1)/reports/$(3).txt $(4) \
  $(CLOCK_PNR) flow/common/clock_report.tcl > $(CLOCK_BUILD)/$(1)/logs/$(3).log 2>&1 \
  || { tail -20 $(CLOCK_BUILD)/$(1)/logs/$(3).log; exit 1; }; \
  grep -q . $(CLOCK_BUILD)/$(1)/reports/$(3).txt || { echo "clock report: FAIL, $(3).txt is empty"; exit 1; }; \
  echo "wrote $(CLOCK_BUILD)/$(1)/reports/$(3).txt"

# The power session takes the scope that the drop analysis picked for the level.
clock_power = $(call clock_session,$(1),typical,clock_power,CLOCK_VCD=$(ACTIVITY_DIR)/peak.vcd \
  CLOCK_SCOPE=$$(cat $(IR_DIR)/$(1)/scope.txt))

.PHONY: clock-report clock-report-home_slice clock-report-keitele_tsa

clock-report: clock-report-home_slice clock-report-keitele_tsa

clock-report-home_slice:
	$(call clock_session,home_slice,slow,clock_tree_slow)
	$(call clock_session,home_slice,fast,clock_tree_fast)
	$(call clock_power,home_slice)

clock-report-keitele_tsa:
	$(call clock_session,keitele_tsa,slow,clock_tree_slow)
	$(call clock_session,keitele_tsa,fast,clock_tree_fast)
	$(call clock_power,keitele_tsa)
