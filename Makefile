# armidale-vcat top-level make file

SHELL := /bin/bash

.PHONY: all ci model full clean unit pin-check faults docs-check timing-summary-check

all: ci

include flow/flow.mk
include tb/tb.mk
include tb/four_state/four_state.mk

# protocol models, outside CI
model:
	$(MAKE) -C model

# the checks CI runs on every landing
ci:
	flow/ci_targets.sh docs-check timing-summary-check lint pin-check unit four-state four-state-broken sim-all sim-full sim-broken-reader sim-broken-sdram coverage ci-synth clock-check-broken crossing-check-broken faults

# every document renders without a warning
docs-check:
	python3 flow/docs_check.py

# unit benches of the member path and crossings
unit:
	tb/unit/run_units.sh

# the committed constraints and pin plan must be what their generator writes
pin-check:
	@mkdir -p build/pin-check
	python3 flow/pin_plan.py --lpf build/pin-check/armidale.lpf --doc build/pin-check/pin_plan.rst
	diff -u constraints/armidale.lpf build/pin-check/armidale.lpf
	diff -u doc/pin_plan.rst build/pin-check/pin_plan.rst

# planted faults, each of which CI's checks must catch
faults:
	python3 flow/plant_faults.py run --jobs 3

# the timing summary passes a clean routed log and fails one with hold violations
timing-summary-check:
	python3 flow/timing_summary.py --log tests/cases/timing/clean.log
	! python3 flow/timing_summary.py --log tests/cases/timing/hold_violation.log

# full-size runs, outside CI
full: pnr-seeds pnr crossing-check sim-full sim-netlist

clean:
	rm -rf build/*
