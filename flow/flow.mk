# FPGA flow for armidale-vcat. Run from the repository root:
#   make -f flow/flow.mk lint | synth | netlist | ci-synth | clock-check-broken | pnr | pnr-seeds | crossing-check
#                        | crossing-check-broken | io-register-check | io-register-check-broken
#                        | input-path-cases | ooc UNIT=<module> FREQ=<MHz> | unit-luts | unit-luts-broken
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

.PHONY: lint synth netlist ci-synth clock-check-broken pack-check pnr pnr-seeds crossing-check crossing-check-broken \
        io-register-check io-register-check-broken input-path-cases ooc unit-luts unit-luts-broken pins FORCE

# Input hash: rewritten only when the inputs' content changes
define hash_inputs
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); echo "$(2)"; } | sha256sum > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Lint, of the FPGA and the ASIC mapping of the wrappers
lint: $(BUILD)/lint/lint.ok

$(BUILD)/lint/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL) $(MODELS) flow/lint.vlt,lint)

$(BUILD)/lint/lint.ok: $(BUILD)/lint/inputs.sha256
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module armidale_top \
		flow/lint.vlt $(RTL) $(MODELS) 2>&1 | tee $(BUILD)/lint/lint.log
	verilator --lint-only -Wall --timing --timescale 1ns/1ps --top-module armidale_top +define+ASIC \
		flow/lint.vlt $(RTL) $(MODELS) 2>&1 | tee $(BUILD)/lint/lint_asic.log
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
		-p "read_verilog -defer $(RTL); hierarchy -top armidale_top -chparam FRAME_COLUMNS $(SYNTH_FRAME_COLUMNS); script flow/synth.ys" \
		-p "write_json $@.new; tee -q -o $(BUILD)/synth/utilisation.txt stat"
	mv $@.new $@
	cat $(BUILD)/synth/time.txt

# Verilog of the synthesized netlist, for the netlist simulation. It is
# written from the synthesis run's JSON, so it is the netlist that is packed
# and placed.
netlist: $(BUILD)/synth/armidale_netlist.v

$(BUILD)/synth/armidale_netlist.v: $(BUILD)/synth/armidale.json
	yosys -q -l $(BUILD)/synth/netlist.log -p "read_json $<; stat; write_verilog -noattr $@.new"
	mv $@.new $@

# CI: the whole design synthesized, its cells checked, every clock pin traced
# to a clock input or clock primitive, and the netlist packed for the device
# with the pin constraints, which checks every cell and I/O against the
# device in well under a minute. Placing and routing take an hour.
ci-synth pack-check: $(BUILD)/pack/pack.ok

$(BUILD)/pack/pack.ok: $(BUILD)/synth/armidale.json $(LPF)
	@mkdir -p $(@D)
	python3 flow/utilisation_check.py $(BUILD)/synth/utilisation.txt
	python3 flow/clock_check.py --lpf $(LPF) $(BUILD)/synth/armidale.json | tee $(BUILD)/synth/clock_check.txt
	nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 7 --lpf $(LPF) --pack-only \
		--json $(BUILD)/synth/armidale.json --log $(BUILD)/pack/nextpnr.log
	grep -A40 "Device utilisation" $(BUILD)/pack/nextpnr.log | grep -E "TRELLIS_(IO|COMB|FF)|DP16KD|MULT18|EHXPLLL"
	touch $@

# The clock check must pass a probe whose gate and divider are the wrappers,
# and fail the same probe with an AND gate and a toggle flop in its clocks.
PROBE       := tests/cases/clock_check_probe.v
PROBE_LPF   := tests/cases/clock_check_probe.lpf
PROBE_RTL   := rtl/asic/clock_gate.v rtl/asic/clock_divider.v $(PROBE)
PROBE_BUILD := $(BUILD)/clock-check

