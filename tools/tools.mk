# SYNTHESIS
SYNTH := gatesyn

# Synthesis and the equivalence reference read the RTL by the same scripts.
# $(1) output folder, $(2) SDC, $(3) SRAM Liberty, $(4) RTL files
define synthesize
$(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(4) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
grep -E "^(cells|registers|area) " $(1)/results.rpt
grep -F "[FLOW-040]" $(1)/synth.log | cut -c1-170
endef

# $(1) reference file, $(2) SRAM Liberty, $(3) RTL files
define write_reference
$(SYNTH) tools/reference.tcl $(1) $(2) $(3) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
endef

# PLACE AND ROUTE
PNR := laypnr
export LAYOUT_HOOKS := tools/layout.tcl

# $(1) stage script, $(2) log file
define run_layout
$(PNR) -exit $(1) > $(2) 2>&1 || { grep -E "^(\[ERROR|Error)" $(2) | tail -20; exit 1; }
endef

# SIMULATION
SIM := poppy

# Four states from an unknown start, one thread and a fixed seed so that runs repeat. The kit's
# cell and SRAM models run without their specify blocks. The exit status is the simulator's.
# $(1) file list, $(2) top, $(3) log, $(4) further sources and plusargs
define simulate
timeout 900 $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --seed 1 --threads 1 --build-threads 8 \
	$(4) > $(3) 2>&1; status=$$?; grep -v "warning" $(3) | tail -n 15; exit $$status
endef

# The same run with a VCD dump for power. The simulator dumps every signal of the bench and the
# design, and --public-depth leaves the dump as it is. Arrays are dumped too, because the RTL keeps
# FIFOs and counters in them. The workload then gave 55 MB in about 30 s, against 50 MB in 1.5 s
# without them.
# $(1) file list, $(2) top, $(3) log, $(4) dump file, $(5) further sources and plusargs
define simulate_dump
timeout 900 $(SIM) sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --seed 1 --threads 1 --build-threads 4 \
	-vcd $(4) +vcd_arrays $(5) > $(3) 2>&1; status=$$?; grep -v "warning" $(3) | tail -n 15; exit $$status
endef

# EQUIVALENCE
EQUIV := eqcheck

# The checker refuses inputs in its own folder and paths through links, so it runs in the
# real build folder with its inputs one level below. Only exit 0 is a proof.
# $(1) equivalence folder
define prove_equivalence
cd "$$(realpath $(1))" && { $(EQUIV) --config $(CURDIR)/tools/equiv.yaml > equiv.out 2>&1; status=$$?; \
grep "Verdict" equiv.out; exit $$status; }
endef
