BUILD := ../build/formal
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 1

MODELS := store_messages store_pipeline

SBY := sby
export PDK_ROOT ?= /opt/pdk
export CHUNK_STORE := $(BUILD)/chunk4/csm_chunk_store.sv
export BINARY_LANE_RX := $(BUILD)/binary/csm_lane_rx.sv
RTL := $(wildcard ../rtl/*.sv)

.PHONY: all bad as-written eol eol-bad gray gray-bad clean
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

# END-OF-LINE PROOF
# sby exits 0 only on a pass and 2 only on a counterexample. Its final status line is also
# required, so an undecided, timed-out or broken run never counts either way.

define proof
$(BUILD)/$(1)_$(2).pass: $(1).sv $(1).sby $(RTL) $(3) | $(BUILD)
	@echo "proof $(1), task $(2)"
	@$(SBY) -f -d $(BUILD)/$(1)_$(2) $(1).sby $(2) > $(BUILD)/$(1)_$(2).log 2>&1; status=$$$$?; \
	  grep "DONE" $(BUILD)/$(1)_$(2).log; \
	  test $$$$status -eq 0 && grep -q "DONE (PASS, rc=0)" $(BUILD)/$(1)_$(2).log
	@touch $$@
endef

define refuted
$(BUILD)/$(1)_$(2).fail: $(1).sv $(1).sby $(RTL) $(4) | $(BUILD)
	@echo "proof $(1), task $(2), expected to fail"
	@$(SBY) -f -d $(BUILD)/$(1)_$(2) $(1).sby $(2) > $(BUILD)/$(1)_$(2).log 2>&1; status=$$$$?; \
	  grep "failed assertion" $(BUILD)/$(1)_$(2).log | head -n 1; \
	  test $$$$status -eq 2 && grep -q "DONE (FAIL, rc=2)" $(BUILD)/$(1)_$(2).log \
	    && grep -q "failed assertion $(1)\.$(3) " $(BUILD)/$(1)_$(2).log
	@touch $$@
endef

$(eval $(call proof,core_reset_pulse,prove,clock_gate_cell.sv))
$(eval $(call proof,core_reset_pulse,cover,clock_gate_cell.sv))
$(eval $(call proof,framer_eol,prove))
$(eval $(call proof,framer_eol,cover))

# Scan shifting loads every register field on each edge, so the core reset can last one cycle.
$(eval $(call refuted,core_reset_pulse,scan_shift,reset_held,clock_gate_cell.sv))

# A one-cycle core reset lets a grant through to lane 0 while the pacer restarts.
$(eval $(call refuted,framer_eol,short_reset,idle))

# The same with four-word chunks and without the induction invariants, so that the bounded
# check reaches the flag.
$(eval $(call refuted,framer_eol,short_chunks,eol_same,$(CHUNK_STORE)))

$(CHUNK_STORE): ../rtl/csm_chunk_store.sv
	mkdir -p $(@D)
	sed 's/\(LAST_WORD *= 7.d\)119;/\13;/' $< > $@
	grep -q "LAST_WORD *= 7.d3;" $@

eol: $(BUILD)/core_reset_pulse_prove.pass $(BUILD)/core_reset_pulse_cover.pass \
     $(BUILD)/framer_eol_prove.pass $(BUILD)/framer_eol_cover.pass

eol-bad: $(BUILD)/core_reset_pulse_scan_shift.fail $(BUILD)/framer_eol_short_reset.fail \
         $(BUILD)/framer_eol_short_chunks.fail

# GRAY POINTERS
$(eval $(call proof,gray_pointer,prove))
$(eval $(call proof,gray_pointer,cover))

# The same receiver with a binary pointer.
$(eval $(call refuted,gray_pointer,binary,write_gray,$(BINARY_LANE_RX)))

$(BINARY_LANE_RX): ../rtl/csm_lane_rx.sv
	mkdir -p $(@D)
	sed 's/binary_to_gray = binary ^ (binary >> 1);/binary_to_gray = binary;/' $< > $@
	grep -q "binary_to_gray = binary;" $@

gray: $(BUILD)/gray_pointer_prove.pass $(BUILD)/gray_pointer_cover.pass

gray-bad: $(BUILD)/gray_pointer_binary.fail

clean:
	rm -rf $(BUILD)