clock-check-broken:
	@mkdir -p $(PROBE_BUILD)
	@rm -f $(PROBE_BUILD)/*.json $(PROBE_BUILD)/*.txt
	@grep -q PLANT_FABRIC_CLOCKS $(PROBE) \
	  || { echo "clock-check-broken: FAIL, $(PROBE) has no PLANT_FABRIC_CLOCKS"; exit 1; }
	yosys -q -l $(PROBE_BUILD)/clean.log -p "read_verilog $(PROBE_RTL); \
		synth_ecp5 -nowidelut -top clock_check_probe -json $(PROBE_BUILD)/clean.json"
	python3 flow/clock_check.py --lpf $(PROBE_LPF) $(PROBE_BUILD)/clean.json
	yosys -q -l $(PROBE_BUILD)/planted.log -p "read_verilog -DPLANT_FABRIC_CLOCKS $(PROBE_RTL); \
		synth_ecp5 -nowidelut -top clock_check_probe -json $(PROBE_BUILD)/planted.json"
	python3 flow/clock_check.py --lpf $(PROBE_LPF) $(PROBE_BUILD)/planted.json > $(PROBE_BUILD)/planted.txt \
	  && { cat $(PROBE_BUILD)/planted.txt; echo "clock-check-broken: FAIL, the planted clocks passed"; exit 1; } || true
	@grep "FAIL, net" $(PROBE_BUILD)/planted.txt || true
	@grep -q "net gated_clock .* driven by LUT4" $(PROBE_BUILD)/planted.txt \
	  && grep -q "net half .* driven by TRELLIS_FF" $(PROBE_BUILD)/planted.txt \
	  || { echo "clock-check-broken: FAIL, the gated or the divided clock was not named"; exit 1; }
	python3 flow/clock_check.py --lpf $(PROBE_LPF) $(PROBE_BUILD)/missing.json > $(PROBE_BUILD)/missing.txt \
	  && { echo "clock-check-broken: FAIL, a missing netlist passed"; exit 1; } || true
	@cat $(PROBE_BUILD)/missing.txt
	@echo "clock-check-broken: PASS, the check failed both planted clocks and the missing netlist"

# Place, route and pack. A sign-off run has every clock target of the LPF
# and no allow-fail option, so nextpnr itself stops on a missed target. The
# placement is dumped before routing, so every run leaves its picture.
ROUTER ?= router1
PLACER ?= static
SEEDS  ?= 1 2 3 4

pnr: $(BUILD)/pnr/seed$(SEED)/armidale.bit

# every seed side by side, each reported whether it meets timing or not.
# The committed seed and at least one other must meet every clock.
pnr-seeds: $(BUILD)/synth/armidale.json $(BUILD)/pins/pins.ok
	status=0; \
	for seed in $(SEEDS); do \
		$(MAKE) --no-print-directory -f flow/flow.mk $(BUILD)/pnr/seed$$seed/summary.txt SEED=$$seed \
			> $(BUILD)/pnr-seed$$seed.out 2>&1 & \
	done; wait; \
	others=0; \
	for seed in $(SEEDS); do \
		echo "seed $$seed:"; cat $(BUILD)/pnr/seed$$seed/summary.txt 2>/dev/null || echo "  no summary"; \
		if grep -q "^result: met" $(BUILD)/pnr/seed$$seed/summary.txt 2>/dev/null; then \
			[ $$seed = $(SEED) ] || others=$$((others + 1)); \
		elif [ $$seed = $(SEED) ]; then status=1; fi; \
	done; \
	echo "pnr-seeds: committed seed $(SEED) $$([ $$status = 0 ] && echo met || echo 'not met'), $$others other seed(s) met"; \
	[ $$status = 0 ] && [ $$others -ge 1 ]

$(BUILD)/pnr/seed%/inputs.sha256: $(BUILD)/synth/armidale.json $(BUILD)/pins/pins.ok FORCE
	$(call hash_inputs,$(BUILD)/synth/armidale.json $(LPF) flow/placement_dump.py flow/bridge_region.py,$* $(ROUTER) $(PLACER))

# nextpnr's exit status is kept in the summary, followed by the timing
# summary and the input path check, and the summary ends with their verdict.
# nextpnr does not time usb_txe_n from its I/O cell into the fabric, because
# the input delay leaves the path without a launch clock, so the check
# follows it through the delays of the routed design in the SDF, and the
# flag's select LUTs are placed by the bridge pins.
$(BUILD)/pnr/seed%/summary.txt: $(BUILD)/pnr/seed%/inputs.sha256
	rm -f $(@D)/armidale.config $(@D)/report.json $(@D)/routed.json $(@D)/armidale.sdf $@
	PLACEMENT_DUMP=$(@D)/placement.tsv /usr/bin/time -f "pnr wall %e s, max rss %M kB" -o $(@D)/time.txt \
		nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 7 --lpf $(LPF) \
		--placer $(PLACER) --router $(ROUTER) --seed $* \
		--pre-place flow/bridge_region.py --pre-route flow/placement_dump.py \
		--json $(BUILD)/synth/armidale.json \
		--textcfg $(@D)/armidale.config --report $(@D)/report.json --detailed-timing-report \
		--write $(@D)/routed.json --sdf $(@D)/armidale.sdf --log $(@D)/nextpnr.log; \
	echo "nextpnr exit $$?" > $@.new
	cat $(@D)/time.txt >> $@.new
	-python3 flow/placement_picture.py $(@D)/placement.tsv $(@D)/placement.png > /dev/null
	python3 flow/timing_summary.py --log $(@D)/nextpnr.log >> $@.new 2>&1; timing=$$?; \
	python3 flow/input_path_check.py --table doc/budgets.rst --sdf $(@D)/armidale.sdf >> $@.new 2>&1; paths=$$?; \
	if [ $$timing = 0 ] && [ $$paths = 0 ] && grep -q "nextpnr exit 0" $@.new; then echo "result: met" >> $@.new; \
	else echo "result: not met" >> $@.new; fi
	mv $@.new $@

$(BUILD)/pnr/seed%/armidale.bit: $(BUILD)/pnr/seed%/summary.txt
	cat $<
	grep -q "^result: met" $<
	ecppack --compress $(@D)/armidale.config $@

# Every clock crossing of the routed run against the Crossings table of the
# clock and reset plan. It reads what the pnr rule left for SEED and starts
# no run of its own.
CROSSING_RUN := $(BUILD)/pnr/seed$(SEED)

crossing-check:
	python3 flow/crossing_check.py --table doc/clocks_resets.rst \
		--routed $(CROSSING_RUN)/routed.json --report $(CROSSING_RUN)/report.json \
		| tee $(CROSSING_RUN)/crossing_check.txt

# The crossing check must pass a small two-clock probe through the crossing
# modules, and fail it with one synchronizer replaced by a bare flop, with a
# bound that the probe's routing cannot meet, with the row of its bank reset
# taken out, and without its inputs.
CROSSING_CASES := tests/cases/crossing
CROSSING_RTL   := rtl/common/reset_branch.v rtl/common/async_fifo.v rtl/common/sync_bit.v rtl/common/sync_pulse.v \
                  rtl/common/domain_reset.v rtl/shell/right_bank_reset.v $(CROSSING_CASES)/crossing_probe.v
CROSSING_BUILD := $(BUILD)/crossing-check

# Probe through yosys and nextpnr: $(1) build name, $(2) yosys defines
define crossing_probe
	yosys -q -l $(CROSSING_BUILD)/$(1)_yosys.log -p "read_verilog $(2) $(CROSSING_RTL); \
		synth_ecp5 -nowidelut -top crossing_probe -json $(CROSSING_BUILD)/$(1).json"
	nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 7 --lpf $(CROSSING_CASES)/crossing_probe.lpf \
		--seed 1 --json $(CROSSING_BUILD)/$(1).json --report $(CROSSING_BUILD)/$(1)_report.json \
		--detailed-timing-report --write $(CROSSING_BUILD)/$(1)_routed.json --log $(CROSSING_BUILD)/$(1)_pnr.log
endef

# Check that must fail: $(1) name, $(2) arguments, $(3) file of lines its output must contain
define crossing_must_fail
	python3 flow/crossing_check.py $(2) > $(CROSSING_BUILD)/$(1).txt 2>&1 \
	  && { cat $(CROSSING_BUILD)/$(1).txt; echo "crossing-check-broken: FAIL, $(1) passed"; exit 1; } || true
	@grep "FAIL" $(CROSSING_BUILD)/$(1).txt
	@while IFS= read -r line; do grep -qF -- "$$line" $(CROSSING_BUILD)/$(1).txt \
	  || { echo "crossing-check-broken: FAIL, $(1) does not say: $$line"; exit 1; }; done < $(3)
endef

crossing-check-broken:
	@mkdir -p $(CROSSING_BUILD)
	@rm -f $(CROSSING_BUILD)/*.json $(CROSSING_BUILD)/*.txt $(CROSSING_BUILD)/*.rst
	$(call crossing_probe,clean,)
	$(call crossing_probe,planted,-DPLANT_UNSYNCHRONIZED)
	python3 flow/crossing_check.py --table $(CROSSING_CASES)/crossings.rst \
		--routed $(CROSSING_BUILD)/clean_routed.json --report $(CROSSING_BUILD)/clean_report.json
	$(call crossing_must_fail,unsynchronized,--table $(CROSSING_CASES)/crossings.rst \
		--routed $(CROSSING_BUILD)/planted_routed.json --report $(CROSSING_BUILD)/planted_report.json,\
		$(CROSSING_CASES)/unsynchronized.expected)
	$(call crossing_must_fail,tight_bound,--table $(CROSSING_CASES)/crossings_tight.rst \
		--routed $(CROSSING_BUILD)/clean_routed.json --report $(CROSSING_BUILD)/clean_report.json,\
		$(CROSSING_CASES)/tight_bound.expected)
	sed '/^   \* - a$$/{N;N;/right bank/{N;N;d}}' $(CROSSING_CASES)/crossings.rst > $(CROSSING_BUILD)/crossings_without_bank.rst
	! cmp -s $(CROSSING_CASES)/crossings.rst $(CROSSING_BUILD)/crossings_without_bank.rst
	$(call crossing_must_fail,unlisted_bank_reset,--table $(CROSSING_BUILD)/crossings_without_bank.rst \
		--routed $(CROSSING_BUILD)/clean_routed.json --report $(CROSSING_BUILD)/clean_report.json,\
		$(CROSSING_CASES)/unlisted_bank_reset.expected)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["detailed_net_timings"]; \
		json.dump(report, open(sys.argv[2], "w"))' $(CROSSING_BUILD)/clean_report.json $(CROSSING_BUILD)/plain_report.json
	$(call crossing_must_fail,plain_report,--table $(CROSSING_CASES)/crossings.rst \
		--routed $(CROSSING_BUILD)/clean_routed.json --report $(CROSSING_BUILD)/plain_report.json,\
		$(CROSSING_CASES)/plain_report.expected)
	$(call crossing_must_fail,missing_netlist,--table $(CROSSING_CASES)/crossings.rst \
		--routed $(CROSSING_BUILD)/missing.json --report $(CROSSING_BUILD)/clean_report.json,\
		$(CROSSING_CASES)/missing_netlist.expected)
	@echo "crossing-check-broken: PASS, the probe passed and its five broken inputs failed"

# Every timed port of the routed run for SEED against the I/O registers
# table of the budgets: its first or last flop must sit in the I/O cell, with
# the input delay that the table gives.
io-register-check:
	python3 flow/io_register_check.py --table doc/budgets.rst --lpf $(LPF) \
		--routed $(CROSSING_RUN)/routed.json | tee $(CROSSING_RUN)/io_register_check.txt

# The check must pass a probe with its registers and input delays in the I/O
# cells, and fail the probe with its output register in the fabric, the probe
# without its input delays, a table without one of its ports and a missing
# netlist.
IO_CASES := tests/cases/io_register
IO_BUILD := $(BUILD)/io-register-check

# Probe through yosys and nextpnr: $(1) build name, $(2) yosys defines
define io_register_probe
	yosys -q -l $(IO_BUILD)/$(1)_yosys.log -p "read_verilog $(2) $(IO_CASES)/io_register_probe.v; \
		synth_ecp5 -nowidelut -top io_register_probe -json $(IO_BUILD)/$(1).json"
	nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 7 --lpf $(IO_CASES)/io_register_probe.lpf \
		--seed 1 --json $(IO_BUILD)/$(1).json --write $(IO_BUILD)/$(1)_routed.json --log $(IO_BUILD)/$(1)_pnr.log
endef

# Check that must fail: $(1) name, $(2) table, $(3) routed netlist
define io_register_must_fail
	python3 flow/io_register_check.py --table $(2) --lpf $(IO_CASES)/io_register_probe.lpf --routed $(3) \
		> $(IO_BUILD)/$(1).txt 2>&1 \
	  && { cat $(IO_BUILD)/$(1).txt; echo "io-register-check-broken: FAIL, $(1) passed"; exit 1; } || true
	@grep "FAIL" $(IO_BUILD)/$(1).txt
	@while IFS= read -r line; do grep -qF -- "$$line" $(IO_BUILD)/$(1).txt \
	  || { echo "io-register-check-broken: FAIL, $(1) does not say: $$line"; exit 1; }; done < $(IO_CASES)/$(1).expected
endef

io-register-check-broken:
	@mkdir -p $(IO_BUILD)
	@rm -f $(IO_BUILD)/*.json $(IO_BUILD)/*.txt $(IO_BUILD)/*.rst
	$(call io_register_probe,clean,)
	$(call io_register_probe,planted,-DPLANT_FABRIC_REGISTER)
	$(call io_register_probe,undelayed,-DPLANT_MISSING_DELAY)
	python3 flow/io_register_check.py --table $(IO_CASES)/io_registers.rst \
		--lpf $(IO_CASES)/io_register_probe.lpf --routed $(IO_BUILD)/clean_routed.json
	$(call io_register_must_fail,fabric_register,$(IO_CASES)/io_registers.rst,$(IO_BUILD)/planted_routed.json)
	$(call io_register_must_fail,missing_delay,$(IO_CASES)/io_registers.rst,$(IO_BUILD)/undelayed_routed.json)
	sed '/``data_in``/,+3d' $(IO_CASES)/io_registers.rst > $(IO_BUILD)/missing_row.rst
	$(call io_register_must_fail,missing_row,$(IO_BUILD)/missing_row.rst,$(IO_BUILD)/clean_routed.json)
	$(call io_register_must_fail,missing_netlist,$(IO_CASES)/io_registers.rst,$(IO_BUILD)/missing.json)
	@echo "io-register-check-broken: PASS, the probe passed and its four broken inputs failed"

# SDF inputs of the input path check, written into the source tree: a small
# probe with a bridge flag behind its input delay, and the same with a chain
# of LUTs in the flag's path. The probe without the delay, whose paths
# nextpnr times itself, must give nextpnr's own figure.
INPUT_PATH_CASES := tests/cases/input_path
INPUT_PATH_BUILD := $(BUILD)/input-path-cases

# Probe through yosys and nextpnr: $(1) build name, $(2) yosys defines
define input_path_probe
	yosys -q -l $(INPUT_PATH_BUILD)/$(1)_yosys.log -p "read_verilog $(2) $(INPUT_PATH_CASES)/txe_probe.v; \
		synth_ecp5 -nowidelut -top txe_probe -json $(INPUT_PATH_BUILD)/$(1).json"
	nextpnr-ecp5 --quiet --85k --package CABGA554 --speed 7 --lpf $(INPUT_PATH_CASES)/txe_probe.lpf \
		--seed 1 --json $(INPUT_PATH_BUILD)/$(1).json --sdf $(INPUT_PATH_BUILD)/$(1).sdf \
		--log $(INPUT_PATH_BUILD)/$(1)_pnr.log
endef

input-path-cases:
	@mkdir -p $(INPUT_PATH_BUILD)
	@rm -f $(INPUT_PATH_BUILD)/*.json $(INPUT_PATH_BUILD)/*.sdf $(INPUT_PATH_BUILD)/*.txt
	$(call input_path_probe,within,)
	$(call input_path_probe,over,-DPLANT_LONG_PATH)
	$(call input_path_probe,undelayed,-DPLANT_UNDELAYED)
	python3 flow/input_path_check.py --table doc/budgets.rst --sdf $(INPUT_PATH_BUILD)/undelayed.sdf \
		| tee $(INPUT_PATH_BUILD)/undelayed.txt
	nextpnr=$$(sed -n 's/.*Max delay <async> *-> posedge [^:]*usb_clk[^:]*: *\([0-9.]*\) ns.*/\1/p' \
		$(INPUT_PATH_BUILD)/undelayed_pnr.log | tail -1); \
	check=$$(sed -n 's/^input path usb_txe_n: \([0-9.]*\) ns.*/\1/p' $(INPUT_PATH_BUILD)/undelayed.txt); \
	echo "input-path-cases: undelayed flag $$check ns by the check, $$nextpnr ns by nextpnr"; \
	[ -n "$$nextpnr" ] && [ "$$nextpnr" = "$$check" ]
	for case in within over; do \
		defines=$$([ $$case = over ] && echo " with PLANT_LONG_PATH"); \
		{ echo "// Written by make input-path-cases from txe_probe.v$$defines and txe_probe.lpf. Do not edit."; \
		  cat $(INPUT_PATH_BUILD)/$$case.sdf; } > $(INPUT_PATH_CASES)/$$case.sdf; \
	done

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

