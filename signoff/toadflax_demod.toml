# Toadflax-DEMOD sign-off configuration
include = "signoff/toadflax_demod.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/toadflax_demod.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/toadflax_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toadflax_shift.sdc"]

# Scan is inserted in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
