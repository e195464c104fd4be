# Antthrush-DPRX build
# Fragments in mk/ add the targets of each area: rtl, model, sim, flow, signoff.

SHELL := /bin/bash
export ROOT := $(CURDIR)
export BUILD := $(ROOT)/build

# Level: dprx (two pipes, release 1.0) or dprx_p4 (four pipes), or the functional ECO 1 of
# either (dprx_eco1, dprx_p4_eco1). dprx keeps the build folders of release 1.0; every
# other level builds in a folder of its own name.
BASE_LEVELS := dprx dprx_p4
ECO_LEVELS := $(addsuffix _eco1,$(BASE_LEVELS))
LEVELS := $(BASE_LEVELS) $(ECO_LEVELS)
export LEVEL ?= dprx
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
LEVEL_NAME := $(LEVEL)
LEVEL_BUILD := $(if $(filter dprx,$(LEVEL)),$(BUILD),$(BUILD)/$(LEVEL))

# An ECO level keeps its base level's top module and flow settings, so from here on LEVEL
# names the base, as the stage scripts read it. ECO_LEVEL marks the ECO, which reads a
# patched copy of the sources in its own build folder (mk/eco.mk).
ECO_LEVEL := $(filter $(LEVEL),$(ECO_LEVELS))
ifneq ($(ECO_LEVEL),)
override LEVEL := $(ECO_LEVEL:_eco1=)
BASE_BUILD := $(if $(filter dprx,$(LEVEL)),$(BUILD),$(BUILD)/$(LEVEL))
PLACED_DIR := $(BASE_BUILD)/flow
CHECKS_FLOW := $(LEVEL_BUILD)/eco
endif
SOURCE_PREFIX := $(if $(ECO_LEVEL),$(LEVEL_BUILD)/src/)

# Tool sessions find the flow scripts and constraints under FLOW_ROOT. An ECO level's is a
# folder of links to the repository's scripts and to the patched copy of the constraints.
FLOW_ROOT := $(if $(ECO_LEVEL),$(LEVEL_BUILD)/root,$(ROOT))

.PHONY: help
help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/'

include $(sort $(wildcard mk/*.mk))
