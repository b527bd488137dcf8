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
