# MODES
# Each configuration gives the modes with its own core period, which the constraints read as
# CORE_PERIOD_NS.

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
name = ["u_store*.u_bank*.u_macro/addr0*", "u_store*.u_bank*.u_macro/addr1*"]
reason = "the SRAM's 0.04 ns input slew limit is met by no sky130hd cell at ss: a buf_2, inv_6 and inv_16 of its own within 20 um of each address pin give it at most 0.048 ns at ss and 0.024 ns at ff in the 1.6:1 layout as released (0.047 ns at ss in the derivatives), and the flow's timing report holds the pins to 0.055 ns, while the constraints can limit only the whole design, to 0.75 ns"

# FAULTS
# Planted faults that the bench must catch, at both grades.
[[fault]]
patch = "tests/faults/word_drop_lane3.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/word_drop_clear_wins.patch"
fails = "bench"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "hresp is always OKAY (Vitebsk-CSM interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "hburst and hprot are not used, so a burst is a sequence of single transfers (Vitebsk-CSM interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "htrans[1] alone tells a transfer from IDLE and BUSY, and no writable field lies above bit 23 (Vitebsk-CSM interface specification, Registers)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*_rx.read_pointer_q", "u_lane*_rx.write_pointer_q", "u_regs.u_bridge.request_q", "u_regs.u_file.acknowledge_q"]
reason = "Gray pointers of the elastic buffers and the four-phase register request and acknowledge, each into a two-flop csm_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta_q", "u_core_reset_sync.sync_q", "u_lane*_reset_sync.meta_q", "u_lane*_reset_sync.sync_q"]
modes = ["func"]
reason = "the block reset asserts at once and each domain's reset synchronizer releases it"

[[crossing]]
scheme = "reset"
from = ["u_lane*_reset_sync.sync_q", "u_lane*_rx.u_read_reset_sync.sync_q"]
modes = ["func"]
reason = "a lane reset asserts the buffer's read end at once and the read end asserts the write end, each released by its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.held_strobe", "u_regs.u_bridge.held_wdata", "u_regs.u_bridge.held_word", "u_regs.u_bridge.held_write"]
to = ["u_regs.u_file.u_access.q"]
reason = "the fabric holds the transfer until the acknowledge, and the core loads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.read_data"]
to = ["u_regs.u_bridge.hrdata"]
reason = "the core holds the read data while the acknowledge is high, and the fabric loads it only after the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_lane*_rx.g_entry[*].entry_q"]
to = ["u_lane*_rx.overflow_q", "u_lane*_rx.seen_frame_q", "u_lane*_rx.word_data_q", "u_lane*_rx.word_tag_q", "u_lane*_rx.word_valid_q"]
reason = "an elastic buffer word is read two core edges after the synchronized write pointer covers it"
