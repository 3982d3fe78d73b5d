# FPGA flow for armidale-vcat. Run from the repository root:
#   make -f flow/flow.mk lint | synth | ci-synth | pnr | ooc UNIT=<module> FREQ=<MHz>
# Every stage keeps a hash of its inputs and reruns only when it changes.

SHELL         := /bin/bash
.SHELLFLAGS   := -o pipefail -c

BUILD         ?= build
SEED          ?= 1
SYNTH_FRAME_COLUMNS ?= 256
EXTRA_RTL     ?=

RTL_DIRS := rtl/common rtl/asic rtl/lane rtl/core rtl/tx rtl/shell rtl/trace
RTL      := $(sort $(wildcard $(addsuffix /*.v,$(RTL_DIRS)))) $(EXTRA_RTL)
MODELS   := $(sort $(wildcard sim/ecp5/*.v))
LPF      := constraints/armidale.lpf

.PHONY: lint synth ci-synth pack-check pnr pnr-report ooc pins FORCE

# Input hash: rewritten only when the inputs' content changes
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Lint
lint: $(BUILD)/lint/lint.ok

$(BUILD)/lint/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL) $(MODELS) flow/lint.vlt,lint)

$(BUILD)/lint/lint.ok: $(BUILD)/lint/inputs.sha256
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module armidale_top \
		flow/lint.vlt $(RTL) $(MODELS) 2>&1 | tee $(BUILD)/lint/lint.log
	touch $@

# Pins and constraints, written into the source tree
pins: $(BUILD)/pins/pins.ok

$(BUILD)/pins/inputs.sha256: FORCE
	$(call hash_inputs,flow/pin_plan.py rtl/shell/armidale_top.v,pins)

$(BUILD)/pins/pins.ok: $(BUILD)/pins/inputs.sha256
	python3 flow/pin_plan.py
	touch $@

# Synthesis
synth: $(BUILD)/synth/armidale.json

$(BUILD)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL) flow/synth.ys,$(SYNTH_FRAME_COLUMNS))

$(BUILD)/synth/armidale.json: $(BUILD)/synth/inputs.sha256
	/usr/bin/time -f "synth wall %e s, max rss %M kB" -o $(BUILD)/synth/time.txt \
		yosys -q -l $(BUILD)/synth/yosys.log \
		-p "read_verilog -defer $(RTL); hierarchy -top armidale_top -chparam FRAME_COLUMNS $(SYNTH_FRAME_COLUMNS); script flow/synth.ys"
	cat $(BUILD)/synth/time.txt

# CI: whole design synthesized and its cell counts checked. Placing and
# routing the whole design takes too long for CI, so the bitstream is packed
# only by the pnr target.
ci-synth pack-check: $(BUILD)/synth/armidale.json
	python3 flow/utilisation_check.py $(BUILD)/synth/utilisation.txt

# Place, route and pack
ROUTER ?= router1

# Sign-off run: nextpnr itself fails on missed timing and writes nothing.
pnr: $(BUILD)/pnr/armidale.bit

$(BUILD)/pnr/inputs.sha256: $(BUILD)/synth/armidale.json $(BUILD)/pins/pins.ok FORCE
	$(call hash_inputs,$(BUILD)/synth/armidale.json $(LPF),$(SEED) $(ROUTER))

# The timing summary is printed even when nextpnr stops on failed timing.
$(BUILD)/pnr/armidale.config: $(BUILD)/pnr/inputs.sha256
	rm -f $@ $(BUILD)/pnr/report.json
	/usr/bin/time -f "pnr wall %e s, max rss %M kB" -o $(BUILD)/pnr/time.txt \
		nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 7 --lpf $(LPF) \
		--placer static --router $(ROUTER) --seed $(SEED) \
		--json $(BUILD)/synth/armidale.json \
		--textcfg $@ --report $(BUILD)/pnr/report.json \
		--log $(BUILD)/pnr/nextpnr.log; \
	status=$$?; \
	python3 flow/timing_summary.py $(BUILD)/pnr/report.json && exit $$status

$(BUILD)/pnr/armidale.bit: $(BUILD)/pnr/armidale.config
	ecppack --compress $< $@

# Run while timing is still open: nextpnr keeps its outputs when timing
# fails, so the design is packed and pictured, and the target still fails
# on the timing summary afterwards.
pnr-report: $(BUILD)/pnr-report/armidale.bit
	python3 flow/timing_summary.py $(BUILD)/pnr-report/report.json

$(BUILD)/pnr-report/inputs.sha256: $(BUILD)/synth/armidale.json $(BUILD)/pins/pins.ok FORCE
	$(call hash_inputs,$(BUILD)/synth/armidale.json $(LPF),$(SEED) $(ROUTER))

$(BUILD)/pnr-report/armidale.config: $(BUILD)/pnr-report/inputs.sha256
	rm -f $@ $(BUILD)/pnr-report/report.json
	/usr/bin/time -f "pnr wall %e s, max rss %M kB" -o $(BUILD)/pnr-report/time.txt \
		nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 7 --lpf $(LPF) \
		--placer static --router $(ROUTER) --seed $(SEED) --timing-allow-fail \
		--json $(BUILD)/synth/armidale.json \
		--textcfg $@ --report $(BUILD)/pnr-report/report.json \
		--write $(BUILD)/pnr-report/routed.json \
		--log $(BUILD)/pnr-report/nextpnr.log
	python3 flow/placement_picture.py $(BUILD)/pnr-report/routed.json $(BUILD)/pnr-report/placement.png

$(BUILD)/pnr-report/armidale.bit: $(BUILD)/pnr-report/armidale.config
	ecppack --compress $< $@

# Out-of-context timing of one module
UNIT ?=
FREQ ?= 50
OOC := $(BUILD)/ooc/$(UNIT)

ooc: $(OOC)/report.json

$(OOC)/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL),$(UNIT) $(FREQ) $(SEED))

$(OOC)/report.json: $(OOC)/inputs.sha256
	@test -n "$(UNIT)" || { echo "ooc: give UNIT=<module>"; exit 1; }
	yosys -q -l $(OOC)/yosys.log \
		-p "read_verilog -defer $(RTL)" \
		-p "synth_ecp5 -nowidelut -top $(UNIT) -json $(OOC)/$(UNIT).json"
	nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 7 --out-of-context \
		--placer static --seed $(SEED) --freq $(FREQ) \
		--json $(OOC)/$(UNIT).json --report $@ --log $(OOC)/nextpnr.log
	python3 flow/timing_summary.py --any-clock $(FREQ) $@

FORCE:
