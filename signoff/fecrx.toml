include = "signoff/fecrx.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# functional modes: the frame mode is dynamic, so both time every path
[[mode]]
name = "gfec"
sdc = ["constraints/fecrx.sdc"]

[[mode]]
name = "efec"
sdc = ["constraints/fecrx.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fecrx_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
