# Toadflax-DEMOD sign-off configuration
include = "signoff/toadflax_demod.limits.toml"
design = "design.json"
patience = 3

# Build folder, which a trial run may move with -D build=...
[vars]
build = "build"

[files]
synth = "$build/synth/toadflax_demod.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

# Memories, as the layout reads them: run-time copies of the kit's views made by
# scripts/sram_views.py, with a 0.2 ns transition limit on the address and mask pins in
# place of the 0.04 ns that no approved driver meets
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/cells/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "$build/cells/sram/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$build/cells/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "$build/cells/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "$build/cells/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
lib = { typical = "$build/cells/sram/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib" }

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

# Port bits that no register takes
[[allow]]
what = "unread_input"
names = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register is wider than 24 bits, so the top byte of the APB write data is not stored"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the sample word carries 12-bit I and Q in bits 11:0 and 27:16; the bits above each are unused"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_control_crossing.source_toggle", "u_regs.u_index_event_crossing.source_toggle", "u_regs.u_stall_event_crossing.source_toggle", "u_regs.u_status_crossing.request", "u_regs.u_status_crossing.acknowledge"]
gated_by = ["u_regs.u_control_clear.clear", "u_regs.u_core_clear.clear"]
reason = "toggles and handshake lines, each through a two-flop synchronizer into the other clock (three stages for the interrupt events); the receiving side is cleared synchronously by the other domain's reset, brought over by reset_clear"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ctrl", "u_regs.carrier_kp_reg", "u_regs.carrier_ki_reg", "u_regs.timing_kp_reg", "u_regs.timing_ki_reg", "u_regs.threshold_reg"]
to = ["u_regs.u_control_crossing.target_data"]
reason = "control registers held in the APB domain, loaded into the core only after the synchronized toggle of their write"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_status_crossing.snapshot"]
to = ["u_regs.u_status_crossing.target_data"]
reason = "status snapshot held in the core domain, copied into the APB domain only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "asynchronous resets, asserted at once and released through two-flop reset synchronizers in each clock; in the other clock each is caught by such a synchronizer and resampled by two more flops into a synchronous clear"

# Steady window of the workload, from the first word of output block 2 to that of block 183,
# the last block but one, as release 1.3's workload run gives them (scripts/steady_window.py,
# run r24). Power is judged over these 46,336 cycles of running slots.
[power]
from_ns = 18762.070
to_ns = 612789.590

# Release 1.4's power target: at most 93% of release 1.3's 132.856 mW in the steady window
# (run r24)
[[goal]]
figure = "power_mw"
max = 123.556
