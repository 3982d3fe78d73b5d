# armidale-vcat top-level make file

SHELL := /bin/bash

.PHONY: all ci model full clean unit pin-check constraint-check constraint-check-broken faults docs-check \
        timing-summary-check input-path-check

all: ci

include flow/flow.mk
include tb/tb.mk
include tb/four_state/four_state.mk

# protocol models, outside CI
model:
	$(MAKE) -C model

# the checks CI runs on every landing, in lanes side by side
CI_JOBS ?= 4
ci:
	TB_JOBS=$(CI_JOBS) flow/ci_targets.sh "ci-synth netlist-cells netlist-cells-broken clock-check-broken crossing-check-broken io-register-check-broken" \
	  "faults" \
	  "coverage" \
	  "sim-full sim-broken-reader" \
	  "docs-check timing-summary-check input-path-check lint pin-check constraint-check constraint-check-broken unit four-state four-state-broken sim-broken-sdram sram-collision-broken"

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

# the committed and the generated constraints against the requirements'
# clock targets, I/O standards and bank supplies
constraint-check:
	@mkdir -p build/constraint-check
	python3 flow/pin_plan.py --lpf build/constraint-check/armidale.lpf --doc build/constraint-check/pin_plan.rst
	python3 flow/constraint_check.py constraints/armidale.lpf build/constraint-check/armidale.lpf

# The constraint check must fail a copy of the constraints with five planted
# faults, naming each, and a missing file.
CONSTRAINT_CASES := tests/cases/constraints

constraint-check-broken:
	@mkdir -p build/constraint-check
	python3 flow/constraint_check.py $(CONSTRAINT_CASES)/broken.lpf > build/constraint-check/broken.txt 2>&1 \
	  && { cat build/constraint-check/broken.txt; echo "constraint-check-broken: FAIL, the broken constraints passed"; exit 1; } || true
	@grep "FAIL" build/constraint-check/broken.txt
	@while IFS= read -r line; do grep -qF -- "$$line" build/constraint-check/broken.txt \
	  || { echo "constraint-check-broken: FAIL, the check does not say: $$line"; exit 1; }; done < $(CONSTRAINT_CASES)/broken.expected
	python3 flow/constraint_check.py build/constraint-check/missing.lpf > build/constraint-check/missing.txt 2>&1 \
	  && { echo "constraint-check-broken: FAIL, a missing file passed"; exit 1; } || true
	@cat build/constraint-check/missing.txt
	@echo "constraint-check-broken: PASS, the check failed the five planted faults and the missing file"

# planted faults, each of which CI's checks must catch
faults:
	python3 flow/plant_faults.py run --jobs 4

# the timing summary passes a clean routed log and fails one with hold violations
timing-summary-check:
	python3 flow/timing_summary.py --log tests/cases/timing/clean.log
	! python3 flow/timing_summary.py --log tests/cases/timing/hold_violation.log

# The input path check must pass the routed SDF of a probe whose flag path is
# within the budget of usb_txe_n, and fail the probe with a long path, the
# probe without its flag, an SDF without interconnect delays and a missing
# file, each for its own reason.
input-path-check:
	@mkdir -p build/input-path-check
	python3 flow/input_path_check.py --table doc/budgets.rst --sdf tests/cases/input_path/within.sdf
	sed 's/usb_txe_n/usb_flag_n/g' tests/cases/input_path/within.sdf > build/input-path-check/missing_port.sdf
	grep -v INTERCONNECT tests/cases/input_path/within.sdf > build/input-path-check/no_interconnect.sdf
	rm -f build/input-path-check/missing_file.sdf
	cp tests/cases/input_path/over.sdf build/input-path-check/over.sdf
	@for case in over missing_port no_interconnect missing_file; do \
	  python3 flow/input_path_check.py --table doc/budgets.rst --sdf build/input-path-check/$$case.sdf \
	    > build/input-path-check/$$case.txt 2>&1 \
	    && { cat build/input-path-check/$$case.txt; echo "input-path-check: FAIL, $$case passed"; exit 1; }; \
	  grep "FAIL," build/input-path-check/$$case.txt; \
	  while IFS= read -r line; do grep -qF -- "$$line" build/input-path-check/$$case.txt \
	    || { echo "input-path-check: FAIL, $$case does not say: $$line"; exit 1; }; \
	  done < tests/cases/input_path/$$case.expected; \
	done
	@echo "input-path-check: PASS, the path within its budget passed and the four broken inputs failed"

# full-size runs, outside CI
full:
	flow/full.sh

clean:
	rm -rf build/*
