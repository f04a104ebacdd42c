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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hresp"]
reason = "hresp is always OKAY (Vitebsk-CSM interface specification, Register interface)"

[[allow]]
what = "unread_input"
names = ["hburst", "hprot"]
reason = "hburst and hprot are not used, so a burst is a sequence of single transfers (Vitebsk-CSM interface specification, Register interface)"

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

# POWER SOURCES
# Made by scripts/power_sources.py from build/flow/2_floorplan.def. The chip's grid meets the block
# only at the die edge, so each supply is fed at both ends of every met5 strap.
[power]
sources.VDD = [["met5", 10.120, 27.430], ["met5", 2979.420, 27.430], ["met5", 10.120, 55.030], ["met5", 2979.420, 55.030], ["met5", 10.120, 82.630], ["met5", 2979.420, 82.630], ["met5", 10.120, 110.230], ["met5", 2979.420, 110.230], ["met5", 10.120, 137.830], ["met5", 2979.420, 137.830], ["met5", 10.120, 165.430], ["met5", 2979.420, 165.430], ["met5", 10.120, 193.030], ["met5", 2979.420, 193.030], ["met5", 10.120, 220.630], ["met5", 2979.420, 220.630], ["met5", 10.120, 248.230], ["met5", 2979.420, 248.230], ["met5", 10.120, 275.830], ["met5", 2979.420, 275.830], ["met5", 10.120, 303.430], ["met5", 2979.420, 303.430], ["met5", 10.120, 331.030], ["met5", 2979.420, 331.030], ["met5", 10.120, 358.630], ["met5", 2979.420, 358.630], ["met5", 10.120, 386.230], ["met5", 2979.420, 386.230], ["met5", 10.120, 413.830], ["met5", 2979.420, 413.830], ["met5", 10.120, 441.430], ["met5", 2979.420, 441.430], ["met5", 10.120, 469.030], ["met5", 2979.420, 469.030], ["met5", 10.120, 496.630], ["met5", 2979.420, 496.630], ["met5", 10.120, 524.230], ["met5", 2979.420, 524.230], ["met5", 10.120, 551.830], ["met5", 2979.420, 551.830], ["met5", 10.120, 579.430], ["met5", 2979.420, 579.430], ["met5", 10.120, 607.030], ["met5", 2979.420, 607.030], ["met5", 10.120, 634.630], ["met5", 2979.420, 634.630], ["met5", 10.120, 662.230], ["met5", 2979.420, 662.230], ["met5", 10.120, 689.830], ["met5", 2979.420, 689.830], ["met5", 10.120, 717.430], ["met5", 2979.420, 717.430], ["met5", 10.120, 745.030], ["met5", 2979.420, 745.030], ["met5", 10.120, 772.630], ["met5", 2979.420, 772.630], ["met5", 10.120, 800.230], ["met5", 2979.420, 800.230], ["met5", 10.120, 827.830], ["met5", 2979.420, 827.830], ["met5", 10.120, 855.430], ["met5", 2979.420, 855.430], ["met5", 10.120, 883.030], ["met5", 2979.420, 883.030], ["met5", 10.120, 910.630], ["met5", 2979.420, 910.630], ["met5", 10.120, 938.230], ["met5", 2979.420, 938.230], ["met5", 10.120, 965.830], ["met5", 2979.420, 965.830], ["met5", 10.120, 993.430], ["met5", 2979.420, 993.430], ["met5", 10.120, 1021.030], ["met5", 2979.420, 1021.030], ["met5", 10.120, 1048.630], ["met5", 2979.420, 1048.630], ["met5", 10.120, 1076.230], ["met5", 2979.420, 1076.230], ["met5", 10.120, 1103.830], ["met5", 2979.420, 1103.830], ["met5", 10.120, 1131.430], ["met5", 2979.420, 1131.430], ["met5", 10.120, 1159.030], ["met5", 2979.420, 1159.030], ["met5", 10.120, 1186.630], ["met5", 2979.420, 1186.630], ["met5", 10.120, 1214.230], ["met5", 2979.420, 1214.230], ["met5", 10.120, 1241.830], ["met5", 2979.420, 1241.830], ["met5", 10.120, 1269.430], ["met5", 2979.420, 1269.430], ["met5", 10.120, 1297.030], ["met5", 2979.420, 1297.030], ["met5", 10.120, 1324.630], ["met5", 2979.420, 1324.630], ["met5", 10.120, 1352.230], ["met5", 2979.420, 1352.230], ["met5", 10.120, 1379.830], ["met5", 2979.420, 1379.830], ["met5", 10.120, 1407.430], ["met5", 2979.420, 1407.430], ["met5", 10.120, 1435.030], ["met5", 2979.420, 1435.030], ["met5", 10.120, 1462.630], ["met5", 2979.420, 1462.630], ["met5", 10.120, 1490.230], ["met5", 2979.420, 1490.230], ["met5", 10.120, 1517.830], ["met5", 2979.420, 1517.830], ["met5", 10.120, 1545.430], ["met5", 2979.420, 1545.430], ["met5", 10.120, 1573.030], ["met5", 2979.420, 1573.030], ["met5", 10.120, 1600.630], ["met5", 2979.420, 1600.630], ["met5", 10.120, 1628.230], ["met5", 2979.420, 1628.230], ["met5", 10.120, 1655.830], ["met5", 2979.420, 1655.830], ["met5", 10.120, 1683.430], ["met5", 2979.420, 1683.430], ["met5", 10.120, 1711.030], ["met5", 2979.420, 1711.030], ["met5", 10.120, 1738.630], ["met5", 2979.420, 1738.630], ["met5", 10.120, 1766.230], ["met5", 2979.420, 1766.230], ["met5", 10.120, 1793.830], ["met5", 2979.420, 1793.830], ["met5", 10.120, 1821.430], ["met5", 2979.420, 1821.430], ["met5", 10.120, 1849.030], ["met5", 2979.420, 1849.030]]
sources.VSS = [["met5", 10.120, 24.030], ["met5", 2979.420, 24.030], ["met5", 10.120, 51.630], ["met5", 2979.420, 51.630], ["met5", 10.120, 79.230], ["met5", 2979.420, 79.230], ["met5", 10.120, 106.830], ["met5", 2979.420, 106.830], ["met5", 10.120, 134.430], ["met5", 2979.420, 134.430], ["met5", 10.120, 162.030], ["met5", 2979.420, 162.030], ["met5", 10.120, 189.630], ["met5", 2979.420, 189.630], ["met5", 10.120, 217.230], ["met5", 2979.420, 217.230], ["met5", 10.120, 244.830], ["met5", 2979.420, 244.830], ["met5", 10.120, 272.430], ["met5", 2979.420, 272.430], ["met5", 10.120, 300.030], ["met5", 2979.420, 300.030], ["met5", 10.120, 327.630], ["met5", 2979.420, 327.630], ["met5", 10.120, 355.230], ["met5", 2979.420, 355.230], ["met5", 10.120, 382.830], ["met5", 2979.420, 382.830], ["met5", 10.120, 410.430], ["met5", 2979.420, 410.430], ["met5", 10.120, 438.030], ["met5", 2979.420, 438.030], ["met5", 10.120, 465.630], ["met5", 2979.420, 465.630], ["met5", 10.120, 493.230], ["met5", 2979.420, 493.230], ["met5", 10.120, 520.830], ["met5", 2979.420, 520.830], ["met5", 10.120, 548.430], ["met5", 2979.420, 548.430], ["met5", 10.120, 576.030], ["met5", 2979.420, 576.030], ["met5", 10.120, 603.630], ["met5", 2979.420, 603.630], ["met5", 10.120, 631.230], ["met5", 2979.420, 631.230], ["met5", 10.120, 658.830], ["met5", 2979.420, 658.830], ["met5", 10.120, 686.430], ["met5", 2979.420, 686.430], ["met5", 10.120, 714.030], ["met5", 2979.420, 714.030], ["met5", 10.120, 741.630], ["met5", 2979.420, 741.630], ["met5", 10.120, 769.230], ["met5", 2979.420, 769.230], ["met5", 10.120, 796.830], ["met5", 2979.420, 796.830], ["met5", 10.120, 824.430], ["met5", 2979.420, 824.430], ["met5", 10.120, 852.030], ["met5", 2979.420, 852.030], ["met5", 10.120, 879.630], ["met5", 2979.420, 879.630], ["met5", 10.120, 907.230], ["met5", 2979.420, 907.230], ["met5", 10.120, 934.830], ["met5", 2979.420, 934.830], ["met5", 10.120, 962.430], ["met5", 2979.420, 962.430], ["met5", 10.120, 990.030], ["met5", 2979.420, 990.030], ["met5", 10.120, 1017.630], ["met5", 2979.420, 1017.630], ["met5", 10.120, 1045.230], ["met5", 2979.420, 1045.230], ["met5", 10.120, 1072.830], ["met5", 2979.420, 1072.830], ["met5", 10.120, 1100.430], ["met5", 2979.420, 1100.430], ["met5", 10.120, 1128.030], ["met5", 2979.420, 1128.030], ["met5", 10.120, 1155.630], ["met5", 2979.420, 1155.630], ["met5", 10.120, 1183.230], ["met5", 2979.420, 1183.230], ["met5", 10.120, 1210.830], ["met5", 2979.420, 1210.830], ["met5", 10.120, 1238.430], ["met5", 2979.420, 1238.430], ["met5", 10.120, 1266.030], ["met5", 2979.420, 1266.030], ["met5", 10.120, 1293.630], ["met5", 2979.420, 1293.630], ["met5", 10.120, 1321.230], ["met5", 2979.420, 1321.230], ["met5", 10.120, 1348.830], ["met5", 2979.420, 1348.830], ["met5", 10.120, 1376.430], ["met5", 2979.420, 1376.430], ["met5", 10.120, 1404.030], ["met5", 2979.420, 1404.030], ["met5", 10.120, 1431.630], ["met5", 2979.420, 1431.630], ["met5", 10.120, 1459.230], ["met5", 2979.420, 1459.230], ["met5", 10.120, 1486.830], ["met5", 2979.420, 1486.830], ["met5", 10.120, 1514.430], ["met5", 2979.420, 1514.430], ["met5", 10.120, 1542.030], ["met5", 2979.420, 1542.030], ["met5", 10.120, 1569.630], ["met5", 2979.420, 1569.630], ["met5", 10.120, 1597.230], ["met5", 2979.420, 1597.230], ["met5", 10.120, 1624.830], ["met5", 2979.420, 1624.830], ["met5", 10.120, 1652.430], ["met5", 2979.420, 1652.430], ["met5", 10.120, 1680.030], ["met5", 2979.420, 1680.030], ["met5", 10.120, 1707.630], ["met5", 2979.420, 1707.630], ["met5", 10.120, 1735.230], ["met5", 2979.420, 1735.230], ["met5", 10.120, 1762.830], ["met5", 2979.420, 1762.830], ["met5", 10.120, 1790.430], ["met5", 2979.420, 1790.430], ["met5", 10.120, 1818.030], ["met5", 2979.420, 1818.030], ["met5", 10.120, 1845.630], ["met5", 2979.420, 1845.630]]
