# Keitele-TSA: RTL to GDS for the tile and the top, hand-off views and sign-off.
# Tool command lines live in tools/tools.mk; each level's stages in flow/NAME/NAME.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD ?= build
THREADS ?= 8

include tools/tools.mk
-include tools/sim.mk
-include model/model.mk
-include flow/home_slice/home_slice.mk
-include flow/keitele_tsa/keitele_tsa.mk
-include flow/ir/ir.mk
-include flow/common/clock_report.mk
-include checks/checks.mk
-include flow/eco/change_order.mk

.PHONY: readme-picture all views views-1.4 signoff signoff-1.4 signoff-home_slice-eco signoff-keitele_tsa-eco \
  signoff-home_slice signoff-keitele_tsa ci ci-function ci-flow ci-early ci-targets \
  release-1.1 release-1.2 release-1.3 release-1.4 eco-pictures clock-pictures

all: views

# Hand-off views of release 1.5: both levels laid out in full from the RTL
views: views-home_slice views-keitele_tsa

# Release 1.4's change order on release 1.3's layouts, as release 1.4 applied it; make release-1.4
# builds and signs off release 1.4 from its own commit
views-1.4: eco-views check-eco

# Whole sign-off, tile first: the top's levels check needs the tile's passing run.
# The project's own checks follow: scan shift, four-state run, flat timing, targets and spare cells, and
# the static drop reports at 1.25 times peak power.
# A release runs with SIGNOFF_FLAGS=--release from a clean checkout. The sign-off command takes no
# --record in a release, so figures are recorded by a run of their own with --record and its own --out.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 10

# Release 1.5: both levels laid out from the RTL and signed off, then the own checks and the drop
# reports on the same layouts
signoff: signoff-home_slice signoff-keitele_tsa
	$(MAKE) check-scan check-xprop check-flat-timing check-targets check-spares ir

# Release 1.4's change order in this checkout, signed off as release 1.4 was
signoff-1.4: signoff-home_slice-eco signoff-keitele_tsa-eco
	$(MAKE) check-scan check-xprop check-flat-timing check-targets check-spares check-eco-cases $(ECO_CHECKS)
	$(MAKE) ir $(ECO_IR)

signoff-home_slice-eco: views-1.4 $(HS_DIR)/synth.v
	signoff run signoff/home_slice-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-keitele_tsa-eco: views-1.4 eco-synth signoff-home_slice-eco
	signoff run signoff/keitele_tsa-eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-home_slice: views-home_slice
	signoff run signoff/home_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-keitele_tsa: views-keitele_tsa signoff-home_slice
	signoff run signoff/keitele_tsa.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Earlier releases, each built and signed off from its own commit in a checkout beside this one
RELEASE_1_1_COMMIT := b14284a
RELEASE_1_2_COMMIT := e2cd355
RELEASE_1_4_COMMIT := 3241fcd
RELEASE_ROOT ?= $(abspath ..)

# A release's checkout builds from its own files alone: every variable that this project's make
# files define, and export, is unset for its make, which would otherwise take some of them (the
# tile's views among them) from this checkout's build
release_env = env $(foreach v,$(filter-out MAKEFLAGS MAKELEVEL MAKE SHELL PATH,$(.VARIABLES)),\
  $(if $(filter file override,$(origin $(v))),-u $(v)))

# release_checkout NAME, COMMIT
define release_checkout
	rm -rf $(RELEASE_ROOT)/keitele-$(1)
	git worktree prune
	git worktree add --detach $(RELEASE_ROOT)/keitele-$(1) $(2)
endef

release-1.1:
	$(call release_checkout,release-1.1,$(RELEASE_1_1_COMMIT))
	$(release_env) $(MAKE) -C $(RELEASE_ROOT)/keitele-release-1.1 signoff SIGNOFF_FLAGS=--release

release-1.2:
	$(call release_checkout,release-1.2,$(RELEASE_1_2_COMMIT))
	$(release_env) $(MAKE) -C $(RELEASE_ROOT)/keitele-release-1.2 release-1.2

