# Toadflax-DEMOD release 1.3 sign-off configuration
include = "signoff/toadflax_demod.limits.toml"
name = "toadflax_demod-eco"
design = "$build/eco/src/design.json"
patience = 3

# Build folder, and the spare flops that the metal-only change uses (flow/eco_metal.tcl)
[vars]
build = "build"
input_wait_spare = "spare_c1_r1_sdfrtp_2_0"
snapshot_spare = "spare_c1_r1_sdfrtp_2_1"
copy_spare = "spare_c1_r0_sdfrtp_2_0"

[files]
synth = "$build/eco/synth/toadflax_demod.v"
def = "$build/eco/layout/final.def"
gds = "$build/eco/layout/final.gds"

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

# The spares stand in for snapshot bit 166 and its copy, which synthesis of the patched RTL names
# u_regs.u_status_crossing.snapshot[166] and target_data[166]
[[crossing]]
scheme = "qualified"
from = ["$snapshot_spare"]
to = ["$copy_spare"]
reason = "STATUS[1] snapshot bit, a spare flop on the capture clock gate, copied into the APB domain by a spare flop on the copy clock gate, which opens only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "asynchronous resets, asserted at once and released through two-flop reset synchronizers in each clock; in the other clock each is caught by such a synchronizer and resampled by two more flops into a synchronous clear"

# Release 1.2's routed layout, which the change alters only in its signal wiring
# The layers listed are held. The router reaches a cell's li1 pin through an mcon via from
# met1, so the change alters li1 and mcon too, and only the grid's via4 and met5 can be held.
[frozen]
start = "$build/layout/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
except = ["$input_wait_spare", "$snapshot_spare", "$copy_spare"]
reason = "the three spare flops that the change uses leave their cluster's tie net for a clock, so the clock tree changes at those sinks alone"

# Figures of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The stage touches 33 nets (eco_nets.rpt): 11 new ones, 2 tie-high nets, the 2 tie nets that
# the spares leave, and 18 nets of release 1.2 that the spares now read or whose chain link
# moved, three clocks, the core reset and three scan enables among them. The router also moves
# aside the wires of neighbours where its first pass leaves violations, 152 nets in run r22,
# about 4.6 for each touched net. The ceiling allows 6 for each.
[[goal]]
figure = "nets_rerouted"
max = 200
