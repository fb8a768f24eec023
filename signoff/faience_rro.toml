include = "signoff/faience_rro.limits.toml"
design = "design.json"

[files]
synth = "build/synth.v"
odb = "build/final.odb"
gds = "build/final.gds"

# Supply feed points at both ends of every met5 strap, on the west and east die edges, where the
# SoC's met5 grid continues them. make check-feed-points holds them to the built grid.
[power]
sources.VDD = [
  ["met5", 0.800, 1479.680], ["met5", 2244.000, 1479.680],
  ["met5", 0.800, 1452.480], ["met5", 2244.000, 1452.480],
  ["met5", 0.800, 1425.280], ["met5", 2244.000, 1425.280],
  ["met5", 0.800, 1398.080], ["met5", 2244.000, 1398.080],
  ["met5", 0.800, 1370.880], ["met5", 2244.000, 1370.880],
  ["met5", 0.800, 1343.680], ["met5", 2244.000, 1343.680],
  ["met5", 0.800, 1316.480], ["met5", 2244.000, 1316.480],
  ["met5", 0.800, 1289.280], ["met5", 2244.000, 1289.280],
  ["met5", 0.800, 1262.080], ["met5", 2244.000, 1262.080],
  ["met5", 0.800, 1234.880], ["met5", 2244.000, 1234.880],
  ["met5", 0.800, 1207.680], ["met5", 2244.000, 1207.680],
  ["met5", 0.800, 1180.480], ["met5", 2244.000, 1180.480],
  ["met5", 0.800, 1153.280], ["met5", 2244.000, 1153.280],
  ["met5", 0.800, 1126.080], ["met5", 2244.000, 1126.080],
  ["met5", 0.800, 1098.880], ["met5", 2244.000, 1098.880],
  ["met5", 0.800, 1071.680], ["met5", 2244.000, 1071.680],
  ["met5", 0.800, 1044.480], ["met5", 2244.000, 1044.480],
  ["met5", 0.800, 1017.280], ["met5", 2244.000, 1017.280],
  ["met5", 0.800, 990.080], ["met5", 2244.000, 990.080],
  ["met5", 0.800, 962.880], ["met5", 2244.000, 962.880],
  ["met5", 0.800, 935.680], ["met5", 2244.000, 935.680],
  ["met5", 0.800, 908.480], ["met5", 2244.000, 908.480],
  ["met5", 0.800, 881.280], ["met5", 2244.000, 881.280],
  ["met5", 0.800, 854.080], ["met5", 2244.000, 854.080],
  ["met5", 0.800, 826.880], ["met5", 2244.000, 826.880],
  ["met5", 0.800, 799.680], ["met5", 2244.000, 799.680],
  ["met5", 0.800, 772.480], ["met5", 2244.000, 772.480],
  ["met5", 0.800, 745.280], ["met5", 2244.000, 745.280],
  ["met5", 0.800, 718.080], ["met5", 2244.000, 718.080],
  ["met5", 0.800, 690.880], ["met5", 2244.000, 690.880],
  ["met5", 0.800, 663.680], ["met5", 2244.000, 663.680],
  ["met5", 0.800, 636.480], ["met5", 2244.000, 636.480],
  ["met5", 0.800, 609.280], ["met5", 2244.000, 609.280],
  ["met5", 0.800, 582.080], ["met5", 2244.000, 582.080],
  ["met5", 0.800, 554.880], ["met5", 2244.000, 554.880],
  ["met5", 0.800, 527.680], ["met5", 2244.000, 527.680],
  ["met5", 0.800, 500.480], ["met5", 2244.000, 500.480],
  ["met5", 0.800, 473.280], ["met5", 2244.000, 473.280],
  ["met5", 0.800, 446.080], ["met5", 2244.000, 446.080],
  ["met5", 0.800, 418.880], ["met5", 2244.000, 418.880],
  ["met5", 0.800, 391.680], ["met5", 2244.000, 391.680],
  ["met5", 0.800, 364.480], ["met5", 2244.000, 364.480],
  ["met5", 0.800, 337.280], ["met5", 2244.000, 337.280],
  ["met5", 0.800, 310.080], ["met5", 2244.000, 310.080],
  ["met5", 0.800, 282.880], ["met5", 2244.000, 282.880],
  ["met5", 0.800, 255.680], ["met5", 2244.000, 255.680],
  ["met5", 0.800, 228.480], ["met5", 2244.000, 228.480],
  ["met5", 0.800, 201.280], ["met5", 2244.000, 201.280],
  ["met5", 0.800, 174.080], ["met5", 2244.000, 174.080],
  ["met5", 0.800, 146.880], ["met5", 2244.000, 146.880],
  ["met5", 0.800, 119.680], ["met5", 2244.000, 119.680],
  ["met5", 0.800, 92.480], ["met5", 2244.000, 92.480],
  ["met5", 0.800, 65.280], ["met5", 2244.000, 65.280],
  ["met5", 0.800, 38.080], ["met5", 2244.000, 38.080],
]
sources.VSS = [
  ["met5", 0.800, 1466.080], ["met5", 2244.000, 1466.080],
  ["met5", 0.800, 1438.880], ["met5", 2244.000, 1438.880],
  ["met5", 0.800, 1411.680], ["met5", 2244.000, 1411.680],
  ["met5", 0.800, 1384.480], ["met5", 2244.000, 1384.480],
  ["met5", 0.800, 1357.280], ["met5", 2244.000, 1357.280],
  ["met5", 0.800, 1330.080], ["met5", 2244.000, 1330.080],
  ["met5", 0.800, 1302.880], ["met5", 2244.000, 1302.880],
  ["met5", 0.800, 1275.680], ["met5", 2244.000, 1275.680],
  ["met5", 0.800, 1248.480], ["met5", 2244.000, 1248.480],
  ["met5", 0.800, 1221.280], ["met5", 2244.000, 1221.280],
  ["met5", 0.800, 1194.080], ["met5", 2244.000, 1194.080],
  ["met5", 0.800, 1166.880], ["met5", 2244.000, 1166.880],
  ["met5", 0.800, 1139.680], ["met5", 2244.000, 1139.680],
  ["met5", 0.800, 1112.480], ["met5", 2244.000, 1112.480],
  ["met5", 0.800, 1085.280], ["met5", 2244.000, 1085.280],
  ["met5", 0.800, 1058.080], ["met5", 2244.000, 1058.080],
  ["met5", 0.800, 1030.880], ["met5", 2244.000, 1030.880],
  ["met5", 0.800, 1003.680], ["met5", 2244.000, 1003.680],
  ["met5", 0.800, 976.480], ["met5", 2244.000, 976.480],
  ["met5", 0.800, 949.280], ["met5", 2244.000, 949.280],
  ["met5", 0.800, 922.080], ["met5", 2244.000, 922.080],
  ["met5", 0.800, 894.880], ["met5", 2244.000, 894.880],
  ["met5", 0.800, 867.680], ["met5", 2244.000, 867.680],
  ["met5", 0.800, 840.480], ["met5", 2244.000, 840.480],
  ["met5", 0.800, 813.280], ["met5", 2244.000, 813.280],
  ["met5", 0.800, 786.080], ["met5", 2244.000, 786.080],
  ["met5", 0.800, 758.880], ["met5", 2244.000, 758.880],
  ["met5", 0.800, 731.680], ["met5", 2244.000, 731.680],
  ["met5", 0.800, 704.480], ["met5", 2244.000, 704.480],
  ["met5", 0.800, 677.280], ["met5", 2244.000, 677.280],
  ["met5", 0.800, 650.080], ["met5", 2244.000, 650.080],
  ["met5", 0.800, 622.880], ["met5", 2244.000, 622.880],
  ["met5", 0.800, 595.680], ["met5", 2244.000, 595.680],
  ["met5", 0.800, 568.480], ["met5", 2244.000, 568.480],
  ["met5", 0.800, 541.280], ["met5", 2244.000, 541.280],
  ["met5", 0.800, 514.080], ["met5", 2244.000, 514.080],
  ["met5", 0.800, 486.880], ["met5", 2244.000, 486.880],
  ["met5", 0.800, 459.680], ["met5", 2244.000, 459.680],
  ["met5", 0.800, 432.480], ["met5", 2244.000, 432.480],
  ["met5", 0.800, 405.280], ["met5", 2244.000, 405.280],
  ["met5", 0.800, 378.080], ["met5", 2244.000, 378.080],
  ["met5", 0.800, 350.880], ["met5", 2244.000, 350.880],
  ["met5", 0.800, 323.680], ["met5", 2244.000, 323.680],
  ["met5", 0.800, 296.480], ["met5", 2244.000, 296.480],
  ["met5", 0.800, 269.280], ["met5", 2244.000, 269.280],
  ["met5", 0.800, 242.080], ["met5", 2244.000, 242.080],
  ["met5", 0.800, 214.880], ["met5", 2244.000, 214.880],
  ["met5", 0.800, 187.680], ["met5", 2244.000, 187.680],
  ["met5", 0.800, 160.480], ["met5", 2244.000, 160.480],
  ["met5", 0.800, 133.280], ["met5", 2244.000, 133.280],
  ["met5", 0.800, 106.080], ["met5", 2244.000, 106.080],
  ["met5", 0.800, 78.880], ["met5", 2244.000, 78.880],
  ["met5", 0.800, 51.680], ["met5", 2244.000, 51.680],
  ["met5", 0.800, 24.480], ["met5", 2244.000, 24.480],
]

