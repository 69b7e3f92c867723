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

.PHONY: all views signoff signoff-home_slice signoff-keitele_tsa ci-checks

all: views

# Hand-off views of both levels
views: views-home_slice views-keitele_tsa

# Whole sign-off, tile first: the top's levels check needs the tile's passing run
signoff: signoff-home_slice signoff-keitele_tsa

signoff-home_slice: views-home_slice
	signoff run signoff/home_slice.toml

signoff-keitele_tsa: views-keitele_tsa
	signoff run signoff/keitele_tsa.toml
