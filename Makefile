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

.PHONY: readme-picture all views signoff signoff-home_slice signoff-keitele_tsa ci ci-function ci-flow ci-early ci-targets \
  release-1.1 release-1.2

all: views

# Hand-off views of both levels
views: views-home_slice views-keitele_tsa

# Whole sign-off, tile first: the top's levels check needs the tile's passing run.
# The project's own checks follow: scan shift, four-state run, flat timing, targets and spare cells, and
# the static drop reports at 1.25 times peak power.
# A release runs with SIGNOFF_FLAGS=--release from a clean checkout. The sign-off command takes no
# --record in a release, so figures are recorded by a run of their own with --record and its own --out.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 10

signoff: signoff-home_slice signoff-keitele_tsa
	$(MAKE) check-scan check-xprop check-flat-timing check-targets check-spares ir

signoff-home_slice: views-home_slice
	signoff run signoff/home_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-keitele_tsa: views-keitele_tsa signoff-home_slice
	signoff run signoff/keitele_tsa.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Earlier releases, each built and signed off from its own commit in a checkout beside this one
RELEASE_1_1_COMMIT := b14284a
RELEASE_1_2_COMMIT := e2cd355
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
