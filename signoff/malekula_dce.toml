include = "signoff/malekula_dce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/malekula_dce.v"
odb = "build/flow/final/malekula_dce.odb"
gds = "build/flow/final/malekula_dce.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; in functional mode scan_en and test_mode are low"
