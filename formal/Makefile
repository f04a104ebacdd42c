BUILD := ../build/formal
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 1

MODELS := store_messages store_pipeline

.PHONY: all bad as-written clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# GENERATE, COMPILE AND RUN

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# The verifier exits 1 on an error, an invariant, a deadlock or a liveness
# failure. Its summary line is also required, so a run cut short never passes.
$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "model $*"
	@cd $(BUILD) && ./$*.bin > $*.log 2>&1; status=$$?; \
	  grep -A2 "^Status" $*.log | tail -n 1; tail -n 1 $*.log; \
	  test $$status -eq 0 && grep -q "No error found" $*.log
	@touch $@

# BROKEN VARIANTS
# Each variant is made from a committed model by one sed edit and must fail
# with the named message.

define variant
$(BUILD)/$(1).m: $(2).m | $(BUILD)
	sed 's/$(3)/$(4)/' $$< > $$@
	grep -q '$(4)' $$@

$(BUILD)/$(1).fail: $(BUILD)/$(1).bin
	@echo "model $(1), expected to fail"
	@cd $(BUILD) && ./$(1).bin > $(1).log 2>&1; status=$$$$?; \
	  grep -A2 "error trace for\|violated" $(1).log | head -n 3; \
	  test $$$$status -eq 1 && grep -q "$(5)" $(1).log
	@touch $$@
endef

# Credit that ignores the capture stage.
$(eval $(call variant,pipeline_credit,store_pipeline,^  CREDIT_STAGES : 3;,  CREDIT_STAGES : 2;,output FIFO overflow))

# Ring restarted at slot 0 by a lane reset or drop.
$(eval $(call variant,messages_ring_restart,store_messages,^  HOLD_GRANTED : true;,  HOLD_GRANTED : false;,slot reused before release))

# Stopped lane left to the depth rule alone.
$(eval $(call variant,messages_depth_only,store_messages,^  STALL_DROP : true;,  STALL_DROP : false;,merge progresses while a lane sends. violated))

bad: $(BUILD)/pipeline_credit.fail

as-written: $(BUILD)/messages_ring_restart.fail $(BUILD)/messages_depth_only.fail

clean:
	rm -rf $(BUILD)
