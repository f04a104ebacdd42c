[tasks]
prove
cover
scan_shift

[options]
timeout 300
prove: mode prove
cover: mode cover
scan_shift: mode bmc
depth 12
multiclock on

[engines]
smtbmc yices

[script]
~scan_shift: read_slang --top core_reset_pulse clock_gate_cell.sv csm_clock_gate.sv csm_sync.sv csm_reg_field.sv csm_reg_file.sv core_reset_pulse.sv
scan_shift: read_slang -DSCAN_SHIFT --top core_reset_pulse clock_gate_cell.sv csm_clock_gate.sv csm_sync.sv csm_reg_field.sv csm_reg_file.sv core_reset_pulse.sv
prep -top core_reset_pulse

[files]
../rtl/csm_clock_gate.sv
../rtl/csm_sync.sv
../rtl/csm_reg_field.sv
../rtl/csm_reg_file.sv
clock_gate_cell.sv
core_reset_pulse.sv
