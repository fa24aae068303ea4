# Release 1.1: the top after the functional ECO that gives the register
# file its error responses. The ECO starts from release 1.0's final top and
# keeps release 1.0's partition views; the partition's own whole run stands
# for it under levels.
include = "signoff/mda_top.limits.toml"
design = "designs/mda_top_eco.json"

[files]
synth = "build/mda_top_eco/synth/mda_top.v"
def = "build/mda_top_eco/final/mda_top.def"
gds = "build/mda_top_eco/final/mda_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mda_channel"
lef = "build/mda_channel/views/mda_channel.lef"
gds = "build/mda_channel/final/mda_channel.gds"
lib = { slow = "build/mda_channel/views/mda_channel_slow.lib", typical = "build/mda_channel/views/mda_channel_typical.lib", fast = "build/mda_channel/views/mda_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mda_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mda_top/shift.sdc"]

# Ports that the locked limits leave open. The budgets are the plan's where it
# gives one (res_ready 3.3 ns in), else those of the port's interface.

# Host ready of the result stream, as the results
[[timing.port]]
name = ["res_ready"]
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"

# Resets from the chip's reset unit, as the data of their clocks
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["aresetn"]
modes = ["func"]
input_ns = [0.0, 5.3]
driver = "sg13g2_buf_4"

# Scan data in the function mode: timed, unused
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.333]
output_ns = [0.0, 1.333]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Clocks and test controls
[[timing.port]]
name = ["clk", "aclk", "scan_en", "scan_mode"]
modes = ["func"]
driver = "sg13g2_buf_4"

# Scan shift at 25 MHz: the tester drives inputs 8 ns after the clock edge at
# the pin and strobes outputs 8 ns before the next one, each within 2 ns;
# counted from the registers' mean clock arrival (up to 5.1 ns after the pin)
# an input changes 10 ns after the edge at the latest and an output must be
# valid 24.9 ns after it
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 15.1]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Readout SRAM read data
[[timing.macro_pin]]
name = ["u_readout.g_bank*.u_sram.u_macro/A_DOUT*"]
reason = "the flow platform's Liberty gives these outputs a capacitance limit of 6.4e-14 pF, which is 64 fF written in farads; the constraints hold the pins to 64 fF"

# Scan, added in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and the chains are stitched by location after global placement; the RTL ties scan_out low"

# AXI4-Lite fields that the specification leaves unused
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the responses are OKAY (00) or SLVERR (10), as the interface specification states, so bit 0 is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_arprot", "s_axi_awprot"]
reason = "registers are decoded on address bits [11:2] and every access is a word; the protection bits select nothing"

# What the ECO keeps of release 1.0's final top
# Kept: ports, pin shapes, pin order, outline, every 1.0 cell in its place
# and the clock tree, with TopMetal1, TopMetal2 and their vias, which carry
# the H-tree and the top's grid straps. Metal1 and Metal5 also carry the
# grid's rails and the SRAM straps, but signal wires share them, so they
# are not kept as layers; the grid check judges the supply there.
[frozen]
start = "build/mda_top/final/mda_top.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["u_registers.write_error_q*", "u_registers.read_error_q*", "_37179_", "_37181_"]
reason = "u_registers.write_error_q and u_registers.read_error_q are the two flops that the change adds: they hold each response's kind, so they are new sinks of the aclk tree, on the leaf nets of the register file's other flops. _37179_ and _37181_ are the tie cells that held s_axi_bresp[1] and s_axi_rresp[1] at 0 in release 1.0; those outputs now come from the new flops, so the ties are removed as dead."

# Targets of the change, from its own estimate before layout: 52 cells in
# the cones of the two new flops, two port buffers, and up to half as many
# again for repair; no 1.0 cell resized or moved, and only the two dead tie
# cells removed; about 55 new nets, 45 nets that gain loads, and as many
# neighbours again that the router may move aside.
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
