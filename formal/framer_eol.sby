[tasks]
prove
cover
short_reset
short_chunks

[options]
timeout 300
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 12
short_reset: mode bmc
short_reset: depth 12
short_chunks: mode bmc
short_chunks: depth 40

[engines]
smtbmc yices

[script]
read_verilog -lib sky130_fd_sc_hd__blackbox.v sky130_sram_2kbyte_1rw1r_32x512_8.v
prove: read_slang --top framer_eol --blackboxed-module csm_desc_queue --blackboxed-module csm_sram csm_clock_gate.sv csm_sram.sv csm_desc_queue.sv csm_chunk_store.sv csm_rate_pacer.sv csm_out_framer.sv framer_eol.sv
cover: read_slang --top framer_eol --blackboxed-module csm_desc_queue --blackboxed-module csm_sram csm_clock_gate.sv csm_sram.sv csm_desc_queue.sv csm_chunk_store.sv csm_rate_pacer.sv csm_out_framer.sv framer_eol.sv
short_reset: read_slang -DSHORT_CORE_RESET --top framer_eol --blackboxed-module csm_desc_queue --blackboxed-module csm_sram csm_clock_gate.sv csm_sram.sv csm_desc_queue.sv csm_chunk_store.sv csm_rate_pacer.sv csm_out_framer.sv framer_eol.sv
short_chunks: read_slang -DSHORT_CORE_RESET -DNO_INVARIANTS --top framer_eol --blackboxed-module csm_desc_queue --blackboxed-module csm_sram csm_clock_gate.sv csm_sram.sv csm_desc_queue.sv csm_chunk_store.sv csm_rate_pacer.sv csm_out_framer.sv framer_eol.sv
chformal -remove framer_eol/a:src=csm_*
cutpoint -blackbox
prep -top framer_eol

[files]
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
../rtl/csm_clock_gate.sv
../rtl/csm_sram.sv
../rtl/csm_desc_queue.sv
~short_chunks: ../rtl/csm_chunk_store.sv
short_chunks: csm_chunk_store.sv $CHUNK_STORE
../rtl/csm_rate_pacer.sv
../rtl/csm_out_framer.sv
framer_eol.sv
