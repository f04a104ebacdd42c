include = "signoff/vitebsk_csm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/vitebsk_csm.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# PORTS
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 9.0]

# scan ports are idle in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["lane*_data*", "lane*_ctrl*", "lane*_valid", "out_ready", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hresetn", "rst_n", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["out_data*", "out_valid", "out_sof", "out_eol", "hreadyout", "hresp", "hrdata*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_store*.u_bank*.u_macro/addr0*", "u_store*.u_bank*.u_macro/addr1*", "u_store*.u_bank*.u_macro/wmask0*"]
reason = "the SRAM's 0.04 ns input slew limit is met by no sky130hd cell at ss; the constraints hold these pins to 0.75 ns"
