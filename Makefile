# Antthrush-DPRX build
# Fragments in mk/ add the targets of each area: rtl, model, sim, flow, signoff.

SHELL := /bin/bash
export ROOT := $(CURDIR)
export BUILD := $(ROOT)/build

.PHONY: help
help:
	@grep -hE '^[a-z][a-z0-9_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/'

include $(sort $(wildcard mk/*.mk))
