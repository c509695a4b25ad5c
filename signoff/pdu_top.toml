include = "signoff/pdu_top.limits.toml"
design = "designs/pdu_top.json"
patience = 3

[files]
synth = "build/pdu_top/1_synth.v"
def = "build/pdu_top/5_2_route.def"
gds = "build/pdu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pdu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdu_top_shift.sdc"]

[[macro]]
name = "pdu_quad"
lef = "build/pdu_quad/pdu_quad.lef"
gds = "build/pdu_quad/6_final.gds"
lib = { slow = "build/pdu_quad/pdu_quad_slow.lib", typical = "build/pdu_quad/pdu_quad_typical.lib", fast = "build/pdu_quad/pdu_quad_fast.lib" }

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in muxed scan flops after the floorplan and stitches the chains after the first global placement"
