include = "signoff/lcp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/lcp.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# modes, the main one first
[[mode]]
name = "ddr8000"
sdc = ["constraints/ddr8000.sdc"]

[[mode]]
name = "ddr6400"
sdc = ["constraints/ddr6400.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# kit macros with the project's own behavioural models
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_256x32.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"
model = ["rtl/macros/fakeram7_256x32.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["clk_rst_n", "core_rst_n", "cfg_rst_n"]
reason = "the reset pins are asynchronous; each passes a two-flop synchronizer on its own clock, and the clock mux flops take clk_rst_n at their asynchronous resets"

# clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_sync_a.second_stage", "u_clocks.u_sync_b.second_stage"]
to = ["u_clocks.u_sync_a.first_stage", "u_clocks.u_sync_b.first_stage"]
gated_by = ["u_clocks.rate_select"]
reason = "each side of the glitch-free mux samples the other side's enable on the falling edge of its own clock, gated by the registered rate select"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.rate_select"]
to = ["u_clocks.u_sync_a.first_stage", "u_clocks.u_sync_b.first_stage"]
gated_by = ["u_clocks.u_sync_a.second_stage", "u_clocks.u_sync_b.second_stage"]
reason = "the registered rate select enters each side of the mux through that side's synchronizer, where it meets the other side's enable"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_sync_b.second_stage"]
to = ["u_clocks.u_sync_ack.first_stage"]
reason = "sch_rate_ack follows clk_b's enable through a core_clk synchronizer"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and the chains are stitched after global placement"

# constant outputs
[[allow]]
what = "constant_output"
names = ["axi_rresp"]
reason = "every read is answered OKAY, so the read response is tied to 0"

[routing]
top_supply_layer = "M7"
