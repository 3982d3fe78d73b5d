# Top-level testbench in Verilator, included by the top make file

FRAME_COLUMNS ?= 64
TRACE_ROW_BITS ?= 2
TB_BUILD := build/tb
TB_JOBS ?= $(shell nproc)
TB_TIMEOUT ?= 600
TB_THREADS ?= 1
TB_COVERAGE_MIN ?= 90
TB_BUILD_JOBS ?= 2
TB_OPTIMIZE ?= -O2
TB_BROKEN_SCENARIO ?= tests/cases/basic_three_members.scn
TB_BROKEN_DEFINE ?= BREAK_READER_GUARD

TB_RTL = $(wildcard rtl/*/*.v sim/ecp5/*.v)
TB_BENCH := tb/armidale_tb.sv tb/usb_fifo_chip.sv tb/tb_hooks.sv tb/tb_measure.sv tb/tb_rate_trace.sv tb/sdram_model.sv
TB_CPP := tb/tb_main.cpp tb/output_lanes.cpp tb/reverse_overhead.cpp
TB_MODEL = $(filter-out %/model_test.cpp %/loopback.cpp,$(wildcard model/vcat/*.cpp))
TB_DEPENDS = $(TB_RTL) $(TB_BENCH) $(TB_CPP) $(TB_MODEL) $(wildcard tb/*.h model/vcat/*.h) tb/tb.mk

# tb_build: directory, frame columns, extra Verilator options, design
# sources (the RTL if not given)
define tb_build
	@mkdir -p $(1)
	@echo "verilator: $(1) (FRAME_COLUMNS=$(2))"
	@verilator --cc --exe --build --timing --no-sched-zero-delay -O2 -j $(TB_BUILD_JOBS) \
	  --top-module armidale_tb --timescale 1ps/1fs -Wno-fatal -GFRAME_COLUMNS=$(2) -GTRACE_ROW_BITS=$(TRACE_ROW_BITS) $(3) \
	  -CFLAGS "-DTB_FRAME_COLUMNS=$(2) -DTB_TRACE_ROW_BITS=$(TRACE_ROW_BITS) -I$(CURDIR)/tb -I$(CURDIR)/model/vcat" \
	  -MAKEFLAGS "OPT_FAST=$(TB_OPTIMIZE) OPT_SLOW=$(TB_OPTIMIZE) OPT_GLOBAL=$(TB_OPTIMIZE)" \
	  -Mdir $(1) $(TB_BENCH) $(or $(4),$(TB_RTL)) $(TB_CPP) $(TB_MODEL) > $(1)/build.log 2>&1 \
	  || { rm -f $(1)/Varmidale_tb; tail -40 $(1)/build.log; echo "verilator: build failed, see $(1)/build.log"; exit 1; }
endef

.PHONY: sim-build sim-build-debug sim sim-all sim-full sim-long sim-long-asic sim-asic sim-broken-reader sim-mixed-burst  coverage sim-netlist sim-rate-trace \
        netlist-cells netlist-cells-broken

# builds
sim-build: $(TB_BUILD)/fc$(FRAME_COLUMNS)/Varmidale_tb

$(TB_BUILD)/fc%/Varmidale_tb: $(TB_DEPENDS)
	$(call tb_build,$(@D),$*,--threads $(TB_THREADS))

# Unknowns are kept distinct in the debug build. Run it with
# +verilator+rand+reset+2 so that every register starts random.
sim-build-debug: $(TB_BUILD)/debug$(FRAME_COLUMNS)/Varmidale_tb

$(TB_BUILD)/debug%/Varmidale_tb: $(TB_DEPENDS)
	$(call tb_build,$(@D),$*,--x-assign unique --x-initial unique -CFLAGS -g)

$(TB_BUILD)/coverage%/Varmidale_tb: $(TB_DEPENDS)
	$(call tb_build,$(@D),$*,--coverage-line)

# ASIC mapping of the wrappers: latch and AND clock gates, core clock divided from tx
$(TB_BUILD)/asic64/Varmidale_tb: $(TB_DEPENDS)
	$(call tb_build,$(@D),64,+define+ASIC)

# Rate loop trace of client 0, written with +rate_trace=FILE
$(TB_BUILD)/rate%/Varmidale_tb: $(TB_DEPENDS)
	$(call tb_build,$(@D),$*,+define+TB_RATE_TRACE)

sim-rate-trace: $(TB_BUILD)/rate$(FRAME_COLUMNS)/Varmidale_tb
	@test -n "$(SCENARIO)" || { echo "sim-rate-trace: give SCENARIO=tests/cases/NAME.scn"; exit 1; }
	$< +scenario=$(SCENARIO) +rate_trace=$(<D)/$(basename $(notdir $(SCENARIO))).rate \
	  > $(<D)/$(basename $(notdir $(SCENARIO))).log 2>&1; \
	  status=$$?; tail -1 $(<D)/$(basename $(notdir $(SCENARIO))).log; \
	  echo "sim-rate-trace: $(<D)/$(basename $(notdir $(SCENARIO))).rate"; exit $$status

$(TB_BUILD)/broken-reader/Varmidale_tb: $(TB_DEPENDS)
	$(call tb_build,$(@D),64,+define+$(TB_BROKEN_DEFINE))

# one scenario
sim: sim-build
	@test -n "$(SCENARIO)" || { echo "sim: give SCENARIO=tests/cases/NAME.scn"; exit 1; }
	tb/run_scenarios.sh $(TB_BUILD)/fc$(FRAME_COLUMNS)/Varmidale_tb $(FRAME_COLUMNS) 1 $(TB_TIMEOUT) "" $(SCENARIO)

# every short-frame scenario, and every full-frame one
sim-all:
	@$(MAKE) --no-print-directory sim-build FRAME_COLUMNS=64 || true
	tb/run_scenarios.sh $(TB_BUILD)/fc64/Varmidale_tb 64 $(TB_JOBS) $(TB_TIMEOUT) "" tests/cases/*.scn

sim-full:
	@$(MAKE) --no-print-directory sim-build FRAME_COLUMNS=256 || true
	tb/run_scenarios.sh $(TB_BUILD)/fc256/Varmidale_tb 256 $(TB_JOBS) $(TB_TIMEOUT) "" tests/cases/*.scn

# Full-length runs at full size, outside CI: full frames, the full trace ring
# and the rate counters that tb_measure samples
TB_LONG_JOBS ?= 3
TB_LONG_TIMEOUT ?= 7200

# The ring fill goes first, since it takes about as long as all the others
# together on the two remaining slots.
TB_LONG_SCENARIOS = tests/cases/long/trace_ring_full.scn \
	$(filter-out tests/cases/long/trace_ring_full.scn,$(wildcard tests/cases/long/*.scn))

$(TB_BUILD)/long/Varmidale_tb: TRACE_ROW_BITS = 12
$(TB_BUILD)/long/Varmidale_tb: $(TB_DEPENDS)
	$(call tb_build,$(@D),256,--threads $(TB_THREADS) +define+TB_MEASURE -CFLAGS -DTB_MEASURE)

sim-long:
	@$(MAKE) --no-print-directory $(TB_BUILD)/long/Varmidale_tb || true
	KNOWN_MISSES=tests/cases/long/known_misses.txt \
	  tb/run_scenarios.sh $(TB_BUILD)/long/Varmidale_tb 256 $(TB_LONG_JOBS) $(TB_LONG_TIMEOUT) "" $(TB_LONG_SCENARIOS)

# the full-length runs on the ASIC mapping, outside CI
$(TB_BUILD)/long-asic/Varmidale_tb: TRACE_ROW_BITS = 12
$(TB_BUILD)/long-asic/Varmidale_tb: $(TB_DEPENDS)
	$(call tb_build,$(@D),256,--threads $(TB_THREADS) +define+ASIC +define+TB_MEASURE -CFLAGS -DTB_MEASURE)

sim-long-asic:
	@$(MAKE) --no-print-directory $(TB_BUILD)/long-asic/Varmidale_tb || true
	KNOWN_MISSES=tests/cases/long/known_misses.txt \
	  tb/run_scenarios.sh $(TB_BUILD)/long-asic/Varmidale_tb 256 $(TB_LONG_JOBS) $(TB_LONG_TIMEOUT) "" $(TB_LONG_SCENARIOS)

# every short-frame scenario on the ASIC mapping, outside CI
sim-asic:
	@$(MAKE) --no-print-directory $(TB_BUILD)/asic64/Varmidale_tb || true
	tb/run_scenarios.sh $(TB_BUILD)/asic64/Varmidale_tb 64 $(TB_JOBS) $(TB_TIMEOUT) "" tests/cases/*.scn

# Netlist smoke test: the synthesis run's netlist with the ECP5 cell models
# of yosys, in place, and testbench models of the cells that yosys ships as
# black boxes. The netlist keeps the frame size of synthesis and the trace
# ring of armidale_top's default, so the C++ side is built to match.
# NO_INCLUDES leaves out the yosys files of mapping wrappers (IFS1P3DX and
# the like), which synthesis has already replaced by TRELLIS_FF and
# TRELLIS_IO.
NETLIST_VERILOG := $(BUILD)/synth/armidale_netlist.v
NETLIST_SCENARIOS ?= tests/cases/netlist_smoke.scn tests/cases/full_rate_16member.scn
NETLIST_TIMEOUT ?= 1800
NETLIST_JOBS ?= 4
NETLIST_TRACE_ROW_BITS := $(shell sed -n 's/^ *parameter TRACE_ROW_BITS *= *\([0-9]*\).*/\1/p' rtl/shell/armidale_top.v)
YOSYS_ECP5 := $(shell yosys-config --datdir 2>/dev/null)/ecp5
NETLIST_CELLS := tb/netlist/TRELLIS_IO.v $(YOSYS_ECP5)/common_sim.vh $(YOSYS_ECP5)/ccu2c_sim.vh \
	$(YOSYS_ECP5)/../simcells.v tb/netlist/DP16KD.v tb/netlist/MULT18X18D.v \
	$(addprefix sim/ecp5/,CLKDIVF.v DELAYG.v ECLKBRIDGECS.v ECLKSYNCB.v EHXPLLL.v IDDRX2F.v ODDRX1F.v ODDRX2F.v)
NETLIST_BUILD := $(TB_BUILD)/netlist
NETLIST_OPTIONS := +define+TB_NETLIST +define+NO_INCLUDES -Wno-MULTIDRIVEN -Wno-PINMISSING -Wno-SPECIFYIGN \
	--output-groups 12

# Every cell type of the netlist must have a model in the list above, and
# the check must fail on the list without the DELAYG model.
netlist-cells: $(BUILD)/synth/armidale.json
	python3 flow/netlist_cells.py --json $< $(NETLIST_CELLS)

netlist-cells-broken: $(BUILD)/synth/armidale.json
	@mkdir -p $(TB_BUILD)
	@! python3 flow/netlist_cells.py --json $< $(filter-out sim/ecp5/DELAYG.v,$(NETLIST_CELLS)) \
	  > $(TB_BUILD)/netlist-cells-broken.txt 2>&1 \
	  || { cat $(TB_BUILD)/netlist-cells-broken.txt; echo "netlist-cells-broken: FAIL, the list without DELAYG passed"; exit 1; }
	@grep "cell type DELAYG" $(TB_BUILD)/netlist-cells-broken.txt \
	  || { cat $(TB_BUILD)/netlist-cells-broken.txt; echo "netlist-cells-broken: FAIL, DELAYG not named"; exit 1; }
	@echo "netlist-cells-broken: PASS, the list without DELAYG failed"

# The C++ of a flat netlist comes in a few huge functions, so it is compiled
# at -O1 with four jobs. That takes less than half the build time of -O2
# with two, and the run about twice as long.
$(NETLIST_BUILD)/Varmidale_tb: TRACE_ROW_BITS := $(NETLIST_TRACE_ROW_BITS)
$(NETLIST_BUILD)/Varmidale_tb: TB_BUILD_JOBS := $(NETLIST_JOBS)
$(NETLIST_BUILD)/Varmidale_tb: TB_OPTIMIZE := -O1
$(NETLIST_BUILD)/Varmidale_tb: $(NETLIST_VERILOG) $(NETLIST_CELLS) $(TB_BENCH) $(TB_CPP) $(TB_MODEL) \
		$(wildcard tb/*.h model/vcat/*.h) tb/tb.mk
	@test -n "$(NETLIST_TRACE_ROW_BITS)" || { echo "sim-netlist: no TRACE_ROW_BITS default in rtl/shell/armidale_top.v"; exit 1; }
	$(call tb_build,$(@D),$(SYNTH_FRAME_COLUMNS),$(NETLIST_OPTIONS),$(NETLIST_VERILOG) $(NETLIST_CELLS))

# A failed synthesis leaves the last binary behind, so it is removed.
sim-netlist: netlist-cells
	@$(MAKE) --no-print-directory $(NETLIST_BUILD)/Varmidale_tb || rm -f $(NETLIST_BUILD)/Varmidale_tb
	LOG_DIR=$(NETLIST_BUILD) /usr/bin/time -f "sim-netlist: scenarios %e s wall" \
	  tb/run_scenarios.sh $(NETLIST_BUILD)/Varmidale_tb $(SYNTH_FRAME_COLUMNS) $(NETLIST_JOBS) $(NETLIST_TIMEOUT) "" $(NETLIST_SCENARIOS)

# The read guard is broken on purpose, and the run passes only if the
# group reader's assertion stops it.
sim-broken-reader: $(TB_BUILD)/broken-reader/Varmidale_tb
	@grep -q "$(TB_BROKEN_DEFINE)" rtl/core/group_reader.v \
	  || { echo "sim-broken-reader: FAIL, rtl/core/group_reader.v has no $(TB_BROKEN_DEFINE)"; exit 1; }
	@timeout $(TB_TIMEOUT) $< +scenario=$(TB_BROKEN_SCENARIO) > $(TB_BUILD)/broken-reader.log 2>&1 || true
	@if grep -q "stopped by an RTL assertion" $(TB_BUILD)/broken-reader.log \
	  && grep -q "passes a write" $(TB_BUILD)/broken-reader.log; then \
	  grep -m1 "passes a write" $(TB_BUILD)/broken-reader.log; \
	  echo "sim-broken-reader: PASS, the assertion fired"; \
	else \
	  tail -5 $(TB_BUILD)/broken-reader.log; \
	  echo "sim-broken-reader: FAIL, the assertion did not fire"; exit 1; \
	fi

# The SDRAM model returns one word of a burst from before its write, once,
# and the lap check of the overlapping burst reads must find the mix.
TB_MIXED_SCENARIO ?= tests/cases/trace_readback_overlap.scn

$(TB_BUILD)/mixed-burst/Varmidale_tb: $(TB_DEPENDS)
	$(call tb_build,$(@D),64,+define+TB_MIX_BURST)

sim-mixed-burst: $(TB_BUILD)/mixed-burst/Varmidale_tb
	@timeout $(TB_TIMEOUT) $< +scenario=$(TB_MIXED_SCENARIO) > $(TB_BUILD)/mixed-burst.log 2>&1 || true
	@if grep -q "TB_MIX_BURST returns word 7" $(TB_BUILD)/mixed-burst.log \
	  && grep -q "^FAIL .*bursts wholly old or new.* 1 mixed or foreign" $(TB_BUILD)/mixed-burst.log \
	  && grep -q "^tb: RESULT FAIL" $(TB_BUILD)/mixed-burst.log; then \
	  grep -m1 "bursts wholly old or new.* 1 mixed" $(TB_BUILD)/mixed-burst.log; \
	  echo "sim-mixed-burst: PASS, the mixed burst was found"; \
	else \
	  grep -E "TB_MIX_BURST|bursts wholly|RESULT" $(TB_BUILD)/mixed-burst.log | head -8; \
	  echo "sim-mixed-burst: FAIL, the mixed burst was not found"; exit 1; \
	fi

# every short-frame scenario in the coverage build, and the line coverage of rtl/ over them
coverage:
	@rm -rf $(TB_BUILD)/coverage
	@$(MAKE) --no-print-directory $(TB_BUILD)/coverage64/Varmidale_tb || true
	@status=0; \
	tb/run_scenarios.sh $(TB_BUILD)/coverage64/Varmidale_tb 64 $(TB_JOBS) $(TB_TIMEOUT) $(TB_BUILD)/coverage tests/cases/*.scn || status=1; \
	verilator_coverage --write $(TB_BUILD)/coverage/merged.dat $(TB_BUILD)/coverage/*.dat || status=1; \
	python3 tb/line_coverage.py $(TB_BUILD)/coverage/merged.dat rtl/ $(TB_COVERAGE_MIN) || status=1; \
	exit $$status

# The SDRAM model must stop every broken command sequence with its own
# error, and let the good one through.
SDRAM_BAD_CASES := early_command:power-up \
	activate_before_mode:activate.before.two.refreshes \
	read_closed_row:no.row.open \
	write_tRCD:tRCD \
	precharge_tRAS:tRAS \
	precharge_tWR:tWR \
	write_while_precharging:no.row.open \
	refresh_missed:refreshes.owed \
	mode_value:mode.register.value \
	write_over_read:driven.by.the.FPGA \
	address_hold:hold

$(TB_BUILD)/sdram-model/Vtb_sdram_model: tb/unit/tb_sdram_model.sv tb/sdram_model.sv tb/tb.mk
	@mkdir -p $(@D)
	@verilator --binary --timing -Wno-fatal --top-module tb_sdram_model -Mdir $(@D) \
	  $(CURDIR)/tb/unit/tb_sdram_model.sv $(CURDIR)/tb/sdram_model.sv > $(@D)/build.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/build.log; echo "sim-broken-sdram: build failed"; exit 1; }

.PHONY: sim-broken-sdram
sim-broken-sdram: $(TB_BUILD)/sdram-model/Vtb_sdram_model
	@failed=0; \
	$< +case=good > $(TB_BUILD)/sdram-model/good.log 2>&1; \
	if [ $$? = 0 ] && grep -q "^PASS tb_sdram_model" $(TB_BUILD)/sdram-model/good.log \
	  && ! grep -q "sdram model:" $(TB_BUILD)/sdram-model/good.log; then echo "PASS  good sequence passes"; \
	else echo "FAIL  good sequence"; failed=1; fi; \
	for entry in $(SDRAM_BAD_CASES); do \
	  name=$${entry%%:*}; pattern=$${entry#*:}; log=$(TB_BUILD)/sdram-model/$$name.log; \
	  $< +case=$$name > $$log 2>&1; \
	  if grep -q "sdram model: .*$$pattern" $$log && ! grep -q "^PASS" $$log; then \
	    echo "PASS  $$name stopped: $$(grep -m1 -o 'sdram model: .*' $$log)"; \
	  else echo "FAIL  $$name was not stopped by the model"; failed=1; fi; \
	done; \
	[ $$failed = 0 ] && echo "sim-broken-sdram: PASS" || { echo "sim-broken-sdram: FAIL"; exit 1; }

# The SRAM models in Verilator: the bench passes as written, and with a
# collision planted the first one must stop the run with the model's error.
SRAM_BENCH := tb/unit/tb_sram.v rtl/asic/sram_2kx9.v rtl/asic/sram_512x36.v

$(TB_BUILD)/sram-plant%/Vtb_sram: $(SRAM_BENCH) tb/tb.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@verilator --binary --timing -Wno-fatal --top-module tb_sram -GPLANT=$* -Mdir $(@D) \
	  $(addprefix $(CURDIR)/,$(SRAM_BENCH)) > $(@D)/build.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/build.log; echo "sram-collision-broken: build failed"; exit 1; }

.PHONY: sram-collision-broken
sram-collision-broken: $(TB_BUILD)/sram-plant0/Vtb_sram $(TB_BUILD)/sram-plant1/Vtb_sram
	@$(TB_BUILD)/sram-plant0/Vtb_sram > $(TB_BUILD)/sram-plant0/run.log 2>&1 \
	  && grep -q "^PASS tb_sram plant=0" $(TB_BUILD)/sram-plant0/run.log \
	  && ! grep -q "meets its write" $(TB_BUILD)/sram-plant0/run.log \
	  || { tail -5 $(TB_BUILD)/sram-plant0/run.log; echo "sram-collision-broken: FAIL, the bench without a collision failed"; exit 1; }
	@$(TB_BUILD)/sram-plant1/Vtb_sram > $(TB_BUILD)/sram-plant1/run.log 2>&1; echo $$? > $(TB_BUILD)/sram-plant1/run.rc
	@if [ "$$(cat $(TB_BUILD)/sram-plant1/run.rc)" != 0 ] \
	  && grep -q -E "%Error: .*sram_(2kx9|512x36) tb_sram.(narrow|wide): read of address 5 meets its write" $(TB_BUILD)/sram-plant1/run.log \
	  && ! grep -q "^PASS" $(TB_BUILD)/sram-plant1/run.log; then \
	  grep -m1 "meets its write" $(TB_BUILD)/sram-plant1/run.log; \
	  echo "sram-collision-broken: PASS, the planted collision stopped the run"; \
	else \
	  tail -5 $(TB_BUILD)/sram-plant1/run.log; \
	  echo "sram-collision-broken: FAIL, the planted collision did not stop the run"; exit 1; \
	fi