# LUTs, flip-flops and block RAMs per unit of the budgets, from a synthesis
# that keeps the hierarchy. Outside CI, it takes about as long as synth.
UNIT_LUTS := $(BUILD)/unit-luts

unit-luts: $(UNIT_LUTS)/unit_luts.txt

$(UNIT_LUTS)/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL),$(SYNTH_FRAME_COLUMNS) noflatten)

$(UNIT_LUTS)/armidale.json: $(UNIT_LUTS)/inputs.sha256
	yosys -q -l $(UNIT_LUTS)/yosys.log \
		-p "read_verilog -defer $(RTL); hierarchy -top armidale_top -chparam FRAME_COLUMNS $(SYNTH_FRAME_COLUMNS)" \
		-p "synth_ecp5 -nowidelut -noflatten -top armidale_top -json $@.new; tee -q -o $(UNIT_LUTS)/stat.txt stat"
	mv $@.new $@

$(UNIT_LUTS)/unit_luts.txt: $(UNIT_LUTS)/armidale.json flow/unit_luts.py
	python3 flow/unit_luts.py --modules $< > $@.new
	mv $@.new $@
	cat $@

# The count must fail on a missing netlist and on a module without a row
unit-luts-broken:
	@mkdir -p $(UNIT_LUTS)
	python3 flow/unit_luts.py $(UNIT_LUTS)/missing.json > $(UNIT_LUTS)/missing.txt \
	  && { echo "unit-luts-broken: FAIL, a missing netlist passed"; exit 1; } || true
	@cat $(UNIT_LUTS)/missing.txt
	python3 flow/unit_luts.py tests/cases/unit_luts/unknown_module.json > $(UNIT_LUTS)/unknown.txt \
	  && { echo "unit-luts-broken: FAIL, a module without a row passed"; exit 1; } || true
	@cat $(UNIT_LUTS)/unknown.txt
	@grep -q "module spare_unit .* has no row" $(UNIT_LUTS)/unknown.txt \
	  || { echo "unit-luts-broken: FAIL, the unknown module was not named"; exit 1; }
	@echo "unit-luts-broken: PASS, the count failed the missing netlist and the unknown module"

# pattern-rule intermediates such as a run's input hash are kept
.SECONDARY:

FORCE:
