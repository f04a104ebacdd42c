[tasks]
prove
cover
binary

[options]
timeout 300
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 60
binary: mode bmc
binary: depth 60
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -lib sky130_fd_sc_hd__blackbox.v
~binary: read_slang --top gray_pointer csm_clock_gate.sv csm_sync.sv csm_reset_sync.sv csm_lane_rx.sv gray_pointer.sv
binary: read_slang --top gray_pointer csm_clock_gate.sv csm_sync.sv csm_reset_sync.sv csm_lane_rx_binary.sv gray_pointer.sv
chformal -remove gray_pointer/a:src=csm_*
cutpoint -blackbox
prep -top gray_pointer

[files]
$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
../rtl/csm_clock_gate.sv
../rtl/csm_sync.sv
../rtl/csm_reset_sync.sv
../rtl/csm_lane_rx.sv
binary: csm_lane_rx_binary.sv $BINARY_LANE_RX
gray_pointer.sv
