include = ["signoff/mtd.limits.toml", "signoff/mtd.sources.toml"]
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

# The address and mask pins carry a 0.04 ns limit that no sky130hd cell meets at ss. The macro's
# setup and hold tables do not vary with slew, so they are held to the SDC's 1.2 ns.
[[timing.macro_pin]]
name = ["u_sram_s*_b*/u_macro/addr0*", "u_sram_s*_b*/u_macro/wmask0*", "u_sram_s*_b*/u_macro/addr1*"]
reason = "the Liberty limit of 0.04 ns on addr0, wmask0 and addr1 is below any cell's output slew at ss, and the macro's timing tables do not depend on input slew"
