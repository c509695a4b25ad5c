include = "signoff/pdu_top.limits.toml"
design = "designs/pdu_top.json"
patience = 3

# the build folder, as make's BUILD (signoff run ... -D build=FOLDER)
[vars]
build = "build"

[files]
synth = "$build/pdu_top/1_synth.v"
def = "$build/pdu_top/6_final.def"
gds = "$build/pdu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdu_top_shift.sdc"]

[[macro]]
name = "pdu_quad"
lef = "$build/pdu_quad/pdu_quad.lef"
gds = "$build/pdu_quad/6_final.gds"
lib = { slow = "$build/pdu_quad/pdu_quad_slow.lib", typical = "$build/pdu_quad/pdu_quad_typical.lib", fast = "$build/pdu_quad/pdu_quad_fast.lib" }
# the partition's own whole run, which make signoff makes first
report = "$build/signoff/pdu_quad/report.json"

# the run-time copy of the SRAM's LEF gives each input pin an antenna gate area, which the kit's lacks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["u_bin*.u_macro/addr0*", "u_bin*.u_macro/addr1*", "u_bin*.u_macro/wmask0*",
        "u_queue.u_macro/addr0*", "u_queue.u_macro/addr1*", "u_queue.u_macro/wmask0*",
        "u_reorder.u_macro/addr0*", "u_reorder.u_macro/addr1*", "u_reorder.u_macro/wmask0*"]
reason = "the SRAM's Liberty limits its address and mask pins to 0.04 ns of slew, which no cell of the kit meets; the constraints hold them to 0.5 ns"

# reset and test-mode behaviour at the ports
[[extra_bench]]
top = "pdu_reset_tb"
files = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/pdu_tb_pkg.sv", "tb/pdu_reset_tb.sv"]
plusargs = ["+test=core_fall", "+test=ring_fall", "+test=scan_hold"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in muxed scan flops after the floorplan and stitches the chains after the first global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous pins, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_core.core_up", "u_control_core.control_idle", "u_control_core.status_idle"]
reason = "the core side's presence and acknowledge levels of the two four-phase handshakes, into the ring domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_core_down", "u_ring_node.control_request", "u_ring_node.status_request"]
reason = "the ring side's presence and request levels of the two four-phase handshakes, into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.control_value", "u_ring_node.status_address", "u_control_core.status_data"]
reason = "held stable while the handshake request is open, with no reset, so a reset of their own domain never moves them; taken only once the synchronized request or acknowledge says so"

# clocks and resets: a board driver, no budget of their own (the resets are bounded as crossings)
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_clk"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The interface gives these return bits no meaning the design may use: the record's zero field [18:12],
# its own tag and kind [31:26] (the beat's outer tag selects the round) and the beat's spare bits [33:32].
[[allow]]
what = "unread_input"
names = ["e_cor_data[12]", "e_cor_data[13]", "e_cor_data[14]", "e_cor_data[15]", "e_cor_data[16]",
         "e_cor_data[17]", "e_cor_data[18]", "e_cor_data[26]", "e_cor_data[27]", "e_cor_data[28]",
         "e_cor_data[29]", "e_cor_data[30]", "e_cor_data[31]", "e_cor_data[32]", "e_cor_data[33]"]
reason = "bits of a return beat that the interface defines as ignored"
