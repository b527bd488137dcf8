include = "signoff/mtd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/mtd.v"
odb = "build/pnr/final.odb"
gds = "build/pnr/mtd.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/mtd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mtd_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the chains are stitched by location after placement"

# The fabric releases hresetn on an hclk edge, and the AHB address-phase register takes it
# directly, so it is held to the AHB budget like the bus signals from the same fabric.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 10.0]
