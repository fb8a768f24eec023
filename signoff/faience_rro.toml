include = "signoff/faience_rro.limits.toml"
design = "design.json"

[files]
synth = "build/synth.v"
odb = "build/final.odb"
gds = "build/final.gds"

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

# AXI4-Lite boundary
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the block answers only OKAY (00) and SLVERR (10), so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within the word is not decoded"
