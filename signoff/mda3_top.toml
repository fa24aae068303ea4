# MDA3, the three-lane derivative: the top. Its RTL is release 1.1's with
# LANES = 3 under the derivative's level names, and its constraints are the
# derived copies that make writes under build/mda3/src; the partition's own
# whole run stands for it under levels.
include = "signoff/mda3_top.limits.toml"
design = "designs/mda3_top.json"

# Power runs at slow and fast select their corner with -D power_corner=NAME,
# and name the partition's run at that corner with -D channel_run=REPORT,
# since each partition counts with the power of the run that channel_run
# names, whatever its corner.
[vars]
power_corner = "typ_1p20V_25C"
channel_run = "build/signoff/mda3_channel/report.json"

[power]
corner = "$power_corner"

[files]
synth = "build/mda3_top/synth/mda3_top.v"
def = "build/mda3_top/final/mda3_top.def"
gds = "build/mda3_top/final/mda3_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mda3_channel"
lef = "build/mda3_channel/views/mda3_channel.lef"
gds = "build/mda3_channel/final/mda3_channel.gds"
lib = { slow = "build/mda3_channel/views/mda3_channel_slow.lib", typical = "build/mda3_channel/views/mda3_channel_typical.lib", fast = "build/mda3_channel/views/mda3_channel_fast.lib" }
report = "$channel_run"

[[mode]]
name = "func"
sdc = ["build/mda3/src/constraints/mda3_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/mda3/src/constraints/mda3_top/shift.sdc"]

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

# Release 2.1's power target, on the workload at typical (the partitions at
# their own runs' figures)
[[goal]]
figure = "power_mw"
max = 290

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
