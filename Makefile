include tools/tools.mk

DESIGN := vitebsk_csm
BUILD := build/flow
export FLOW_BUILD := $(BUILD)
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_SRAM_LIB := $(KIT_LIB)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
OPENROAD ?= openroad

SRAM_LIB := $(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib
NETLIST := $(BUILD)/synth/$(DESIGN).v
CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_COMMON := flow/settings.tcl flow/setup.tcl flow/constraints.tcl $(CONSTRAINTS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place picture check-floorplan check-floorplan-case ci-flow equiv early ci clean-flow model

# LIBRARIES
$(SRAM_LIB): scripts/sram_liberty.py
	mkdir -p $(@D)
	python3 scripts/sram_liberty.py $(KIT_SRAM_LIB) $@

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(wildcard design.json) tools/synth.tcl flow/settings.tcl $(CONSTRAINTS) $(SRAM_LIB)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D),constraints/func.sdc,$(SRAM_LIB),$(RTL_FILES))

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(LAYOUT_COMMON)
	mkdir -p $(BUILD)/logs
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)
	grep "^Floorplan:" $(BUILD)/logs/2_floorplan.log

# PLACEMENT
place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: $(BUILD)/2_floorplan.odb flow/place.tcl flow/report_timing.tcl flow/checks.tcl $(LAYOUT_COMMON)
	$(call run_layout,flow/place.tcl,$(BUILD)/logs/3_place.log)
	head -n 7 $(BUILD)/reports/place_timing.rpt

$(BUILD)/reports/shift_timing.rpt: $(BUILD)/3_place.odb flow/check_shift.tcl flow/checks.tcl $(LAYOUT_COMMON)
	$(call run_layout,flow/check_shift.tcl,$(BUILD)/logs/check_shift.log)
	grep "^Shift mode:" $(BUILD)/logs/check_shift.log

# PICTURE
picture: doc/images/placed.png

doc/images/placed.png: $(BUILD)/3_place.def flow/picture.tcl
	PICTURE_DEF=$(BUILD)/3_place.def PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	@test -s $@ && test $$(stat -c %s $@) -lt 307200 || { echo "$@ is missing or over 300 KB"; exit 1; }

# CHECKS
check-floorplan: $(BUILD)/2_floorplan.def $(BUILD)/3_place.def
	python3 scripts/check_floorplan.py flow/settings.tcl $(BUILD)/2_floorplan.def $(BUILD)/3_place.def

# The deliberately bad floorplan must fail with violations, not with an unreadable input.
check-floorplan-case:
	mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py flow/settings.tcl tests/cases/floorplan_bad.def tests/cases/floorplan_bad.def \
		> $(BUILD)/floorplan_case.out; status=$$?; cat $(BUILD)/floorplan_case.out; \
	test $$status -eq 1 && grep -q "not turned a quarter" $(BUILD)/floorplan_case.out \
		&& grep -q "lies in an SRAM halo" $(BUILD)/floorplan_case.out \
		&& grep -q "is a plain flop" $(BUILD)/floorplan_case.out \
		|| { echo "the bad floorplan case was not rejected as expected"; exit 1; }

ci-flow: check-floorplan $(BUILD)/reports/shift_timing.rpt

# EQUIVALENCE
EQUIV_DIR := $(BUILD)/equiv

equiv: $(BUILD)/3_place.v $(SRAM_LIB)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call write_reference,$(EQUIV_DIR)/in/ref.v,$(SRAM_LIB),$(RTL_FILES))
	cp $(BUILD)/3_place.v $(EQUIV_DIR)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	cp $(SLOW_LIB) $(EQUIV_DIR)/in/cells.lib
	cp $(SRAM_LIB) $(EQUIV_DIR)/in/sram.lib
	$(call prove_equivalence,$(EQUIV_DIR))

# PROTOCOL MODELS
# The two store models take about four minutes and run outside CI.
model:
	$(MAKE) -C formal all bad as-written

# SIGN-OFF CONSTRAINTS AND TAPS
early: $(BUILD)/3_place.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.def

ci: check-floorplan-case ci-flow equiv early

clean-flow:
	rm -rf $(BUILD)
