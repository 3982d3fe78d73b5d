# Murphi models of the resize handshake, the resequencer control pipeline and
# the core counter bank

BUILD := $(abspath ../build/murphi)
BROKEN := $(basename $(notdir $(wildcard broken/*.sed)))

.PHONY: all models broken clean

all: models broken

# The pipeline is checked with two-frame packets, and again with one-frame
# packets so that a CTRL capture can meet the APPLY of the packet before it.
models:
	@./run.sh pass handshake.m handshake $(BUILD)
	@./run.sh pass pipeline.m pipeline $(BUILD)
	@sed 's/^  PACKET_FRAMES: 2;$$/  PACKET_FRAMES: 1;/' pipeline.m > $(BUILD)/pipeline-one-frame.m
	@! cmp -s pipeline.m $(BUILD)/pipeline-one-frame.m || { echo "FAIL pipeline-one-frame: PACKET_FRAMES not found" >&2; exit 1; }
	@./run.sh pass $(BUILD)/pipeline-one-frame.m pipeline-one-frame $(BUILD)
	@./run.sh pass counter_bank.m counter_bank $(BUILD)

# Each variant comes from its model by one sed script, and the script must
# change the model, or the variant proves nothing.
broken:
	@test -n "$(BROKEN)" || { echo "FAIL no broken variants in broken/" >&2; exit 1; }
	@mkdir -p $(BUILD)/broken
	@for b in $(BROKEN); do \
	  m=$${b%%-*}; \
	  sed -f broken/$$b.sed $$m.m > $(BUILD)/broken/$$b.m || exit 1; \
	  if cmp -s $$m.m $(BUILD)/broken/$$b.m; then echo "FAIL $$b: sed script changed nothing" >&2; exit 1; fi; \
	  ./run.sh fail $(BUILD)/broken/$$b.m $$b $(BUILD)/broken || exit 1; \
	done

clean:
	rm -rf $(BUILD)
