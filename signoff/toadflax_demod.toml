# Toadflax-DEMOD sign-off configuration
include = "signoff/toadflax_demod.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/toadflax_demod.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Memories, as the layout reads them: run-time copies of the kit's views made by
# scripts/sram_views.py, without the 0.04 ns pin transition limit
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/cells/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/cells/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/cells/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/cells/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/cells/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "build/cells/sram/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name = ["u_*_mem_*.u_macro/addr0*", "u_*_mem_*.u_macro/wmask0*", "u_*_mem_*.u_macro/addr1*"]
reason = "the SRAM views ask for a 0.04 ns transition, which no approved driver meets"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/toadflax_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toadflax_shift.sdc"]

# Scan is inserted in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
