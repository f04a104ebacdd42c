include tools/tools.mk

DESIGN := vitebsk_csm

# LAYOUTS
# Each layout of the design is a block with its own outline, pins, regions and spares in
# flow/blocks/$(BLOCK), and its own build folder and sign-off configuration.
BLOCK ?= vitebsk_csm
export FLOW_BLOCK := $(BLOCK)
BLOCK_FILES := $(wildcard flow/blocks/$(BLOCK)/*.tcl)
ifeq ($(BLOCK),vitebsk_csm)
BUILD := build/flow
else
BUILD := build/$(BLOCK)
endif
export FLOW_BUILD := $(BUILD)
SETTINGS := flow/settings.tcl $(BLOCK_FILES)
# The deep-store derivative builds twelve descriptor entries through a define of its own design
# description, which synthesis and the equivalence reference read as RTL_DEFINES.
ifeq ($(BLOCK),vitebsk_csm_deep)
DESIGN_FILE := design_deep.json
else
DESIGN_FILE := design.json
endif
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))' 2>/dev/null)
endif
export RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines") or []))' 2>/dev/null)

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_SRAM_LIB := $(KIT_LIB)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
OPENROAD ?= openroad

SRAM_LIB := $(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib
SRAM_LEF := $(BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef
KIT_SRAM_LEF := $(KIT_LIB)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
NETLIST := $(BUILD)/synth/$(DESIGN).v
CONSTRAINTS := $(wildcard constraints/*.sdc)
LAYOUT_COMMON := flow/settings.tcl $(BLOCK_FILES) flow/setup.tcl flow/constraints.tcl tools/layout.tcl $(CONSTRAINTS) $(SRAM_LIB) $(SRAM_LEF)
ROUTE_COMMON := $(LAYOUT_COMMON) flow/modes.tcl flow/report_timing.tcl flow/report_clocks.tcl flow/clock_paths.tcl flow/clock_edits.tcl flow/sram_inputs.tcl

# CONTENT STAMPS
# Layout stages depend on checksums of their inputs, so a stage is redone only when the content of
# an input changed, not when a file was merely written again. A stamp is rewritten only when its
# checksum differs.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:
.PHONY: signoff handoff handoff-case port-timing-case read-back synth floorplan global-place scan place cts global-route route eco final gds timing layout picture power-sources \
	design-grade design-grade-case check-floorplan check-floorplan-case ci-flow equiv early ci sources signoff-timing clean-flow model proofs

# LIBRARIES
$(SRAM_LIB): scripts/sram_liberty.py
	mkdir -p $(@D)
	python3 scripts/sram_liberty.py $(KIT_SRAM_LIB) $@

$(SRAM_LEF): scripts/sram_lef.py
	mkdir -p $(@D)
	python3 scripts/sram_lef.py $(KIT_SRAM_LEF) $@

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(wildcard $(DESIGN_FILE)) tools/synth.tcl $(SETTINGS) $(CONSTRAINTS) $(SRAM_LIB)
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json is missing or empty"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D),constraints/func.sdc,$(SRAM_LIB),$(RTL_FILES))

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(call stamp,$(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/spares.tcl flow/sram_drivers.tcl $(LAYOUT_COMMON))
	mkdir -p $(BUILD)/logs
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log)
	grep "^Floorplan:" $(BUILD)/logs/2_floorplan.log

# PLACEMENT
global-place: $(BUILD)/3_1_global_place.odb

$(BUILD)/3_1_global_place.odb $(BUILD)/3_1_global_place.def &: $(call stamp,$(BUILD)/2_floorplan.odb flow/global_place.tcl $(LAYOUT_COMMON))
	$(call run_layout,flow/global_place.tcl,$(BUILD)/logs/3_1_global_place.log)

scan: $(BUILD)/3_2_scan.odb

$(BUILD)/3_2_scan.odb $(BUILD)/3_2_scan.def $(BUILD)/reports/scan_chains.rpt &: \
		$(call stamp,$(BUILD)/3_1_global_place.odb flow/scan_stitch.tcl flow/check_chains.tcl flow/fanout_tree.tcl $(LAYOUT_COMMON))
	$(call run_layout,flow/scan_stitch.tcl,$(BUILD)/logs/3_2_scan.log)
	cat $(BUILD)/reports/scan_chains.rpt

place: $(BUILD)/3_place.odb

$(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v &: \
		$(call stamp,$(BUILD)/3_2_scan.odb flow/place.tcl flow/fanout_tree.tcl flow/check_chains.tcl flow/report_timing.tcl flow/checks.tcl $(LAYOUT_COMMON))
	$(call run_layout,flow/place.tcl,$(BUILD)/logs/3_place.log)
	head -n 7 $(BUILD)/reports/place_timing.rpt

# CLOCK TREES
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(call stamp,$(BUILD)/3_place.odb flow/cts.tcl flow/core_trunk.tcl flow/core_feeds.tcl flow/clock_edits.tcl flow/spare_clocks.tcl flow/legalize.tcl flow/fanout_tree.tcl $(ROUTE_COMMON))
	$(call run_layout,flow/cts.tcl,$(BUILD)/logs/4_cts.log)
	head -n 15 $(BUILD)/reports/cts_timing.rpt

# ROUTING
global-route: $(BUILD)/5_1_global_route.odb

$(BUILD)/5_1_global_route.odb $(BUILD)/5_1_global_route.def $(BUILD)/5_1_global_route.guide &: \
		$(call stamp,$(BUILD)/4_cts.odb flow/global_route.tcl flow/legalize.tcl $(ROUTE_COMMON))
	$(call run_layout,flow/global_route.tcl,$(BUILD)/logs/5_1_global_route.log)
	grep -A 9 "Final congestion report" $(BUILD)/logs/5_1_global_route.log | tail -n 8
	head -n 15 $(BUILD)/reports/global_route_timing.rpt

route: $(BUILD)/5_2_route.odb

$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.def &: \
		$(call stamp,$(BUILD)/5_1_global_route.odb $(BUILD)/5_1_global_route.guide flow/detail_route.tcl $(ROUTE_COMMON))
	$(call run_layout,flow/detail_route.tcl,$(BUILD)/logs/5_2_route.log)
	grep "^Routing:" $(BUILD)/logs/5_2_route.log

# ECO
eco: $(BUILD)/5_3_eco.odb

$(BUILD)/5_3_eco.odb $(BUILD)/5_3_eco.def &: \
		$(call stamp,$(BUILD)/5_2_route.odb flow/eco.tcl flow/clock_edits.tcl flow/eco_changes.tcl flow/extract.tcl flow/legalize.tcl $(ROUTE_COMMON))
	$(call run_layout,flow/eco.tcl,$(BUILD)/logs/5_3_eco.log)
	grep "^ECO:" $(BUILD)/logs/5_3_eco.log

# FINAL
final: $(BUILD)/6_final.odb

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: \
		$(call stamp,$(BUILD)/5_3_eco.odb flow/final.tcl flow/check_chains.tcl flow/fanout_tree.tcl $(LAYOUT_COMMON))
	$(call run_layout,flow/final.tcl,$(BUILD)/logs/6_final.log)
	grep -E "^(Final|Scan chains):" $(BUILD)/logs/6_final.log

# GDS
KLAYOUT ?= klayout
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT_LIB)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
LAYER_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt

gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.gds: $(call stamp,$(BUILD)/6_final.def scripts/stream_gds.py $(SRAM_LEF))
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$(BUILD)/6_final.def -rd tech_file=$(LAYER_TECH) \
		-rd lef_files="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF))" \
		-rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(DESIGN) -rd out_file=$@ > $(BUILD)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }
	grep "^GDS:" $(BUILD)/logs/6_gds.log

# TIMING AT THE END
timing: $(BUILD)/reports/final_timing.rpt

$(BUILD)/reports/final_timing.rpt: $(call stamp,$(BUILD)/6_final.odb flow/final_report.tcl $(ROUTE_COMMON))
	rm -f $@
	REPORT_CORNER=slow $(call run_layout,flow/final_report.tcl,$(BUILD)/logs/6_report_slow.log)
	REPORT_CORNER=fast $(call run_layout,flow/final_report.tcl,$(BUILD)/logs/6_report_fast.log)
	grep -A 9 "Final congestion report" $(BUILD)/logs/5_1_global_route.log | tail -n 8 >> $@
	grep -h -E "^(Routing|ECO|Final):" $(BUILD)/logs/5_2_route.log $(BUILD)/logs/5_3_eco.log $(BUILD)/logs/6_final.log >> $@
	cat $@

layout: gds timing

$(BUILD)/reports/shift_timing.rpt: $(call stamp,$(BUILD)/3_place.odb flow/check_shift.tcl flow/checks.tcl $(LAYOUT_COMMON))
	$(call run_layout,flow/check_shift.tcl,$(BUILD)/logs/check_shift.log)
	grep "^Shift mode:" $(BUILD)/logs/check_shift.log

# POWER SOURCES
# Sign-off's feed points, at both ends of every met5 strap, are written into the sign-off settings.
power-sources: $(BUILD)/2_floorplan.def scripts/power_sources.py
	python3 scripts/power_sources.py $(BUILD)/2_floorplan.def signoff/$(BLOCK)_layout.toml

# PICTURE
# The derivative's pictures carry its block name, and it adds a map of its global-route congestion.
ifeq ($(BLOCK),vitebsk_csm)
IMAGES := doc/images/
picture: doc/images/placed.png doc/images/routed.png doc/images/spares.png
else
IMAGES := doc/images/$(BLOCK)_
PICTURE_WIDTH := PICTURE_WIDTH=400
picture: $(IMAGES)placed.png $(IMAGES)routed.png $(IMAGES)spares.png $(IMAGES)congestion.png
endif

$(IMAGES)routed.png: $(BUILD)/6_final.def flow/picture_routed.tcl
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture_routed.tcl > $(BUILD)/logs/picture_routed.log 2>&1
	@test -s $@ && test $$(stat -c %s $@) -lt 512000 || { echo "$@ is missing or over 500 KB"; exit 1; }

# The islands are too small to see among the cells, so they are drawn as marks over the outline.
$(IMAGES)spares.png: $(BUILD)/6_final.def scripts/picture_spares.py
	python3 scripts/picture_spares.py $(BUILD)/6_final.def $@
	@test -s $@ && test $$(stat -c %s $@) -lt 307200 || { echo "$@ is missing or over 300 KB"; exit 1; }

$(IMAGES)placed.png: $(BUILD)/3_place.def flow/picture.tcl
	PICTURE_DEF=$(BUILD)/3_place.def PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen $(PICTURE_WIDTH) \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	@test -s $@ && test $$(stat -c %s $@) -lt 307200 || { echo "$@ is missing or over 300 KB"; exit 1; }

$(IMAGES)congestion.png: $(BUILD)/5_1_global_route.guide $(BUILD)/5_1_global_route.def scripts/picture_congestion.py
	python3 scripts/picture_congestion.py $(BUILD)/5_1_global_route.guide $(BUILD)/5_1_global_route.def \
		$(BUILD)/reports/congestion_repair.rpt $@
	@test -s $@ && test $$(stat -c %s $@) -lt 307200 || { echo "$@ is missing or over 300 KB"; exit 1; }

# CHECKS
check-floorplan: $(BUILD)/2_floorplan.def $(BUILD)/3_place.def $(PATCH_LIST)
	python3 scripts/check_floorplan.py flow/settings.tcl $(BUILD)/2_floorplan.def $(BUILD)/3_place.def \
		$(if $(PATCH_LIST),--patch-list $(PATCH_LIST))

# $(1) bad DEF of a derivative, $(2) floorplan DEF beside it or nothing, $(3) expected message (extended grep)
define floorplan_case
python3 scripts/check_floorplan.py flow/settings.tcl $(2) $(CHECKS)/floorplan_case/$(1).def > $(CHECKS)/floorplan_case/$(1).out; \
	status=$$?; cat $(CHECKS)/floorplan_case/$(1).out; \
	test $$status -eq 1 && grep -Eq "$(3)" $(CHECKS)/floorplan_case/$(1).out \
		|| { echo "the bad floorplan $(1).def was not rejected as expected"; exit 1; }
endef

# The deliberately bad floorplan must fail with violations, not with an unreadable input. In each
# derivative, bad copies of its own floorplan and placement must fail, one for each family of its rules.
ifeq ($(BLOCK),vitebsk_csm)
check-floorplan-case:
	mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py flow/settings.tcl tests/cases/floorplan_bad.def tests/cases/floorplan_bad.def \
		> $(BUILD)/floorplan_case.out; status=$$?; cat $(BUILD)/floorplan_case.out; \
	test $$status -eq 1 && grep -q "not turned a quarter" $(BUILD)/floorplan_case.out \
		&& grep -q "lies in an SRAM halo" $(BUILD)/floorplan_case.out \
		&& grep -q "is a plain flop" $(BUILD)/floorplan_case.out \
		&& grep -q "is not the outline" $(BUILD)/floorplan_case.out \
		|| { echo "the bad floorplan case was not rejected as expected"; exit 1; }
else ifeq ($(BLOCK),vitebsk_csm_deep)
check-floorplan-case: $(BUILD)/2_floorplan.def $(BUILD)/3_place.def tests/cases/floorplan_deep_bad.py tests/cases/floorplan_sq_bad.py \
		scripts/check_floorplan.py $(SETTINGS)
	rm -rf $(CHECKS)/floorplan_case && mkdir -p $(CHECKS)/floorplan_case
	python3 tests/cases/floorplan_deep_bad.py $(BUILD)/2_floorplan.def $(BUILD)/3_place.def $(CHECKS)/floorplan_case
	$(call floorplan_case,die,,^floorplan: die [0-9.]+ x [0-9.]+ um is not the outline)
	$(call floorplan_case,mirror,,^floorplan: u_store1\.u_bank1\.u_macro has its write side S. wanted N)
	$(call floorplan_case,turned,,^floorplan: u_store2\.u_bank1\.u_macro is W. turned a quarter)
	$(call floorplan_case,bank_order,,^floorplan: column 2 bank 0 is not north of bank 1)
	grep -q "^floorplan: row 1 is not aligned across the columns" $(CHECKS)/floorplan_case/bank_order.out \
		|| { echo "the bad floorplan bank_order.def was not rejected as expected"; exit 1; }
	$(call floorplan_case,channel,,^floorplan: channel ch1 is [0-9.]+ um wide. under 100)
	$(call floorplan_case,grid,,^floorplan: u_store0\.u_bank2\.u_macro top edge [0-9.]+ um is 0\.100 um above the 6\.9 um grid)
	$(call floorplan_case,off_column,,^floorplan: lane1_valid is not over column 1)
	$(call floorplan_case,order,,^floorplan: north pin lane1_data\[4\] is not west of lane1_data\[5\])
	$(call floorplan_case,edge,,^floorplan: scan_en is not on the south edge)
	grep -q "^floorplan: hready is not on the north edge" $(CHECKS)/floorplan_case/edge.out \
		|| { echo "the bad floorplan edge.def was not rejected as expected"; exit 1; }
	$(call floorplan_case,missing,,^floorplan: region framer_output is missing)
	$(call floorplan_case,regions,,^floorplan: region lane2_band is not at the band over column 2)
	grep -q "^floorplan: region framer_output is not at the top of channel 4" $(CHECKS)/floorplan_case/regions.out \
		&& grep -q "^floorplan: region capture1_lane3 is not at the read side of column 3 in gap 2" $(CHECKS)/floorplan_case/regions.out \
		|| { echo "the bad floorplan regions.def was not rejected as expected"; exit 1; }
	$(call floorplan_case,registers,$(BUILD)/2_floorplan.def,^placement: u_lane2_rx\.[^ ]+ lies outside region lane2_band)
	grep -Eq "^placement: u_lane1_rx\.[^ ]+ is not in region lane1_band" $(CHECKS)/floorplan_case/registers.out \
		&& grep -Eq "^placement: u_store3\.capture_q[^ ]+ lies outside region capture[01]_lane3" $(CHECKS)/floorplan_case/registers.out \
		|| { echo "the bad placement registers.def was not rejected as expected"; exit 1; }
	$(call floorplan_case,halo,$(BUILD)/2_floorplan.def,^placement: [^ ]+ lies in an SRAM halo)
	$(call floorplan_case,plain_flop,$(BUILD)/2_floorplan.def,^placement: [^ ]+ is a plain flop)
else
check-floorplan-case: $(BUILD)/2_floorplan.def $(BUILD)/3_place.def tests/cases/floorplan_sq_bad.py scripts/check_floorplan.py $(SETTINGS)
	rm -rf $(CHECKS)/floorplan_case && mkdir -p $(CHECKS)/floorplan_case
	python3 tests/cases/floorplan_sq_bad.py $(BUILD)/2_floorplan.def $(BUILD)/3_place.def $(CHECKS)/floorplan_case
	$(call floorplan_case,die,,^floorplan: die 2160.00 x 2200.00 um is not the outline 2160.00 x 2160.00 um)
	$(call floorplan_case,north_pin,,^floorplan: lane0_data\[3\] is not on the west edge)
	$(call floorplan_case,swapped,,^floorplan: west pin lane1_data\[4\] is not north of lane1_data\[5\])
	$(call floorplan_case,interleaved,,^floorplan: west pins of lane 1 are not all north of lane 2)
	grep -q "^floorplan: lane2_clk lies among the west pins of lane 1" $(CHECKS)/floorplan_case/interleaved.out \
		|| { echo "the bad floorplan interleaved.def was not rejected as expected"; exit 1; }
	$(call floorplan_case,layer,,^floorplan: out_sof is on met4)
	$(call floorplan_case,lane_band,,^floorplan: pins of lane 0 leave the north band)
	$(call floorplan_case,output_band,,^floorplan: pins of merged output leave the gap)
	$(call floorplan_case,channel,,^floorplan: region pacer reaches into channel ch3)
	$(call floorplan_case,missing,,^floorplan: region deskew is missing)
	$(call floorplan_case,regions,,^floorplan: region lane3_band does not touch the west core edge)
	grep -q "^floorplan: region framer_output does not touch the east core edge" $(CHECKS)/floorplan_case/regions.out \
		&& grep -q "^floorplan: region lane1_band leaves the upper half of the gap" $(CHECKS)/floorplan_case/regions.out \
		&& grep -q "^floorplan: region register_file is not under the AHB-Lite pins" $(CHECKS)/floorplan_case/regions.out \
		|| { echo "the bad floorplan regions.def was not rejected as expected"; exit 1; }
	$(call floorplan_case,registers,$(BUILD)/2_floorplan.def,^placement: u_lane2_rx\.[^ ]+ lies outside region lane2_band)
	grep -Eq "^placement: u_lane1_rx\.[^ ]+ is not in region lane1_band" $(CHECKS)/floorplan_case/registers.out \
		|| { echo "the bad placement registers.def was not rejected as expected"; exit 1; }
endif

ci-flow: check-floorplan $(BUILD)/reports/shift_timing.rpt

# EQUIVALENCE
EQUIV_DIR := $(BUILD)/equiv

equiv: $(BUILD)/3_place.v $(SRAM_LIB) scripts/drop_output_port.py
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(call write_reference,$(EQUIV_DIR)/in/ref.v,$(SRAM_LIB),$(RTL_FILES))
	python3 scripts/drop_output_port.py $(BUILD)/3_place.v scan_out $(EQUIV_DIR)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	cp $(SLOW_LIB) $(EQUIV_DIR)/in/cells.lib
	cp $(SRAM_LIB) $(EQUIV_DIR)/in/sram.lib
	$(call prove_equivalence,$(EQUIV_DIR))

# PROTOCOL MODELS
# The two store models take about four minutes and run outside CI.
model:
	$(MAKE) -C formal all bad as-written

# The framer's end-of-line proof, the Gray coding of the buffer pointers and their refuted
# variants, about 15 seconds, outside CI.
proofs:
	$(MAKE) -C formal eol eol-bad gray gray-bad

# SIGN-OFF TIMING
# Sign-off's timing, clock and electrical checks on the final layout, in a folder of their own.
signoff-timing: $(BUILD)/6_final.def $(BUILD)/6_final.gds
	signoff run signoff/$(DESIGN).toml --only slack,electrical,clocks --out build/phys/signoff_timing

# SIGN-OFF OF THE SOURCES
# The lock, design.json and every bench run, in a folder of their own. Misses listed in
# tb/pending leave the verdict open rather than failed.
# The 100 MHz grade's design description is made from design.json, and its lock, design and bench
# checks run beside the 86.4 MHz grade's; coverage and mutants are the same RTL and bench.
SOURCE_CHECKS ?= lock,design,bench,coverage,mutants
GRADE_CHECKS ?= lock,design,bench

sources: design-grade
	signoff run signoff/$(DESIGN).toml --only $(SOURCE_CHECKS) --out build/sources
	signoff run signoff/$(DESIGN)_100.toml --only $(GRADE_CHECKS) --out build/sources_100
	signoff run signoff/$(DESIGN)_sq.toml --only lock,design --out build/sources_sq
	signoff run signoff/$(DESIGN)_deep.toml --only $(GRADE_CHECKS) --out build/sources_deep

design-grade: design.json design_100.json scripts/design_grade.py
	python3 scripts/design_grade.py --check design.json design_100.json

design-grade-case: design.json design_100.json scripts/design_grade.py
	mkdir -p build/cases
	sed 's/"period_ns": 10.0/"period_ns": 10.5/' design_100.json > build/cases/design_100_bad.json
	if python3 scripts/design_grade.py --check design.json build/cases/design_100_bad.json; then \
		echo "design grade case: the check passed a description with another period"; exit 1; fi
	echo "design grade case: failed as expected"

# SIGN-OFF CONSTRAINTS AND TAPS
early: $(BUILD)/3_place.def
ifeq ($(BLOCK),vitebsk_csm)
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_place.def --out build/early
	signoff run signoff/$(DESIGN)_100.toml --early $(BUILD)/3_place.def --out build/early_100
else
	signoff run signoff/$(BLOCK).toml --early $(BUILD)/3_place.def --out build/early_$(BLOCK)
endif

# The derivative in the square slot: its flow through placement, its floorplan rules and their bad
# cases, and sign-off's early checks on its placed DEF.
ci: sources check-floorplan-case ci-flow equiv early
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_sq check-floorplan-case ci-flow equiv early
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_deep check-floorplan-case ci-flow equiv early

# HAND-OFF VIEWS
# The routed database and its DEF, GDS, netlist and abstract LEF, the constraints of both modes, a
# Liberty model, SPEF and port timing at ss, tt and ff, and the Gray-bus and clock-tree reports of the
# routed layout, in $(BUILD)/handoff. The target fails on a missing or empty view, on a fault or a
# missed limit in either report, and on a port budget that a port timing report misses at any
# corner and grade, which the check reads after every view is written. HANDOFF_GRAY and
# HANDOFF_CLOCKS can point it at other reports.
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(BUILD)/checks
HANDOFF_GRAY ?= $(HANDOFF_CHECKS)/gray_bus.rpt
HANDOFF_CLOCKS ?= $(HANDOFF_CHECKS)/clock_tree.rpt
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ifeq ($(BLOCK),vitebsk_csm)
HANDOFF_GRADES := 100 86
else ifeq ($(BLOCK),vitebsk_csm_deep)
HANDOFF_GRADES := 86
else
HANDOFF_GRADES := 100
endif
HANDOFF_VIEWS := 6_final.odb 6_final.def vitebsk_csm.gds vitebsk_csm.v vitebsk_csm.lef \
	$(foreach grade,$(HANDOFF_GRADES),vitebsk_csm_func_$(grade).sdc) vitebsk_csm_shift.sdc gray_bus.rpt clock_tree.rpt \
	$(foreach corner,$(HANDOFF_CORNERS),vitebsk_csm_$(corner).lib vitebsk_csm_$(corner).spef \
		$(foreach grade,$(HANDOFF_GRADES),timing_$(corner)_$(grade).rpt))
HANDOFF_TIMING := $(filter timing_%,$(HANDOFF_VIEWS))

handoff: $(BUILD)/6_final.gds $(BUILD)/reports/final_timing.rpt flow/handoff.tcl flow/spare_clocks.tcl flow/clock_edits.tcl scripts/check_handoff.py \
		scripts/check_port_timing.py
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	-$(MAKE) --no-print-directory gray-report clock-report CHECKS=$(HANDOFF_CHECKS)
	for grade in $(HANDOFF_GRADES); do \
		for corner in slow typical fast; do \
			HANDOFF_GRADE=$$grade HANDOFF_FIRST_GRADE=$(firstword $(HANDOFF_GRADES)) HANDOFF_CORNER=$$corner \
				$(call run_layout,flow/handoff.tcl,$(BUILD)/logs/handoff_$${corner}_$$grade.log); \
		done; \
	done
	cp $(BUILD)/6_final.odb $(BUILD)/6_final.def $(HANDOFF)/
	cp $(BUILD)/6_final.gds $(HANDOFF)/vitebsk_csm.gds
	cp $(BUILD)/6_final.v $(HANDOFF)/vitebsk_csm.v
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
		cp $(BUILD)/parasitics/final_$$corner.spef $(HANDOFF)/vitebsk_csm_$$corner.spef || exit 1; \
	done
	cp $(HANDOFF_GRAY) $(HANDOFF)/gray_bus.rpt
	cp $(HANDOFF_CLOCKS) $(HANDOFF)/clock_tree.rpt
	python3 scripts/check_handoff.py $(HANDOFF) --layout $(FINAL_DEF) --views $(HANDOFF_VIEWS) --timing $(HANDOFF_TIMING)
	ls -l $(HANDOFF)

# The hand-off check on the bad reports of gray-report-case and clock-report-case must fail on their
# misses and faults, and on the layout they name.
handoff-case: gray-report-case clock-report-case scripts/check_handoff.py
	python3 scripts/check_handoff.py $(CHECKS) --layout $(FINAL_DEF) --gray $(CHECKS)/gray_case/gray_bus.rpt \
		--clocks $(CHECKS)/clock_case/clock_tree.rpt > $(CHECKS)/handoff_case.out; status=$$?; cat $(CHECKS)/handoff_case.out; \
	test $$status -eq 1 && grep -q "gray_bus.rpt: MISSED: u_lane1_rx.write_pointer_q" $(CHECKS)/handoff_case.out \
		&& grep -q "clock_tree.rpt: FAULT: core_clk reaches $(CLOCK_CASE_SRAM_PINS) SRAM clock pins" $(CHECKS)/handoff_case.out \
		&& grep -q "gray_bus.rpt: made from .*gray_case/bad.def" $(CHECKS)/handoff_case.out \
		|| { echo "the bad reports were not rejected by the hand-off check as expected"; exit 1; }

# The port check on release 1.10's timing report of the 1.6:1 layout at ss and 100 MHz (commit ec0f8df),
# where out_ready missed its budget, must fail on that miss, and on a report with a row lost and a
# line it cannot read.
port-timing-case: tests/cases/handoff_timing_bad.rpt scripts/check_port_timing.py
	mkdir -p $(CHECKS)/port_case
	python3 scripts/check_port_timing.py tests/cases/handoff_timing_bad.rpt > $(CHECKS)/port_case/bad.out; status=$$?; \
	cat $(CHECKS)/port_case/bad.out; \
	test $$status -eq 1 && grep -qF "PORT FAULT: handoff_timing_bad.rpt: out_ready misses its budget, setup slack -0.097 ns at ss_100C_1v60, 100 MHz" \
		$(CHECKS)/port_case/bad.out || { echo "the port budget miss was not rejected as expected"; exit 1; }
	{ grep -v "^rst_n " tests/cases/handoff_timing_bad.rpt | sed "s/-0\.097/ 0.097/"; echo "out_ready late"; } > $(CHECKS)/port_case/timing_ss_100C_1v60_100.rpt
	python3 scripts/check_port_timing.py $(CHECKS)/port_case/timing_ss_100C_1v60_100.rpt > $(CHECKS)/port_case/rows.out; status=$$?; \
	cat $(CHECKS)/port_case/rows.out; \
	test $$status -eq 1 && grep -qF "PORT FAULT: timing_ss_100C_1v60_100.rpt: no row for rst_n" $(CHECKS)/port_case/rows.out \
		&& grep -qF "PORT FAULT: timing_ss_100C_1v60_100.rpt: unparsed line: out_ready late" $(CHECKS)/port_case/rows.out \
		&& ! grep -q "misses its budget" $(CHECKS)/port_case/rows.out \
		|| { echo "the report with a lost row was not rejected as expected"; exit 1; }

# VIEWS READ BACK
# A one-time reading outside CI. The test top in tests/cases is timed at ss and ff, at the core period
# of each grade, once with the hand-off's abstract LEF and Liberty model, as the level above reads
# them, and once with the routed netlist and its SPEF, and the slacks at its test registers are set
# side by side with the wire delay of each port net in the routed database.
READ_BACK := $(BUILD)/read_back

read-back: scripts/read_back.tcl tests/cases/handoff_top.v tests/cases/handoff_top.sdc
	@test -s $(HANDOFF)/vitebsk_csm.lef || { echo "no hand-off views in $(HANDOFF), make handoff first"; exit 1; }
	rm -rf $(READ_BACK) && mkdir -p $(READ_BACK)
	for grade in $(HANDOFF_GRADES); do \
		for corner in slow fast; do \
			for view in block netlist model; do \
				HANDOFF_DIR=$(HANDOFF) READ_BACK_DIR=$(READ_BACK) READ_BACK_VIEW=$$view READ_BACK_CORNER=$$corner \
				READ_BACK_GRADE=$$grade $(call run_layout,scripts/read_back.tcl,$(READ_BACK)/$${view}_$${corner}_$$grade.log); \
			done; \
		done; \
	done
	cat $(foreach grade,$(HANDOFF_GRADES),$(READ_BACK)/compare_ss_100C_1v60_$(grade).txt $(READ_BACK)/compare_ff_n40C_1v95_$(grade).txt)

# WHOLE SIGN-OFF
# Every sign-off check on the layout that make builds, in sign-off's own folder, and then the
# project's own checks. Both always run, and the target fails if either fails. With RECORD=1 the
# run also renews runs/signoff.csv.
signoff: layout
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_sq layout
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_deep layout
	status=0; \
	signoff run signoff/$(DESIGN).toml $(if $(RECORD),--record) || status=1; \
	signoff run signoff/$(DESIGN)_100.toml $(if $(RECORD),--record) || status=1; \
	signoff run signoff/$(DESIGN)_sq.toml $(if $(RECORD),--record) || status=1; \
	signoff run signoff/$(DESIGN)_deep.toml $(if $(RECORD),--record) || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_sq checks || status=1; \
	$(MAKE) --no-print-directory BLOCK=$(DESIGN)_deep checks || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

# PROJECT CHECKS
# Targets that sign-off does not measure. Each *-case target runs its check on a bad input and
# passes only when the check fails there for the expected reason. With PATCH_LIST set to the patch
# list of a metal-only fix, the spare, clock-tree, scan and floorplan checks count the spares that
# it names as logic, and fail on a spare that it uses without naming it.
CHECKS := $(BUILD)/checks
FINAL_DEF ?= $(BUILD)/6_final.def
FINAL_NETLIST ?= $(BUILD)/6_final.v
LAYOUT_CHECK := scripts/load_layout.tcl $(SETTINGS) $(CONSTRAINTS) $(SRAM_LIB) $(SRAM_LEF)
# The clock report judges the overflow that global route left. A metal-only fix keeps it.
GLOBAL_ROUTE_LOG ?= $(BUILD)/logs/5_1_global_route.log

.PHONY: gray-report gray-report-case clock-report clock-report-case scan-sim scan-sim-case \
	four-state four-state-case utilization utilization-case spare-report spare-report-case checks checks-cases \
	clock-report-patch-case scan-sim-patch-case check-floorplan-patch-case handoff-patch-case sram-slew sram-slew-case

# A hung layout session fails like a crashed one. The limit stays off the stages that make the layouts.
gray-report gray-report-case clock-report clock-report-case clock-report-patch-case patch-list-case: private PNR := timeout 1800 $(PNR)

gray-report: $(FINAL_DEF) scripts/gray_bus_report.tcl $(LAYOUT_CHECK)
	mkdir -p $(CHECKS) && rm -f $(CHECKS)/gray_bus.rpt
	( CHECK_DEF=$(FINAL_DEF) CHECK_REPORT=$(CHECKS)/gray_bus.rpt CHECK_ROUTED=1 \
		$(call run_layout,scripts/gray_bus_report.tcl,$(CHECKS)/gray_bus.log) ); status=$$?; \
	cat $(CHECKS)/gray_bus.rpt 2>/dev/null; exit $$status

# One pointer bit is renamed and one synchronizer flop is moved to the far corner of the die.
gray-report-case: $(BUILD)/4_cts.def tests/cases/gray_bus_bad.tcl scripts/gray_bus_report.tcl $(LAYOUT_CHECK)
	rm -rf $(CHECKS)/gray_case && mkdir -p $(CHECKS)/gray_case
	CHECK_SOURCE_DEF=$(BUILD)/4_cts.def CHECK_DEF=$(CHECKS)/gray_case/bad.def \
		$(call run_layout,tests/cases/gray_bus_bad.tcl,$(CHECKS)/gray_case/bad.log)
	( CHECK_DEF=$(CHECKS)/gray_case/bad.def CHECK_REPORT=$(CHECKS)/gray_case/gray_bus.rpt \
		$(call run_layout,scripts/gray_bus_report.tcl,$(CHECKS)/gray_case/gray_bus.log) ); status=$$?; \
	cat $(CHECKS)/gray_case/gray_bus.rpt 2>/dev/null; \
	test $$status -ne 0 && grep -q "FAULT: u_lane2_rx.read_pointer_q\[1\] is not in the layout" $(CHECKS)/gray_case/gray_bus.rpt \
		&& grep -q "MISSED: u_lane1_rx.write_pointer_q in .*spread" $(CHECKS)/gray_case/gray_bus.rpt \
		|| { echo "the bad Gray-bus layout was not rejected as expected"; exit 1; }

clock-report: $(FINAL_DEF) scripts/clock_tree_report.tcl flow/clock_paths.tcl scripts/patch_list.tcl $(LAYOUT_CHECK) $(PATCH_LIST) tb/pending
	mkdir -p $(CHECKS) && rm -f $(CHECKS)/clock_tree.rpt
	( CHECK_DEF=$(FINAL_DEF) CHECK_REPORT=$(CHECKS)/clock_tree.rpt CHECK_ROUTED=1 $(if $(PATCH_LIST),CHECK_PATCH_LIST=$(PATCH_LIST)) \
		CHECK_GLOBAL_ROUTE_LOG=$(GLOBAL_ROUTE_LOG) CHECK_PENDING=tb/pending $(call run_layout,scripts/clock_tree_report.tcl,$(CHECKS)/clock_tree.log) ); status=$$?; \
	cat $(CHECKS)/clock_tree.rpt 2>/dev/null; exit $$status

# The clock tree stage's layout is reported first, and must show no fault. In the bad copy one SRAM
# clock pin is cut off its tree, one core register is clocked straight from the port, one SRAM
# gate's clock and one lane 3 register's clock are delayed, one SRAM gate stands 200 um from its
# pin and another drives a second load, and the report reads a global-route log with overflow. The
# copy must fail for every reason in the layout's reasons file, none of which the source shows, and
# for no other reason that the source does not show too, times left aside. Without a global-route
# log the report must fault.
CLOCK_CASE := $(CHECKS)/clock_case
case_reasons = sed -E 's/[-+]?[0-9]+\.[0-9]+/N/g' $(1) | grep -E "^(FAULT|MISSED|GOAL MISSED): " | sort -u

# The deep-store derivative has twelve SRAMs and its lane goal equals the lane limits, so its
# reasons have a file of their own. Its source can miss
# the goal of the delayed SRAM pin by a few ps, so that reason asks for 0.4 ns or more. Its tree
# stage leaves the core insertion above the goal for the ECO stage's mux sizing, so the source
# misses that goal too and the file leaves it out; the other layouts' case covers it. Reasons are
# matched both against the report and against its lines with every time as N, so it also takes N.
# The square layout's tree stage now meets lane 3's goal, so it takes the 1.6:1 layout's reasons.
ifeq ($(BLOCK),vitebsk_csm_deep)
CLOCK_CASE_REASONS := tests/cases/clock_tree_bad_deep.reasons
CLOCK_CASE_SRAM_PINS := 23 of the 24
else
CLOCK_CASE_REASONS := tests/cases/clock_tree_bad.reasons
CLOCK_CASE_SRAM_PINS := 15 of the 16
endif

clock-report-case: $(BUILD)/4_cts.def tests/cases/clock_tree_bad.tcl $(CLOCK_CASE_REASONS) tests/cases/global_route_overflow.log \
		scripts/clock_tree_report.tcl flow/clock_paths.tcl $(LAYOUT_CHECK)
	rm -rf $(CLOCK_CASE) && mkdir -p $(CLOCK_CASE)/source $(CLOCK_CASE)/no_log
	( CHECK_DEF=$(BUILD)/4_cts.def CHECK_REPORT=$(CLOCK_CASE)/source/clock_tree.rpt CHECK_GLOBAL_ROUTE_LOG=$(GLOBAL_ROUTE_LOG) \
		$(call run_layout,scripts/clock_tree_report.tcl,$(CLOCK_CASE)/source/clock_tree.log) ); \
	grep -E "^(FAULT|MISSED|GOAL MISSED): " $(CLOCK_CASE)/source/clock_tree.rpt; \
	grep -q "^GOAL " $(CLOCK_CASE)/source/clock_tree.rpt && ! grep -q "^FAULT: " $(CLOCK_CASE)/source/clock_tree.rpt \
		|| { echo "the clock report faulted on the source of the bad clock tree"; exit 1; }
	CHECK_SOURCE_DEF=$(BUILD)/4_cts.def CHECK_DEF=$(CLOCK_CASE)/bad.def \
		$(call run_layout,tests/cases/clock_tree_bad.tcl,$(CLOCK_CASE)/bad.log)
	( CHECK_DEF=$(CLOCK_CASE)/bad.def CHECK_REPORT=$(CLOCK_CASE)/clock_tree.rpt CHECK_GLOBAL_ROUTE_LOG=tests/cases/global_route_overflow.log \
		$(call run_layout,scripts/clock_tree_report.tcl,$(CLOCK_CASE)/clock_tree.log) ); status=$$?; \
	grep -E "^(FAULT|MISSED|GOAL MISSED): " $(CLOCK_CASE)/clock_tree.rpt; \
	test $$status -ne 0 || { echo "the bad clock tree passed"; exit 1; }
	$(call case_reasons,$(CLOCK_CASE)/source/clock_tree.rpt) > $(CLOCK_CASE)/source/reasons.txt
	$(call case_reasons,$(CLOCK_CASE)/clock_tree.rpt) | comm -13 $(CLOCK_CASE)/source/reasons.txt - \
		| grep -Ev -f $(CLOCK_CASE_REASONS) | sed 's/^/unexpected: /' > $(CLOCK_CASE)/reasons.txt; \
	while read -r reason; do \
		grep -Eq "$$reason" $(CLOCK_CASE)/clock_tree.rpt || echo "not failed: $$reason"; \
		! grep -Eq "$$reason" $(CLOCK_CASE)/source/clock_tree.rpt || echo "failed on the source too: $$reason"; \
	done < $(CLOCK_CASE_REASONS) >> $(CLOCK_CASE)/reasons.txt; \
	cat $(CLOCK_CASE)/reasons.txt; test ! -s $(CLOCK_CASE)/reasons.txt \
		|| { echo "the bad clock tree was not rejected for exactly the expected reasons"; exit 1; }
	( CHECK_DEF=$(CLOCK_CASE)/bad.def CHECK_REPORT=$(CLOCK_CASE)/no_log/clock_tree.rpt CHECK_GLOBAL_ROUTE_LOG=$(CLOCK_CASE)/no_log/global_route.log \
		$(call run_layout,scripts/clock_tree_report.tcl,$(CLOCK_CASE)/no_log/clock_tree.log) ); status=$$?; \
	grep -E "global-route" $(CLOCK_CASE)/no_log/clock_tree.rpt; \
	test $$status -ne 0 && grep -qx "FAULT: no global-route log at $(CLOCK_CASE)/no_log/global_route.log" $(CLOCK_CASE)/no_log/clock_tree.rpt \
		&& ! grep -q "^GOAL .*global-route overflow" $(CLOCK_CASE)/no_log/clock_tree.rpt \
		|| { echo "the clock report did not fault without a global-route log"; exit 1; }

scan-sim: $(FINAL_NETLIST) tests/scan/chains.py scripts/patch_list.py tests/scan/scan_shift.f tests/scan/scan_shift_tb.sv $(PATCH_LIST)
	rm -rf $(CHECKS)/scan && mkdir -p $(CHECKS)/scan
	python3 tests/scan/chains.py $(FINAL_NETLIST) $(CHECKS)/scan/chains.args $(if $(PATCH_LIST),--patch-list $(PATCH_LIST))
	$(call simulate,tests/scan/scan_shift.f,scan_shift_tb,$(CHECKS)/scan/sim.log,$(FINAL_NETLIST) $$(cat $(CHECKS)/scan/chains.args))
	grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan/sim.log

# The stitched placement's netlist with the scan data input of the middle flop of chain 6 left open.
scan-sim-case: $(BUILD)/3_place.v tests/scan/chains.py tests/scan/scan_shift.f tests/scan/scan_shift_tb.sv
	rm -rf $(CHECKS)/scan_case && mkdir -p $(CHECKS)/scan_case
	python3 tests/scan/chains.py $(BUILD)/3_place.v $(CHECKS)/scan_case/chains.args \
		--break-chain 6 --broken $(CHECKS)/scan_case/broken.v
	( $(call simulate,tests/scan/scan_shift.f,scan_shift_tb,$(CHECKS)/scan_case/sim.log,$(CHECKS)/scan_case/broken.v $$(cat $(CHECKS)/scan_case/chains.args)) ); \
	status=$$?; test $$status -ne 0 && grep -q "SCAN SHIFT FAIL" $(CHECKS)/scan_case/sim.log \
		&& grep -Eq "^chain 6: .* [1-9][0-9]* mismatches" $(CHECKS)/scan_case/sim.log \
		&& ! grep -Eq "^chain [0-57]: .* [1-9][0-9]* mismatches" $(CHECKS)/scan_case/sim.log \
		|| { echo "the broken scan chain was not caught as expected"; exit 1; }

# FOUR_STATE_RTL can point the check at another copy of the RTL, such as that of an ECO.
FOUR_STATE_RTL ?= $(RTL_FILES)

four-state: $(FOUR_STATE_RTL) tests/four_state/four_state.f tests/four_state/four_state_tb.sv
	rm -rf $(CHECKS)/four_state && mkdir -p $(CHECKS)/four_state
	$(call simulate,tests/four_state/four_state.f,four_state_tb,$(CHECKS)/four_state/sim.log,$(FOUR_STATE_RTL))
	grep -q "^FOUR-STATE PASS" $(CHECKS)/four_state/sim.log

# The same bench with both resets held high from the start.
four-state-case: $(RTL_FILES) tests/four_state/four_state.f tests/four_state/four_state_tb.sv
	rm -rf $(CHECKS)/four_state_case && mkdir -p $(CHECKS)/four_state_case
	( $(call simulate,tests/four_state/four_state.f,four_state_tb,$(CHECKS)/four_state_case/sim.log,$(RTL_FILES) +no_reset) ); \
	status=$$?; test $$status -ne 0 && grep -q "FOUR-STATE FAIL" $(CHECKS)/four_state_case/sim.log \
		&& grep -q "hreadyout is x after reset has acted" $(CHECKS)/four_state_case/sim.log \
		&& grep -q "out_valid is x after reset has acted" $(CHECKS)/four_state_case/sim.log \
		|| { echo "the bench without reset was not rejected as expected"; exit 1; }

utilization: $(BUILD)/2_floorplan.def scripts/utilization.py $(SETTINGS)
	python3 scripts/utilization.py flow/settings.tcl --floorplan $(BUILD)/2_floorplan.def \
		$(sort $(wildcard $(BUILD)/3_place.def $(BUILD)/4_cts.def $(FINAL_DEF)))

utilization-case: tests/cases/utilization_bad.def scripts/utilization.py $(SETTINGS)
	mkdir -p $(CHECKS)
	python3 scripts/utilization.py flow/settings.tcl --floorplan tests/cases/utilization_bad.def \
		> $(CHECKS)/utilization_case.out; status=$$?; cat $(CHECKS)/utilization_case.out; \
	test $$status -eq 1 && grep -Eq "utilization [0-9.]+% is not within 1 point of [0-9.]+%" $(CHECKS)/utilization_case.out \
		|| { echo "the bad floorplan utilization was not rejected as expected"; exit 1; }

spare-report: $(FINAL_DEF) $(FINAL_NETLIST) scripts/spare_report.py scripts/patch_list.py $(SETTINGS) $(PATCH_LIST)
	mkdir -p $(CHECKS) && rm -f $(CHECKS)/spare_cells.rpt
	python3 scripts/spare_report.py flow/settings.tcl --def $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
		--report $(CHECKS)/spare_cells.rpt $(if $(PATCH_LIST),--patch-list $(PATCH_LIST))

# One island is taken out, one spare output drives a register's data net and one spare is moved into
# the halo of an SRAM, in the DEF and netlist of the final layout. The patched pair adds a patch list
# to those faults: two spares wired as it gives, which must pass, three listed spares left open,
# half wired or named as another cell, and one more spare used off the list.
# The islands that the bad case breaks differ by layout. The deep-store derivative has two gaps,
# so its gap islands of the patched pair all lie in the first.
SPARE_CASE_GONE := ch2gap
SPARE_CASE_COPY := gap1
SPARE_CASE_OPEN := gap2
SPARE_CASE_UNLISTED := gap3
ifeq ($(BLOCK),vitebsk_csm)
SPARE_CASE_DRIVER := lane1w
SPARE_CASE_MOVED := ch1r1s
else ifeq ($(BLOCK),vitebsk_csm_deep)
SPARE_CASE_DRIVER := ch0gap1
SPARE_CASE_MOVED := ch1r1c
SPARE_CASE_GONE := ch2gap1
SPARE_CASE_COPY := gap1c1w
SPARE_CASE_OPEN := gap1c2w
SPARE_CASE_UNLISTED := gap1c3w
else
SPARE_CASE_DRIVER := ch0gap
SPARE_CASE_MOVED := ch1r1c
endif
SPARE_CASE_ISLANDS := --driver-island $(SPARE_CASE_DRIVER) --moved-island $(SPARE_CASE_MOVED)
ifeq ($(BLOCK),vitebsk_csm_deep)
SPARE_CASE_ISLANDS += --gone-island $(SPARE_CASE_GONE) --copy-island $(SPARE_CASE_COPY) \
	--open-island $(SPARE_CASE_OPEN) --unlisted-island $(SPARE_CASE_UNLISTED)
endif

spare-report-case: $(FINAL_DEF) $(FINAL_NETLIST) tests/cases/spare_bad.py scripts/spare_report.py scripts/patch_list.py $(SETTINGS)
	rm -rf $(CHECKS)/spare_case && mkdir -p $(CHECKS)/spare_case
	python3 tests/cases/spare_bad.py $(FINAL_DEF) $(FINAL_NETLIST) $(CHECKS)/spare_case \
		$(SPARE_CASE_ISLANDS)
	python3 scripts/spare_report.py flow/settings.tcl --def $(CHECKS)/spare_case/bad.def --netlist $(CHECKS)/spare_case/bad.v \
		> $(CHECKS)/spare_case/spare_cells.rpt; status=$$?; cat $(CHECKS)/spare_case/spare_cells.rpt; \
	test $$status -eq 1 && grep -q "DEF: island $(SPARE_CASE_GONE) is missing" $(CHECKS)/spare_case/spare_cells.rpt \
		&& grep -q "DEF: spare_$(SPARE_CASE_DRIVER)_0 Y drives net" $(CHECKS)/spare_case/spare_cells.rpt \
		&& grep -q "netlist: spare_$(SPARE_CASE_DRIVER)_0 Y drives net" $(CHECKS)/spare_case/spare_cells.rpt \
		&& grep -q "DEF: spare_$(SPARE_CASE_MOVED)_0 lies in the halo of u_store1.u_bank0.u_macro" $(CHECKS)/spare_case/spare_cells.rpt \
		|| { echo "the bad spare islands were not rejected as expected"; exit 1; }
	python3 scripts/spare_report.py flow/settings.tcl --def $(CHECKS)/spare_case/patched.def --netlist $(CHECKS)/spare_case/patched.v \
		--patch-list $(CHECKS)/spare_case/patch_list.txt > $(CHECKS)/spare_case/spare_use.rpt; status=$$?; cat $(CHECKS)/spare_case/spare_use.rpt; \
	test $$status -eq 1 && grep -q "DEF: spare_$(SPARE_CASE_DRIVER)_0 is used but not in the patch list (Y drives" $(CHECKS)/spare_case/spare_use.rpt \
		&& grep -q "netlist: spare_$(SPARE_CASE_UNLISTED)_8 is used but not in the patch list (A on" $(CHECKS)/spare_case/spare_use.rpt \
		&& grep -q "DEF: spare_$(SPARE_CASE_OPEN)_5 A is still on the tie net spare_$(SPARE_CASE_OPEN)_low" $(CHECKS)/spare_case/spare_use.rpt \
		&& grep -q "netlist: spare_$(SPARE_CASE_OPEN)_5 Y is not connected" $(CHECKS)/spare_case/spare_use.rpt \
		&& grep -q "DEF: spare_$(SPARE_CASE_OPEN)_7 B is not in the patch list" $(CHECKS)/spare_case/spare_use.rpt \
		&& grep -q "netlist: spare_$(SPARE_CASE_OPEN)_7 X drives eco_case_open, which has no load" $(CHECKS)/spare_case/spare_use.rpt \
		&& grep -q "DEF: the patch list gives spare_$(SPARE_CASE_OPEN)_9 as or2_2, but it is xor2_2" $(CHECKS)/spare_case/spare_use.rpt \
		&& grep -q "DEF: island $(SPARE_CASE_GONE) is missing" $(CHECKS)/spare_case/spare_use.rpt \
		&& ! grep -Eq "^(DEF|netlist): .*spare_$(SPARE_CASE_COPY)_" $(CHECKS)/spare_case/spare_use.rpt \
		|| { echo "the bad use of spares was not rejected as expected"; exit 1; }

# A test patch list for the final layout at hand, which applies to its placement too. The free spare
# flop nearest to a register that feeds a single scan input on its own clock leaf takes the register's
# reset and output, and joins the chain right behind it, so the function stays as it was. Its clock
# comes through the island's spare clock gate, from the tree net that the tree stage lists for the
# island. The final DEF, without its wires, and the netlist are patched as the list gives, and the
# DEF is kept unpatched too. leaf_gate.txt and leaf_gate.def feed the gate from the register's leaf
# instead. unlisted.txt names another flop of the island, left tied, and neither the shadow nor its
# gate, and bad.def adds an open SRAM clock pin and a register on a net without a driver.
# refusals.tsv names bad lists for the readers and for the layout.
PATCH_CASE := $(CHECKS)/patch_case
PATCH_CASE_FILES := $(addprefix $(PATCH_CASE)/,shadow.txt leaf_gate.txt unlisted.txt unpatched.def patched.def patched.v leaf_gate.def \
	bad.def refusals.tsv)
SPARE_CLOCKS := $(BUILD)/reports/cts_spare_clocks.rpt

$(PATCH_CASE_FILES) &: $(FINAL_DEF) $(FINAL_NETLIST) $(BUILD)/3_place.def $(SPARE_CLOCKS) tests/cases/patch_list_case.py tests/cases/spare_bad.py $(SETTINGS)
	rm -rf $(PATCH_CASE) && mkdir -p $(PATCH_CASE)
	python3 tests/cases/patch_list_case.py flow/settings.tcl $(FINAL_DEF) $(FINAL_NETLIST) $(BUILD)/3_place.def $(SPARE_CLOCKS) $(PATCH_CASE)

# The listed shadow is on a clock through its gate, and the core tree's goals are met with the shadow
# counted. Its report may fail only for reasons that the unpatched layout's report gives too, since
# the routed layout's own misses are for clock-report to judge. With leaf_gate.txt the gate's delay
# takes the shadow beyond the rest of the core tree, which must then miss its skew goal for that
# reason alone. With unlisted.txt the shadow is used off the list and the listed flop is on no
# clock, and the SRAM and register faults of bad.def still count. Every layout is timed with the
# routed layout's SPEF, less the nets whose pins the patch changed, which keep the placement
# estimate, since a metal-only fix keeps all other wires. On the estimate alone the derivative's
# core clock skew reads 0.1 ns above the extracted figure, over its limit.
PATCH_CASE_SPEF ?= $(BUILD)/parasitics/final_ss_100C_1v60.spef $(BUILD)/parasitics/final_ff_n40C_1v95.spef

# A clock report of the patch case, with the reasons it fails for in the file reasons beside it. A
# report that fails for no reason has crashed or timed out.
# $(1) DEF, $(2) patch list or nothing, $(3) folder
patch_case_clocks = ( CHECK_DEF=$(1) CHECK_REPORT=$(3)/clock_tree.rpt $(if $(2),CHECK_PATCH_LIST=$(2)) CHECK_SPEF="$(PATCH_CASE_SPEF)" \
	CHECK_GLOBAL_ROUTE_LOG=$(GLOBAL_ROUTE_LOG) $(call run_layout,scripts/clock_tree_report.tcl,$(3)/clock_tree.log) ); status=$$?; \
	$(call case_reasons,$(3)/clock_tree.rpt) > $(3)/reasons; \
	test $$status -eq 0 -o -s $(3)/reasons || { echo "the clock report in $(3) failed for no reason"; exit 1; }

clock-report-patch-case: $(PATCH_CASE_FILES) $(PATCH_CASE_SPEF) scripts/clock_tree_report.tcl flow/clock_paths.tcl scripts/patch_list.tcl $(LAYOUT_CHECK)
	rm -rf $(CHECKS)/clock_patch && mkdir -p $(addprefix $(CHECKS)/clock_patch/,unpatched good leaf_gate bad)
	$(call patch_case_clocks,$(PATCH_CASE)/unpatched.def,,$(CHECKS)/clock_patch/unpatched)
	$(call patch_case_clocks,$(PATCH_CASE)/patched.def,$(PATCH_CASE)/shadow.txt,$(CHECKS)/clock_patch/good)
	grep -E "^(Parasitics|Patch list|func|shift): .*(SPEF|listed spare|clocked)" $(CHECKS)/clock_patch/good/clock_tree.rpt
	grep -E "^(func|shift) +\S+ +\S*ss_100C_1v60 " $(CHECKS)/clock_patch/good/clock_tree.rpt
	grep -E "^(GOAL \S+: core_clk (insertion|skew)|Listed spare flop) " $(CHECKS)/clock_patch/good/clock_tree.rpt
	comm -23 $(CHECKS)/clock_patch/good/reasons $(CHECKS)/clock_patch/unpatched/reasons > $(CHECKS)/clock_patch/good/added; \
	cat $(CHECKS)/clock_patch/good/added; test ! -s $(CHECKS)/clock_patch/good/added \
		&& grep -q "^func: 1 of 1 listed spare flops clocked" $(CHECKS)/clock_patch/good/clock_tree.rpt \
		&& grep -q "^shift: 1 of 1 listed spare flops clocked" $(CHECKS)/clock_patch/good/clock_tree.rpt \
		&& grep -q "^GOAL met: core_clk insertion " $(CHECKS)/clock_patch/good/clock_tree.rpt \
		&& grep -q "^GOAL met: core_clk skew " $(CHECKS)/clock_patch/good/clock_tree.rpt \
		&& grep -Eq "^Listed spare flop spare_\w+/CLK: core_clk late arrival .*, clock from spare_\w+_16 \(sdlclkp_2\)$$" $(CHECKS)/clock_patch/good/clock_tree.rpt \
		|| { echo "the listed spare flop was not clocked through its gate within the core tree's goals"; exit 1; }
	$(call patch_case_clocks,$(PATCH_CASE)/leaf_gate.def,$(PATCH_CASE)/leaf_gate.txt,$(CHECKS)/clock_patch/leaf_gate); \
	grep -E "^(GOAL MISSED: core_clk|MISSED|Listed spare flop|core_clk latest) " $(CHECKS)/clock_patch/leaf_gate/clock_tree.rpt; \
	comm -23 $(CHECKS)/clock_patch/leaf_gate/reasons $(CHECKS)/clock_patch/unpatched/reasons > $(CHECKS)/clock_patch/leaf_gate/added; \
	shadow=$$(sed -n 's|^Listed spare flop \(spare_[a-z0-9]*_[0-9]*\)/CLK: core_clk .*, clock from spare_[a-z0-9]*_16 (sdlclkp_2)$$|\1|p' \
		$(CHECKS)/clock_patch/leaf_gate/clock_tree.rpt); \
	test $$status -ne 0 && test -n "$$shadow" && grep -qx "core_clk latest $$shadow/CLK" $(CHECKS)/clock_patch/leaf_gate/clock_tree.rpt \
		&& grep -q "^GOAL MISSED: core_clk skew " $(CHECKS)/clock_patch/leaf_gate/added \
		&& ! grep -Ev "^(GOAL MISSED: core_clk (skew|insertion) |MISSED: core_clk in ss_100C_1v60: )" $(CHECKS)/clock_patch/leaf_gate/added \
		|| { echo "the spare gate on a leaf net did not miss the core skew goal for its shadow alone"; exit 1; }
	$(call patch_case_clocks,$(PATCH_CASE)/bad.def,$(PATCH_CASE)/unlisted.txt,$(CHECKS)/clock_patch/bad); \
	grep -E "^(FAULT|MISSED|func|shift): " $(CHECKS)/clock_patch/bad/clock_tree.rpt; \
	test $$status -ne 0 && grep -Eq "^FAULT: spare flop spare_\w+/CLK is on \S+ in mode func, but the patch list does not name it" $(CHECKS)/clock_patch/bad/clock_tree.rpt \
		&& grep -Eq "^FAULT: listed spare flop spare_\w+/CLK is still on the tie net spare_\w+_low in mode func" $(CHECKS)/clock_patch/bad/clock_tree.rpt \
		&& grep -q "^func: 0 of 1 listed spare flops clocked" $(CHECKS)/clock_patch/bad/clock_tree.rpt \
		&& grep -q "^FAULT: core_clk reaches $(CLOCK_CASE_SRAM_PINS) SRAM clock pins in ss_100C_1v60" $(CHECKS)/clock_patch/bad/clock_tree.rpt \
		&& grep -q "^FAULT: 1 register clock pins in mode func are on none of its clocks" $(CHECKS)/clock_patch/bad/clock_tree.rpt \
		|| { echo "the spare flops off the patch list were not rejected as expected"; exit 1; }

# With the list the shadow is walked on its chain and shifts in simulation. With unlisted.txt the walk
# refuses it, and the listed flop that is on no chain.
scan-sim-patch-case: $(PATCH_CASE_FILES) tests/scan/chains.py scripts/patch_list.py tests/scan/scan_shift.f tests/scan/scan_shift_tb.sv
	rm -rf $(CHECKS)/scan_patch && mkdir -p $(CHECKS)/scan_patch
	python3 tests/scan/chains.py $(PATCH_CASE)/patched.v $(CHECKS)/scan_patch/chains.args --patch-list $(PATCH_CASE)/shadow.txt \
		> $(CHECKS)/scan_patch/chains.out; status=$$?; cat $(CHECKS)/scan_patch/chains.out; \
	test $$status -eq 0 && grep -Eq "^Listed spare flop spare_\w+: flop [0-9]+ of [0-9]+ on chain [0-7]" $(CHECKS)/scan_patch/chains.out \
		|| { echo "the listed spare flop was not walked on its chain"; exit 1; }
	$(call simulate,tests/scan/scan_shift.f,scan_shift_tb,$(CHECKS)/scan_patch/sim.log,$(PATCH_CASE)/patched.v $$(cat $(CHECKS)/scan_patch/chains.args))
	grep -q "^SCAN SHIFT PASS" $(CHECKS)/scan_patch/sim.log
	python3 tests/scan/chains.py $(PATCH_CASE)/patched.v $(CHECKS)/scan_patch/unlisted.args --patch-list $(PATCH_CASE)/unlisted.txt \
		> $(CHECKS)/scan_patch/unlisted.out; status=$$?; cat $(CHECKS)/scan_patch/unlisted.out; \
	test $$status -eq 2 && grep -Eq "^SCAN CHAIN ERROR: spare flop spare_\w+ is on chain [0-7], but the patch list does not name it" $(CHECKS)/scan_patch/unlisted.out \
		&& grep -Eq "^SCAN CHAIN ERROR: listed spare flop spare_\w+ is on no chain" $(CHECKS)/scan_patch/unlisted.out \
		|| { echo "the spare flops off the patch list were not rejected as expected"; exit 1; }

# The floorplan and the patched DEF pass with the list, and fail on both flops with unlisted.txt.
check-floorplan-patch-case: $(BUILD)/2_floorplan.def $(PATCH_CASE_FILES) scripts/check_floorplan.py scripts/patch_list.py $(SETTINGS)
	rm -rf $(CHECKS)/floorplan_patch && mkdir -p $(CHECKS)/floorplan_patch
	python3 scripts/check_floorplan.py flow/settings.tcl $(BUILD)/2_floorplan.def $(PATCH_CASE)/patched.def \
		--patch-list $(PATCH_CASE)/shadow.txt
	python3 scripts/check_floorplan.py flow/settings.tcl $(BUILD)/2_floorplan.def $(PATCH_CASE)/patched.def \
		--patch-list $(PATCH_CASE)/unlisted.txt > $(CHECKS)/floorplan_patch/unlisted.out; status=$$?; cat $(CHECKS)/floorplan_patch/unlisted.out; \
	test $$status -eq 1 && grep -Eq "^placement: spare flop spare_\w+ has SCE on scan_en, but the patch list does not name it" $(CHECKS)/floorplan_patch/unlisted.out \
		&& grep -Eq "^placement: listed spare flop spare_\w+ has SCE off scan_en" $(CHECKS)/floorplan_patch/unlisted.out \
		|| { echo "the spare flops off the patch list were not rejected as expected"; exit 1; }

# The hand-off check on the reports of clock-report-patch-case. The bad one leaves the listed flop
# unclocked, and a copy of the good one without its lines on listed flops no longer counts them. The
# good one is made partly on the placement estimate and without a Gray-bus report, so those two
# faults, and those that the unpatched layout's report shows too, alone must remain. eco-case passes
# the check on a routed layout.
handoff-patch-case: clock-report-patch-case scripts/check_handoff.py
	rm -rf $(CHECKS)/handoff_patch && mkdir -p $(CHECKS)/handoff_patch/uncounted
	python3 scripts/check_handoff.py $(CHECKS)/handoff_patch --layout $(PATCH_CASE)/bad.def --clocks $(CHECKS)/clock_patch/bad/clock_tree.rpt \
		> $(CHECKS)/handoff_patch/bad.out; status=$$?; cat $(CHECKS)/handoff_patch/bad.out; \
	test $$status -eq 1 && grep -q "^HAND-OFF FAULT: clock_tree.rpt: func: 0 of 1 listed spare flops clocked" $(CHECKS)/handoff_patch/bad.out \
		&& grep -q "^HAND-OFF FAULT: clock_tree.rpt: shift: 0 of 1 listed spare flops clocked" $(CHECKS)/handoff_patch/bad.out \
		|| { echo "the unclocked listed spare flop was not rejected by the hand-off check"; exit 1; }
	grep -v "listed spare flops clocked" $(CHECKS)/clock_patch/good/clock_tree.rpt > $(CHECKS)/handoff_patch/uncounted/clock_tree.rpt
	python3 scripts/check_handoff.py $(CHECKS)/handoff_patch --layout $(PATCH_CASE)/patched.def --clocks $(CHECKS)/handoff_patch/uncounted/clock_tree.rpt \
		> $(CHECKS)/handoff_patch/uncounted.out; status=$$?; cat $(CHECKS)/handoff_patch/uncounted.out; \
	test $$status -eq 1 && grep -q "^HAND-OFF FAULT: clock_tree.rpt: names a patch list, but no line counts the listed spare flops of mode func" $(CHECKS)/handoff_patch/uncounted.out \
		|| { echo "the report without its count of listed spare flops was not rejected"; exit 1; }
	python3 scripts/check_handoff.py $(CHECKS)/handoff_patch --layout $(PATCH_CASE)/unpatched.def \
		--clocks $(CHECKS)/clock_patch/unpatched/clock_tree.rpt > $(CHECKS)/handoff_patch/unpatched.out; \
	sed -E 's/[-+]?[0-9]+\.[0-9]+/N/g' $(CHECKS)/handoff_patch/unpatched.out | grep "^HAND-OFF FAULT" > $(CHECKS)/handoff_patch/layout_faults; \
	cat $(CHECKS)/handoff_patch/layout_faults
	python3 scripts/check_handoff.py $(CHECKS)/handoff_patch --layout $(PATCH_CASE)/patched.def --clocks $(CHECKS)/clock_patch/good/clock_tree.rpt \
		> $(CHECKS)/handoff_patch/good.out; cat $(CHECKS)/handoff_patch/good.out; \
	! sed -E 's/[-+]?[0-9]+\.[0-9]+/N/g' $(CHECKS)/handoff_patch/good.out | grep "^HAND-OFF FAULT" \
		| grep -v -e "gray_bus.rpt: missing or empty" -e "clock_tree.rpt: parasitics are not extracted from routed wires" \
		| grep -vxFf $(CHECKS)/handoff_patch/layout_faults \
		|| { echo "the hand-off check rejected the report of the listed spare flop"; exit 1; }

# The SRAM address pins against the figure their drivers reach, and each driver's distance, at both
# corners of the final timing report. The bad report has pins over the figure and a far driver.
sram-slew: $(BUILD)/reports/final_timing.rpt scripts/sram_slew.py
	python3 scripts/sram_slew.py $(BUILD)/reports/final_timing.rpt

sram-slew-case: tests/cases/sram_slew_bad.rpt scripts/sram_slew.py
	mkdir -p $(CHECKS)
	python3 scripts/sram_slew.py tests/cases/sram_slew_bad.rpt > $(CHECKS)/sram_slew_case.out; status=$$?; \
	cat $(CHECKS)/sram_slew_case.out; \
	test $$status -eq 1 && grep -q "MISSED: ss_100C_1v60: 3 SRAM address pins over 0.055 ns" $(CHECKS)/sram_slew_case.out \
		&& grep -q "MISSED: ff_n40C_1v95: 1 SRAM pin drivers more than 50 um" $(CHECKS)/sram_slew_case.out \
		|| { echo "the bad SRAM slew report was not rejected as expected"; exit 1; }

checks: gray-report clock-report scan-sim four-state utilization spare-report sram-slew

# About three minutes on four cores, one and a half of them in eco-case.
# The cases of a patch on the routed layout are left out: their good half needs the core tree's
# skew goal met and room to the limit, and every layout of release 1.12 misses that goal. They
# ran on the 1.6:1 and square layouts of release 1.11 (commit 7dcc36f). CASES_PATCH_ROUTED=1 runs
# them anyway.
ifeq ($(CASES_PATCH_ROUTED),1)
CLOCK_PATCH_CASE := clock-report-patch-case
HANDOFF_PATCH_CASE := handoff-patch-case
ECO_CASE := eco-case
else
CLOCK_PATCH_CASE :=
HANDOFF_PATCH_CASE :=
ECO_CASE :=
endif

checks-cases: gray-report-case clock-report-case scan-sim-case four-state-case utilization-case spare-report-case \
	handoff-case $(CLOCK_PATCH_CASE) scan-sim-patch-case check-floorplan-patch-case $(HANDOFF_PATCH_CASE) \
	patch-list-case $(ECO_CASE) design-grade-case speed-classes-case sram-slew-case port-timing-case

# SPEED CLASSES
# The endpoints of a sign-off run's layout under a slack bound at one core period, with the depth,
# cell and wire delay and skew of each path, and the worst path of each class. One session a corner.
SPEED_RUN ?= build/signoff/$(DESIGN)_100
SPEED_PERIOD ?= 10.0
SPEED_BOUND ?= 2.5
SPEED := build/speed
SPEED_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

.PHONY: speed-classes speed-classes-case
speed-classes: scripts/speed_paths.tcl scripts/speed_classes.py $(SETTINGS) constraints/func.sdc
	@for corner in $(SPEED_CORNERS); do \
		mkdir -p $(SPEED)/$$corner; \
		SPEED_DEF=$(SPEED_RUN)/layout/final.def SPEED_SPEF=$(SPEED_RUN)/parasitics/$$corner.spef \
		SPEED_LIB=$(KIT_LIB)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib SPEED_PERIOD_NS=$(SPEED_PERIOD) \
		SPEED_SLACK_NS=$(SPEED_BOUND) SPEED_OUT=$(SPEED)/$$corner \
		$(PNR) -exit scripts/speed_paths.tcl > $(SPEED)/$$corner/paths.log 2>&1 || { tail -5 $(SPEED)/$$corner/paths.log; exit 1; }; \
		tail -1 $(SPEED)/$$corner/paths.log; \
		python3 scripts/speed_classes.py $(SPEED)/$$corner/paths.tsv --rest > $(SPEED)/$$corner/classes.txt || { cat $(SPEED)/$$corner/classes.txt; exit 1; }; \
		echo "$$corner"; head -10 $(SPEED)/$$corner/classes.txt; \
	done

speed-classes-case: scripts/speed_classes.py
	mkdir -p build/cases
	printf 'endpoint\tstartpoint\tslack_ns\n' > build/cases/speed_bad.tsv
	if python3 scripts/speed_classes.py build/cases/speed_bad.tsv; then \
		echo "speed classes case: a table without its columns was read"; exit 1; fi
	echo "speed classes case: failed as expected"

# METAL-ONLY ECO
# A later fix in metal alone: its RTL and case changes are patches in eco/, applied to a copy of the
# RTL, bench, model and cases in $(ECO)/src, whose cases the patched model writes again, and
# eco/patch_list.txt maps it onto the spares of the routed layout. The targets below stay ready for
# such a fix; release 1.3 has none, so they are not part of make signoff or CI.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv model/*.py tests/cases/*.hex) design.json

.PHONY: eco-sources

eco-sources: $(ECO)/design.json

$(ECO)/design.json $(ECO_RTL_FILES) &: $(ECO_PATCHES) $(ECO_SOURCES) scripts/eco_design.py
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp tests/cases/*.hex $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && python3 model/gen_cases.py --out tests/cases > /dev/null
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO)/design.json

# The patched RTL is synthesized as the released RTL was. Its netlist shows the changed cone, which
# the patch list maps onto spares, and it is the ECO's netlist for sign-off's equivalence check.
ECO_NETLIST := $(ECO)/synth/$(DESIGN).v

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO)/design.json tools/synth.tcl $(SETTINGS) $(CONSTRAINTS) $(SRAM_LIB)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(@D),constraints/func.sdc,$(SRAM_LIB),$(ECO_RTL_FILES))

# The patch list applied to the placed database, and the equivalence of that netlist with the
# patched RTL. This catches a wrong mapping before any routing.
PATCH_LIST_FILE := eco/patch_list.txt
ECO_PLACED_NETLIST := $(ECO)/placed/$(DESIGN).v
ECO_EQUIV_DIR := $(ECO)/equiv

.PHONY: eco-placed eco-equiv

eco-placed: $(ECO_PLACED_NETLIST)

$(ECO_PLACED_NETLIST): $(BUILD)/3_place.odb $(PATCH_LIST_FILE) flow/eco_placed.tcl flow/patch_list.tcl $(LAYOUT_COMMON)
	mkdir -p $(@D)
	PATCH_LIST=$(PATCH_LIST_FILE) ECO_PLACED_NETLIST=$@ $(call run_layout,flow/eco_placed.tcl,$(@D)/eco_placed.log)
	grep "^ECO patch:" $(@D)/eco_placed.log

eco-equiv: $(ECO_PLACED_NETLIST) $(ECO_NETLIST) $(SRAM_LIB) scripts/drop_output_port.py
	rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	$(call write_reference,$(ECO_EQUIV_DIR)/in/ref.v,$(SRAM_LIB),$(ECO_RTL_FILES))
	python3 scripts/drop_output_port.py $(ECO_PLACED_NETLIST) scan_out $(ECO_EQUIV_DIR)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(ECO_EQUIV_DIR)/in/stages
	cp $(SLOW_LIB) $(ECO_EQUIV_DIR)/in/cells.lib
	cp $(SRAM_LIB) $(ECO_EQUIV_DIR)/in/sram.lib
	$(call prove_equivalence,$(ECO_EQUIV_DIR))

# The scripted stage on the routed database, with the checks of the final stage, and the GDS and
# timing reports of its result.
ECO_START := $(BUILD)/6_final.odb

.PHONY: eco-layout eco-gds eco-timing

$(ECO)/lib/%: $(BUILD)/lib/%
	mkdir -p $(@D) && cp $< $@

$(ECO)/6_final.odb $(ECO)/6_final.def $(ECO)/6_final.v &: $(ECO_START) $(PATCH_LIST_FILE) flow/eco_metal.tcl flow/patch_list.tcl \
		flow/checks.tcl flow/check_chains.tcl flow/fanout_tree.tcl flow/extract.tcl $(ROUTE_COMMON) \
		$(ECO)/lib/$(notdir $(SRAM_LIB)) $(ECO)/lib/$(notdir $(SRAM_LEF))
	mkdir -p $(ECO)/logs
	FLOW_BUILD=$(ECO) ECO_START=$(ECO_START) PATCH_LIST=$(PATCH_LIST_FILE) \
		$(call run_layout,flow/eco_metal.tcl,$(ECO)/logs/6_eco_metal.log)
	grep -E "^(ECO metal|Constraints|Scan chains|Final):" $(ECO)/logs/6_eco_metal.log

eco-gds: $(ECO)/6_final.gds

$(ECO)/6_final.gds: $(ECO)/6_final.def scripts/stream_gds.py $(SRAM_LEF)
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd def_file=$(ECO)/6_final.def -rd tech_file=$(LAYER_TECH) \
		-rd lef_files="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(abspath $(SRAM_LEF))" \
		-rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd top=$(DESIGN) -rd out_file=$@ > $(ECO)/logs/6_gds.log 2>&1 \
		|| { tail -20 $(ECO)/logs/6_gds.log; exit 1; }
	grep "^GDS:" $(ECO)/logs/6_gds.log

eco-timing: $(ECO)/reports/final_timing.rpt

$(ECO)/reports/final_timing.rpt: $(ECO)/6_final.odb flow/final_report.tcl $(ROUTE_COMMON)
	rm -f $@
	FLOW_BUILD=$(ECO) REPORT_CORNER=slow $(call run_layout,flow/final_report.tcl,$(ECO)/logs/6_report_slow.log)
	FLOW_BUILD=$(ECO) REPORT_CORNER=fast $(call run_layout,flow/final_report.tcl,$(ECO)/logs/6_report_fast.log)
	grep -h -E "^(ECO metal|Final):" $(ECO)/logs/6_eco_metal.log >> $@
	cat $@

eco-layout: eco-gds eco-timing

# The project's checks on the ECO layout, with the patch list and the patched RTL, and the nets
# whose wires the router changed against the routed layout.
ECO_CHECKS := $(ECO)/checks

.PHONY: eco-checks eco-check-floorplan

eco-checks: eco-check-floorplan
	status=0; \
	$(MAKE) --no-print-directory checks FINAL_DEF=$(ECO)/6_final.def FINAL_NETLIST=$(ECO)/6_final.v \
		CHECKS=$(ECO_CHECKS) PATCH_LIST=$(PATCH_LIST_FILE) FOUR_STATE_RTL="$(ECO_RTL_FILES)" || status=1; \
	python3 scripts/route_changes.py $(BUILD)/6_final.def $(ECO)/6_final.def > $(ECO_CHECKS)/route_changes.rpt || status=1; \
	head -n 3 $(ECO_CHECKS)/route_changes.rpt; \
	exit $$status

eco-check-floorplan: $(BUILD)/2_floorplan.def $(ECO)/6_final.def $(PATCH_LIST_FILE)
	python3 scripts/check_floorplan.py flow/settings.tcl $(BUILD)/2_floorplan.def $(ECO)/6_final.def \
		--patch-list $(PATCH_LIST_FILE)

# PATCH-LIST REFUSALS
# The format faults of refusals.tsv must be refused by the checks' reader and by the flow's, and the
# lists that do not fit the layout by the flow on the routed database, before any pin is moved. The
# test list must then apply.
.PHONY: patch-list-case eco-case

patch-list-case: $(PATCH_CASE_FILES) $(ECO_START) tests/cases/patch_list_refusals.py tests/cases/patch_list_refusals.tcl \
		scripts/patch_list.py scripts/patch_list.tcl flow/patch_list.tcl flow/settings.tcl
	python3 tests/cases/patch_list_refusals.py flow/settings.tcl $(PATCH_CASE)/refusals.tsv > $(CHECKS)/patch_list_reader.out; \
	status=$$?; cat $(CHECKS)/patch_list_reader.out; exit $$status
	CASE_DB=$(ECO_START) CASE_TABLE=$(PATCH_CASE)/refusals.tsv CASE_LIST=$(PATCH_CASE)/shadow.txt \
		$(call run_layout,tests/cases/patch_list_refusals.tcl,$(CHECKS)/patch_list_refusals.log)
	grep -E "^(refused as expected|Patch-list refusals):" $(CHECKS)/patch_list_refusals.log

# The test list on the placed database, as eco-placed applies a list, and the scripted stage on the
# routed database with it, in a folder of its own. A list that names a missing spare must stop the
# stage before it routes. The test list must come out clean, and the checks that read a patch list
# must pass on its result with the list.
ECO_CASE := $(CHECKS)/eco_case

eco-case: $(PATCH_CASE_FILES) $(ECO_START) $(BUILD)/3_place.odb $(BUILD)/2_floorplan.def flow/eco_metal.tcl flow/eco_placed.tcl \
		flow/patch_list.tcl flow/checks.tcl flow/check_chains.tcl flow/fanout_tree.tcl flow/extract.tcl $(ROUTE_COMMON) \
		tests/scan/chains.py scripts/check_floorplan.py scripts/check_handoff.py
	rm -rf $(ECO_CASE) && mkdir -p $(ECO_CASE)/logs $(ECO_CASE)/lib $(ECO_CASE)/placed
	cp $(SRAM_LIB) $(SRAM_LEF) $(ECO_CASE)/lib/
	PATCH_LIST=$(PATCH_CASE)/shadow.txt ECO_PLACED_NETLIST=$(ECO_CASE)/placed/$(DESIGN).v \
		$(call run_layout,flow/eco_placed.tcl,$(ECO_CASE)/logs/eco_placed.log)
	grep "^ECO patch:" $(ECO_CASE)/logs/eco_placed.log
	python3 tests/scan/chains.py $(ECO_CASE)/placed/$(DESIGN).v $(ECO_CASE)/placed/chains.args --patch-list $(PATCH_CASE)/shadow.txt \
		| grep -E "^Listed spare"
	( FLOW_BUILD=$(ECO_CASE) ECO_START=$(ECO_START) PATCH_LIST=$(PATCH_CASE)/refusals/no_spare.txt \
		$(call run_layout,flow/eco_metal.tcl,$(ECO_CASE)/logs/refused.log) ); status=$$?; \
	test $$status -ne 0 && grep -q "patch list: no instance spare_.*_99" $(ECO_CASE)/logs/refused.log \
		&& ! grep -q "^ECO metal:" $(ECO_CASE)/logs/refused.log && test ! -e $(ECO_CASE)/6_final.odb \
		|| { echo "the ECO stage did not refuse a list that names a missing spare"; exit 1; }
	FLOW_BUILD=$(ECO_CASE) ECO_START=$(ECO_START) PATCH_LIST=$(PATCH_CASE)/shadow.txt \
		$(call run_layout,flow/eco_metal.tcl,$(ECO_CASE)/logs/6_eco_metal.log)
	grep -E "^(ECO metal|Constraints|Scan chains|Final):" $(ECO_CASE)/logs/6_eco_metal.log
	grep -Eq "^Final: 0 DRC markers, 0 antenna violations, 0 wiring faults" $(ECO_CASE)/logs/6_eco_metal.log \
		|| { echo "the ECO stage left faults in the layout of the test list"; exit 1; }
	$(MAKE) --no-print-directory gray-report clock-report scan-sim spare-report FINAL_DEF=$(ECO_CASE)/6_final.def \
		FINAL_NETLIST=$(ECO_CASE)/6_final.v CHECKS=$(ECO_CASE)/checks PATCH_LIST=$(PATCH_CASE)/shadow.txt
	python3 scripts/check_floorplan.py flow/settings.tcl $(BUILD)/2_floorplan.def $(ECO_CASE)/6_final.def \
		--patch-list $(PATCH_CASE)/shadow.txt
	python3 scripts/check_handoff.py $(ECO_CASE)/checks --layout $(ECO_CASE)/6_final.def

# HAND-OFF OF THE ECO
# The views of the hand-off, made from the ECO layout in $(ECO)/handoff. make read-back
# HANDOFF=$(ECO)/handoff READ_BACK=$(ECO)/read_back reads them back.
ECO_HANDOFF := $(ECO)/handoff

.PHONY: eco-handoff

eco-handoff: $(ECO)/6_final.gds $(ECO)/reports/final_timing.rpt flow/handoff.tcl flow/spare_clocks.tcl flow/clock_edits.tcl scripts/check_handoff.py \
		scripts/check_port_timing.py
	rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	$(MAKE) --no-print-directory gray-report clock-report CHECKS=$(ECO)/handoff_checks FINAL_DEF=$(ECO)/6_final.def \
		PATCH_LIST=$(PATCH_LIST_FILE)
	for grade in $(HANDOFF_GRADES); do \
		for corner in slow typical fast; do \
			FLOW_BUILD=$(ECO) HANDOFF_GRADE=$$grade HANDOFF_CORNER=$$corner \
				$(call run_layout,flow/handoff.tcl,$(ECO)/logs/handoff_$${corner}_$$grade.log); \
		done; \
	done
	cp $(ECO)/6_final.odb $(ECO)/6_final.def $(ECO_HANDOFF)/
	cp $(ECO)/6_final.gds $(ECO_HANDOFF)/vitebsk_csm.gds
	cp $(ECO)/6_final.v $(ECO_HANDOFF)/vitebsk_csm.v
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
		cp $(ECO)/parasitics/final_$$corner.spef $(ECO_HANDOFF)/vitebsk_csm_$$corner.spef || exit 1; \
	done
	cp $(ECO)/handoff_checks/gray_bus.rpt $(ECO_HANDOFF)/gray_bus.rpt
	cp $(ECO)/handoff_checks/clock_tree.rpt $(ECO_HANDOFF)/clock_tree.rpt
	python3 scripts/check_handoff.py $(ECO_HANDOFF) --layout $(ECO)/6_final.def --views $(HANDOFF_VIEWS) --timing $(HANDOFF_TIMING)
	ls -l $(ECO_HANDOFF)

# POWER AND AREA BY CLASS
# Sign-off's power of every instance of a layout and the area of its cells, by class: clock cells,
# hold cells by kind, repair, the flow's own trees, spares, the logic of each unit, macros and
# physical cells. The totals must match sign-off's report of the same run, less the specified power
# of the macros. With HOLD_KINDS empty the hold cells are counted as one class.
POWER_DIR ?= build/signoff/$(DESIGN)/power
SYNTH_NETLIST ?= $(NETLIST)
HOLD_KINDS ?= $(CHECKS)/hold_kinds.tsv
POWER_CLASSES ?= $(CHECKS)/power_classes
SIGNOFF_RUN = $(dir $(patsubst %/,%,$(POWER_DIR)))
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
power_classes = python3 scripts/power_breakdown.py --power $(1)/instances.tsv --signoff-report $(2) --def $(3) \
	--lef $(CELL_LEF) --lef $(KIT_SRAM_LEF) --synthesis $(SYNTH_NETLIST) $(if $(HOLD_KINDS),--hold-kinds $(HOLD_KINDS)) \
	--limits signoff/$(DESIGN).limits.toml --table $(4).tsv > $(4).rpt

.PHONY: power-classes power-classes-case hold-kinds

power-classes: $(POWER_DIR)/instances.tsv $(FINAL_DEF) $(SYNTH_NETLIST) $(HOLD_KINDS) scripts/power_breakdown.py \
		signoff/$(DESIGN).limits.toml flow/settings.tcl
	mkdir -p $(POWER_CLASSES)
	$(call power_classes,$(POWER_DIR),$(SIGNOFF_RUN)report.json,$(FINAL_DEF),$(POWER_CLASSES)/power_classes); \
	status=$$?; cat $(POWER_CLASSES)/power_classes.rpt; exit $$status

# A power table cut off in the middle of a line, a DEF without one hold cell and a report whose
# power_mw is 1 mW must each fail for its own reason.
power-classes-case: $(POWER_DIR)/instances.tsv $(FINAL_DEF) $(SYNTH_NETLIST) $(HOLD_KINDS) scripts/power_breakdown.py \
		signoff/$(DESIGN).limits.toml flow/settings.tcl
	rm -rf $(POWER_CLASSES)/case && mkdir -p $(POWER_CLASSES)/case/cut
	head -n 100000 $(POWER_DIR)/instances.tsv > $(POWER_CLASSES)/case/cut/instances.tsv
	sed -n 100001p $(POWER_DIR)/instances.tsv | cut -c 1-20 | tr -d '\n' >> $(POWER_CLASSES)/case/cut/instances.tsv
	awk '!done && /^ *- hold[0-9]+ /{done = 1; next} 1' $(FINAL_DEF) > $(POWER_CLASSES)/case/no_hold.def
	sed -E 's/"power_mw": [0-9.]+/"power_mw": 1.0/' $(SIGNOFF_RUN)report.json > $(POWER_CLASSES)/case/report.json
	( $(call power_classes,$(POWER_CLASSES)/case/cut,$(SIGNOFF_RUN)report.json,$(FINAL_DEF),$(POWER_CLASSES)/case/cut) ); \
	status=$$?; cat $(POWER_CLASSES)/case/cut.rpt; \
	test $$status -eq 1 && grep -Eq "^POWER CLASSES FAIL: .*instances.tsv:[0-9]+: cannot parse" $(POWER_CLASSES)/case/cut.rpt \
		|| { echo "the cut power table was not rejected as expected"; exit 1; }
	( $(call power_classes,$(POWER_DIR),$(SIGNOFF_RUN)report.json,$(POWER_CLASSES)/case/no_hold.def,$(POWER_CLASSES)/case/no_hold) ); \
	status=$$?; cat $(POWER_CLASSES)/case/no_hold.rpt; \
	test $$status -eq 1 && grep -Eq "^POWER CLASSES FAIL: 1 power lines name no placed instance, for example hold[0-9]+" \
		$(POWER_CLASSES)/case/no_hold.rpt || { echo "the DEF without a hold cell was not rejected as expected"; exit 1; }
	( $(call power_classes,$(POWER_DIR),$(POWER_CLASSES)/case/report.json,$(FINAL_DEF),$(POWER_CLASSES)/case/report) ); \
	status=$$?; tail -n 13 $(POWER_CLASSES)/case/report.rpt; \
	test $$status -eq 1 && grep -q "^power_mw less the specified macro power: sign-off -47.000000, .* DIFFERS" \
		$(POWER_CLASSES)/case/report.rpt && grep -q "^POWER CLASSES FAIL: 1 figures differ" $(POWER_CLASSES)/case/report.rpt \
		|| { echo "the report with another power_mw was not rejected as expected"; exit 1; }

# The hold cells of a routed layout by the paths that need them, timed at the fast corner in each
# mode with sign-off's SPEF. A path needs a cell when its hold slack less the cell's own delay is
# under the margin, the flow's hold_margin unless HOLD_MARGIN gives the one the layout was repaired to.
HOLD_SPEF = $(SIGNOFF_RUN)parasitics/ff_n40C_1v95.spef
HOLD_MARGIN ?=

hold-kinds: $(HOLD_KINDS)

$(HOLD_KINDS): $(FINAL_DEF) $(HOLD_SPEF) scripts/hold_kinds.tcl scripts/hold_kinds.py $(SETTINGS) $(CONSTRAINTS)
	mkdir -p $(@D)
	HOLD_DEF=$(FINAL_DEF) HOLD_SPEF=$(HOLD_SPEF) HOLD_MODE=func HOLD_PATHS=$(@D)/hold_paths_func.tsv \
		$(call run_layout,scripts/hold_kinds.tcl,$(@D)/hold_kinds_func.log)
	HOLD_DEF=$(FINAL_DEF) HOLD_SPEF=$(HOLD_SPEF) HOLD_MODE=shift HOLD_PATHS=$(@D)/hold_paths_shift.tsv \
		$(call run_layout,scripts/hold_kinds.tcl,$(@D)/hold_kinds_shift.log)
	grep -h "^Hold kinds:" $(@D)/hold_kinds_func.log $(@D)/hold_kinds_shift.log
	python3 scripts/hold_kinds.py $(@D)/hold_paths_func.tsv $(@D)/hold_paths_shift.tsv $@ $(if $(HOLD_MARGIN),--margin $(HOLD_MARGIN))

# FLOW POWER
# Power at ss on the workload from a stage database, so that a layout can be judged before it is
# routed. The bench runs the workload once on the RTL, and its dump is renamed as the flat netlist
# names its nets and the pins of the kit cells that the RTL places. STAGE is place, cts,
# global_route or final, the last on the routed layout with extracted wires. The database is read as
# it stands and never rebuilt here. POWER_THREADS, where given, replaces the flow's thread count.
WORKLOAD_ACTIVITY := $(BUILD)/activity/workload.vcd
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_DUT := $(BENCH_TOP).dut
KIT_CELL_MODELS := $(KIT_LIB)/sky130_fd_sc_hd/verilog/primitives.v $(KIT_LIB)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
KIT_SRAM_MODEL := $(KIT_LIB)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
STAGE ?= place
POWER_THREADS ?=

.PHONY: flow-activity flow-power

flow-activity: $(WORKLOAD_ACTIVITY)

# The cell models run without unit delays, so the clock muxes and gates of the RTL delay no edge.
# The SRAM model's copy has its message on every access turned off.
$(WORKLOAD_ACTIVITY): $(RTL_FILES) $(BENCH_FILES) tests/cases/workload.hex scripts/flat_vcd.py tools/tools.mk
	@test -n "$(BENCH_TOP)" && test -n "$(BENCH_FILES)" || { echo "no bench in design.json"; exit 1; }
	rm -rf $(@D) && mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $(KIT_SRAM_MODEL) > $(@D)/sram_model.v
	grep -q "parameter VERBOSE = 0 ;" $(@D)/sram_model.v || { echo "the SRAM model's access messages are still on"; exit 1; }
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(foreach model,$(KIT_CELL_MODELS) $(@D)/sram_model.v,"-v $(model)") \
		$(RTL_FILES) $(BENCH_FILES) > $(@D)/workload.f
	$(call simulate_dump,$(@D)/workload.f,$(BENCH_TOP),$(@D)/workload.log,$(@D)/rtl.vcd,+case=workload)
	grep -q "^BENCH PASS" $(@D)/workload.log
	python3 scripts/flat_vcd.py $(@D)/rtl.vcd $(BENCH_DUT) $@
	rm $(@D)/rtl.vcd

flow-power: $(WORKLOAD_ACTIVITY)
	mkdir -p $(BUILD)/logs && rm -f $(BUILD)/reports/$(STAGE)_power.rpt
	POWER_STAGE=$(STAGE) POWER_ACTIVITY=$(WORKLOAD_ACTIVITY) POWER_SCOPE=$(BENCH_DUT) POWER_THREADS=$(POWER_THREADS) \
		$(call run_layout,flow/report_power.tcl,$(BUILD)/logs/$(STAGE)_power.log)
	cat $(BUILD)/reports/$(STAGE)_power.rpt
