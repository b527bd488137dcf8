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

# The layout is made with the flow's run-time copy of the kit's LEF (flow/tech/make_setup.py):
# input pins carry a gate area for the antenna repair, and the met3 and met4 obstructions along
# the two pin edges are cut back to the 1.36 um band in which the kit's GDS holds nothing but the
# pins, with met3 obstructed over the rest of the macro. The GDS, Liberty and model are the kit's.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "a transfer is taken on htrans[1] alone, since IDLE and BUSY both carry none, and every register is at most 16 bits wide, so write data bits 31:16 are never stored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.word_req_q", "u_cfg_cdc.snap_req_q", "u_cfg_cdc.word_ack_q", "u_cfg_cdc.snap_ack_q", "u_cfg_cdc.core_active_q", "u_cfg_cdc.cfg_valid"]
reason = "four-phase request and acknowledge of the configuration stream and the counter snapshot, and the core's status bits, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.stage1_q", "u_core_reset_sync.stage2_q"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_held_index_q", "u_cfg_cdc.cfg_held_data_q"]
reason = "a configuration word is held on the hclk side from request to acknowledge, and the core takes it only once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.snapshot_count"]
reason = "the counter snapshot is held on the core side from acknowledge to the next request, and the AHB side loads it only once it sees the synchronized acknowledge"