# SRAMs: the layout is made with run-time LEFs that give every input pin an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the kit's 0.04 ns slew limit on these SRAM inputs lies below any cell's output slew at the slow corner, so they are held to the SDC's max transition"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The tester's budget in shift mode, where the specification gives none: half the shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# Scan data in functional mode, where scan_en holds every chain still: half the core period, as
# the SDC gives it, since the specification names no budget for these ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lite_rst_n", "rx_rst_n"]
modes = ["func"]
reason = "raw resets, asserted asynchronously and released through each domain's own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.write_binary[4]", "u_rx_fifo.read_gray", "u_rx_fifo.read_binary[4]", "u_rx_fifo.rx_core_down_ack", "u_reset_ctrl.rx_grant", "u_reset_ctrl.core_notify", "u_reset_ctrl.u_rx_release.sync_out"]
reason = "receive FIFO Gray pointers (synthesis shares each top bit with the binary count) and the reset bridge's handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entries"]
reason = "receive FIFO words, read in core_clk only once the synchronized write pointer has passed them"

# coverage
[[coverage.exclude]]
module = "amsdu_splitter"
text = ["default: begin"]
reason = "the subframe length field sits in the lane where the body starts, and every MAC header the parser accepts is 24, 26, 30 or 32 bytes long, plus 4 with HT Control, so the body never starts in lane 3"

[[coverage.exclude]]
module = "regs_core"
text = ["default: begin"]
reason = "the access sequencer has six states in a three-bit register that resets to idle, so no input leads to the two unused codes"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so the RTL only declares the scan ports and ties scan_out low; shift mode is checked by the project's scan shift simulation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sky130_fd_sc_hd__dlxtn_1) where a scan chain changes clock domain, open while the launching clock is low"

# descriptor stream
[[allow]]
what = "constant_output"
names = ["desc_tdata[49]", "desc_tdata[50]", "desc_tdata[51]", "desc_tdata[52]", "desc_tdata[53]", "desc_tdata[54]", "desc_tdata[55]", "desc_tdata[56]", "desc_tdata[57]", "desc_tdata[58]", "desc_tdata[59]", "desc_tdata[60]", "desc_tdata[61]", "desc_tdata[62]", "desc_tdata[63]"]
reason = "descriptor bits 63 to 49 are reserved and zero by the interface specification (Host descriptors)"

# AXI4-Lite boundary
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"
