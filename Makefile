# Antthrush-DPRX build
# Fragments in mk/ add the targets of each area: rtl, model, sim, flow, signoff.

SHELL := /bin/bash
export ROOT := $(CURDIR)
export BUILD := $(ROOT)/build

# Level: dprx (two pipes, release 1.0) or dprx_p4 (four pipes). dprx keeps the build
# folders of release 1.0; every other level builds in a folder of its own name.
LEVELS := dprx dprx_p4
export LEVEL ?= dprx
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is $(LEVEL), not one of $(LEVELS))
endif
LEVEL_BUILD := $(if $(filter dprx,$(LEVEL)),$(BUILD),$(BUILD)/$(LEVEL))

.PHONY: help
help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/'

include $(sort $(wildcard mk/*.mk))
