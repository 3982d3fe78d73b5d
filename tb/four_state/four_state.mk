# Four-state run of the top level in Icarus, included by the top make file

FOUR_STATE_BUILD   ?= build/four_state
FOUR_STATE_COLUMNS ?= 64
FOUR_STATE_TIMEOUT ?= 600
FOUR_STATE_BENCH   := tb/four_state/tb_four_state.v
FOUR_STATE_MODELS   = $(wildcard sim/ecp5/*.v)

.PHONY: four-state four-state-broken

# four_state_run: directory, RTL files
define four_state_run
	@command -v iverilog > /dev/null && command -v vvp > /dev/null \
	  || { echo "four-state: FAIL, iverilog or vvp is not on the PATH"; exit 1; }
	@mkdir -p $(1)
	@rm -f $(1)/tb_four_state.vvp $(1)/run.log $(1)/run.rc
	@iverilog -V 2>&1 | sed -n 1p | tee $(1)/build.log
	@iverilog -g2012 -s tb_four_state -Ptb_four_state.FRAME_COLUMNS=$(FOUR_STATE_COLUMNS) \
	  -o $(1)/tb_four_state.vvp $(FOUR_STATE_BENCH) $(2) $(FOUR_STATE_MODELS) >> $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "four-state: FAIL, Icarus could not compile, see $(1)/build.log"; exit 1; }
	@timeout -k 10 $(FOUR_STATE_TIMEOUT) vvp -n $(1)/tb_four_state.vvp > $(1)/run.log 2>&1; echo $$? > $(1)/run.rc
endef

# RTL assertions print ERROR lines, and one of them fails the run too.
four-state:
	$(call four_state_run,$(FOUR_STATE_BUILD),rtl/*/*.v)
	@grep '^tb_four_state:' $(FOUR_STATE_BUILD)/run.log || true
	@if [ "$$(cat $(FOUR_STATE_BUILD)/run.rc)" = 0 ] \
	  && [ "$$(grep -c '^PASS four-state:' $(FOUR_STATE_BUILD)/run.log)" = 1 ] \
	  && ! grep -q -E '^(FAIL|ERROR|FATAL)' $(FOUR_STATE_BUILD)/run.log; then \
	  grep '^PASS four-state:' $(FOUR_STATE_BUILD)/run.log; \
	else \
	  grep -E '^(FAIL|ERROR|FATAL)' $(FOUR_STATE_BUILD)/run.log | sed -n 1,5p; \
	  echo "four-state: FAIL (exit $$(cat $(FOUR_STATE_BUILD)/run.rc)), see $(FOUR_STATE_BUILD)/run.log"; exit 1; \
	fi

# The bridge's count of bytes ahead of the pins loses its reset value in a
# copy of the RTL, and the run passes only if the bench reports the write
# strobe unknown. The strobe's own flop recovers from an unknown start,
# because both of its candidates are known after reset.
FOUR_STATE_BROKEN := $(FOUR_STATE_BUILD)/broken

four-state-broken:
	@rm -rf $(FOUR_STATE_BROKEN)/rtl
	@mkdir -p $(FOUR_STATE_BROKEN)/rtl
	@cp -r rtl/* $(FOUR_STATE_BROKEN)/rtl/
	@sed -i '/if (bridge_reset) begin/,/end else begin/{/ahead_count *<= 2.d0;/d}' $(FOUR_STATE_BROKEN)/rtl/shell/usb_bridge.v
	@if cmp -s rtl/shell/usb_bridge.v $(FOUR_STATE_BROKEN)/rtl/shell/usb_bridge.v; then \
	  echo "four-state-broken: FAIL, the planted change no longer applies"; exit 1; fi
	$(call four_state_run,$(FOUR_STATE_BROKEN),$(FOUR_STATE_BROKEN)/rtl/*/*.v)
	@if [ "$$(cat $(FOUR_STATE_BROKEN)/run.rc)" != 0 ] \
	  && grep -q '^FAIL four-state:' $(FOUR_STATE_BROKEN)/run.log \
	  && grep -q ': usb_wr_n is x' $(FOUR_STATE_BROKEN)/run.log; then \
	  grep -m1 ': usb_wr_n is x' $(FOUR_STATE_BROKEN)/run.log; \
	  grep '^FAIL four-state:' $(FOUR_STATE_BROKEN)/run.log; \
	  echo "four-state-broken: PASS, the bench caught the planted fault"; \
	else \
	  tail -5 $(FOUR_STATE_BROKEN)/run.log; \
	  echo "four-state-broken: FAIL, the bench missed the planted fault"; exit 1; \
	fi