release-1.3:
	$(call release_checkout,release-1.3,$(RELEASE_1_3_COMMIT))
	$(release_env) $(MAKE) -C $(RELEASE_ROOT)/keitele-release-1.3 signoff SIGNOFF_FLAGS=--release

release-1.4:
	$(call release_checkout,release-1.4,$(RELEASE_1_4_COMMIT))
	$(release_env) $(MAKE) -C $(RELEASE_ROOT)/keitele-release-1.4 signoff SIGNOFF_FLAGS=--release

# The README's picture of the routed top, and pictures of the spine and the tile with their spare
# clusters marked on M4 and the top's revision cells on M2, committed with these rules as their generator
doc/images/keitele_tsa.png: $(BUILD)/keitele_tsa/final.def flow/keitele_tsa/picture.tcl
	mkdir -p $(@D)
	env PICTURE_DEF=$(abspath $(BUILD))/keitele_tsa/final.def PICTURE=$@ PICTURE_WIDTH=800 TILE_LEF=$(abspath $(BUILD))/home_slice/views/home_slice.lef \
	  $(TOP_PICTURE) flow/keitele_tsa/picture.tcl > $(BUILD)/readme_picture.log 2>&1 || (tail -20 $(BUILD)/readme_picture.log; exit 1)

doc/images/keitele_tsa_spine.png: $(BUILD)/keitele_tsa/final.def flow/keitele_tsa/picture.tcl
	mkdir -p $(@D)
	env PICTURE_DEF=$(abspath $(BUILD))/keitele_tsa/final.def PICTURE=$@ PICTURE_WIDTH=1600 TILE_LEF=$(abspath $(BUILD))/home_slice/views/home_slice.lef \
	  PICTURE_AREA="0 68 447.39 108" PICTURE_MARKS="spare_* M4 u_ring_registers.u_revision.* M2" \
	  $(TOP_PICTURE) flow/keitele_tsa/picture.tcl > $(BUILD)/spine_picture.log 2>&1 || (tail -20 $(BUILD)/spine_picture.log; exit 1)

doc/images/home_slice.png: $(BUILD)/home_slice/final.def flow/common/picture.tcl
	mkdir -p $(@D)
	env PICTURE_DEF=$(abspath $(BUILD))/home_slice/final.def PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1200 \
	  PICTURE_MARKS="spare_* M4" $(HS_PICTURE) flow/common/picture.tcl > $(BUILD)/tile_picture.log 2>&1 \
	  || (tail -20 $(BUILD)/tile_picture.log; exit 1)

doc/images/keitele_tsa_west.png: $(BUILD)/keitele_tsa/final.def flow/keitele_tsa/picture.tcl
	mkdir -p $(@D)
	env PICTURE_DEF=$(abspath $(BUILD))/keitele_tsa/final.def PICTURE=$@ PICTURE_WIDTH=1600 TILE_LEF=$(abspath $(BUILD))/home_slice/views/home_slice.lef \
	  PICTURE_AREA="0 68 112 108" PICTURE_MARKS="spare_* M4 u_ring_registers.u_revision.* M2" \
	  $(TOP_PICTURE) flow/keitele_tsa/picture.tcl > $(BUILD)/west_picture.log 2>&1 || (tail -20 $(BUILD)/west_picture.log; exit 1)

# Pictures of the clock distribution: the clock nets' wires alone, the top's trunk cells outlined on
# M8 and its groups' delay buffers on M7; the tile's nets above its registers, with the tree's root
# and the clock gates outlined on M7
doc/images/clock_keitele_tsa.png: $(BUILD)/keitele_tsa/final.def flow/common/clock_picture.tcl
	mkdir -p $(@D)
	env PICTURE_DEF=$(abspath $(BUILD))/keitele_tsa/final.def PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1600 \
	  PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(abspath $(BUILD))/home_slice/views/home_slice.lef" \
	  PICTURE_MARKS="core_clk_root* M8 core_clk_centre* M8 core_clk_half* M8 core_clk_tap* M8 core_clk_group* M8 core_clk_delay* M7" \
	  $(TOP_PICTURE) flow/common/clock_picture.tcl > $(BUILD)/clock_picture.log 2>&1 || (tail -20 $(BUILD)/clock_picture.log; exit 1)

