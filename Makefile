# armidale-vcat top-level make file

SHELL := /bin/bash
FRAME_COLUMNS ?= 64

.PHONY: all ci model full clean

all: ci

include flow/flow.mk
include tb/tb.mk

# protocol models, outside CI
model:
	$(MAKE) -C model

# the checks CI runs on every landing
ci: lint sim-all sim-broken-reader ci-synth

# full-size runs, outside CI
full: pnr sim-full

clean:
	rm -rf build/*
