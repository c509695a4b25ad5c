include = "signoff/pdu_quad_eco.limits.toml"
design = "designs/pdu_quad_eco.json"

# the ECO's build folder and the frozen one (signoff run ... -D build=ECO_FOLDER -D frozen=FOLDER)
[vars]
build = "build/eco"
frozen = "build"

[files]
synth = "$build/pdu_quad/1_synth.v"
def = "$build/pdu_quad/6_final.def"
gds = "$build/pdu_quad/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdu_quad_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdu_quad_shift.sdc"]

# partition port budgets, from the mean clock arrival; they hold in all four placements
# (first match binds; the figures behind them are in the floorplan document, Port budgets)
[[timing.port]]
name = "syn_ready"
modes = ["func"]
output_ns = [0.0, 4.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "syn_valid"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "syn_last"
modes = ["func"]
input_ns = [0.0, 3.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "syn_*"
modes = ["func"]
input_ns = [0.0, 5.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "evt_ready"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "evt_*"
modes = ["func"]
output_ns = [0.0, 6.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "cor_ready"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "cor_*"
modes = ["func"]
output_ns = [0.0, 6.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "quadrant*"
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The ECO keeps the partition's outline, pins and placement. Cells that it removed are
# listed by the ECO stage's record of changes.
[frozen]
start = "$frozen/pdu_quad/6_final.def"
keep = ["pins", "pin_order", "outline", "placement"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in muxed scan flops after the floorplan and stitches the chains after the first global placement"

# the partition driven at its own ports, once for each quadrant value
[[extra_bench]]
top = "pdu_quad_tb"
files = ["$build/source/tb/pdu_tb_pkg.sv", "$build/source/tb/pdu_quad_tb.sv"]
plusargs = ["+quadrant=0 +seed=1", "+quadrant=1 +seed=2", "+quadrant=2 +seed=3", "+quadrant=3 +seed=4"]