doc/images/clock_home_slice.png: $(BUILD)/home_slice/final.def flow/common/clock_picture.tcl
	mkdir -p $(@D)
	env PICTURE_DEF=$(abspath $(BUILD))/home_slice/final.def PICTURE_FILE=$(abspath $@) PICTURE_WIDTH=1200 \
	  PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" PICTURE_MARKS="clkbuf_0_core_clk* M7 *u_icg M7" PICTURE_UPPER=1 \
	  $(HS_PICTURE) flow/common/clock_picture.tcl > $(BUILD)/clock_picture.log 2>&1 || (tail -20 $(BUILD)/clock_picture.log; exit 1)

clock-pictures: doc/images/clock_keitele_tsa.png doc/images/clock_home_slice.png

readme-picture: doc/images/keitele_tsa.png doc/images/keitele_tsa_spine.png doc/images/keitele_tsa_west.png \
  doc/images/home_slice.png

# Continuous integration
CI_OUT := $(BUILD)/signoff/ci

ci: ci-function ci-flow ci-early ci-targets

ci-function:
	signoff run signoff/keitele_tsa.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/function

ci-flow: home_slice-ci

# The top's synthesis and its early check read the tile's views, which take two minutes
ci-early: ci-flow views-home_slice keitele_tsa-synth
	signoff run signoff/home_slice.toml --early $(BUILD)/home_slice/5_place.def -j $(THREADS) --out $(CI_OUT)/early_home_slice
	signoff run signoff/keitele_tsa.toml --early $(BUILD)/keitele_tsa/synth.v -j $(THREADS) --out $(CI_OUT)/early_keitele_tsa

ci-targets: ci-flow
	$(MAKE) check-targets-ci check-targets-cases check-spares-cases

# Pictures of the change order's regions: the changed nets' wires alone, with the used cells
# outlined on M6, from the release's final layouts
eco_picture = env PICTURE_DEF=$(1)/final.def PICTURE_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(4)" \
  PICTURE_NETS=$(1)/patch/changed_nets.txt PICTURE_USED="$(2)" PICTURE_MARK_LAYER=M6 PICTURE_AREA="$(3)" \
  PICTURE_WIDTH=1400 PICTURE_FILE=$(abspath $@) $(TOP_PICTURE) flow/eco/picture.tcl > $(BUILD)/eco_picture.log 2>&1 \
  || (tail -20 $(BUILD)/eco_picture.log; exit 1)
ECO_TILE_USED := spare_c04_scan_flop_0 spare_c04_inv_small_0 spare_c04_oa332_0 spare_c04_ao32_0 spare_c04_tie_high_0
ECO_TOP_USED := spare_c12_scan_flop_1 spare_c12_inv_small_0 spare_c12_oa332_0 spare_c12_ao32_0 spare_c12_tie_high_0

doc/images/eco_1_4_home_slice.png: $(ECO_HS)/final.def flow/eco/picture.tcl
	$(call eco_picture,$(ECO_HS),$(ECO_TILE_USED),62 0 90 14)

doc/images/eco_1_4_keitele_tsa.png: $(ECO_TOP)/final.def flow/eco/picture.tcl
	$(call eco_picture,$(ECO_TOP),$(ECO_TOP_USED),92 92 128 108,$(ECO_TILE_LEF))

doc/images/eco_1_4_revision.png: $(ECO_TOP)/final.def flow/eco/picture.tcl
	$(call eco_picture,$(ECO_TOP),$(foreach bit,0 1 2,u_ring_registers.u_revision.bit_pair[$(bit)].u_high u_ring_registers.u_revision.bit_pair[$(bit)].u_low),9 103 14 106,$(ECO_TILE_LEF))

eco-pictures: doc/images/eco_1_4_home_slice.png doc/images/eco_1_4_keitele_tsa.png doc/images/eco_1_4_revision.png
