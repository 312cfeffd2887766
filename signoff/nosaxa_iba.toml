include = "signoff/nosaxa_iba.limits.toml"
design = "design.json"

# the bench's model comes to a C++ file of 17.6 MB, whose build took over the command's 60 minutes on the
# machine of run 040 while the three sign-off runs of make ci built it side by side; every time-out is doubled
patience = 2

# axi_clk is clk divided by two in the chip's clock controller, with aligned rising edges, and the SDC
# times the two together; every signal between them is a held level of a four-phase handshake
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/synth/nosaxa_iba.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the kit's register files ship a model with other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# bumps of the package on M9: each rail's on a 50 um grid, VSS 25 um east of VDD, each 16 um pad
# feeding the straps of its net beneath it
[power]
# written by scripts/power_sources.py from the routed DEF; do not edit by hand
sources.VDD = [["M9", 19.160, 20.520], ["M9", 19.160, 26.520], ["M9", 19.160, 32.520], ["M9", 13.160, 20.520], ["M9", 13.160, 26.520], ["M9", 13.160, 32.520], ["M9", 7.160, 20.520], ["M9", 7.160, 26.520], ["M9", 7.160, 32.520], ["M9", 67.160, 20.520], ["M9", 67.160, 26.520], ["M9", 67.160, 32.520], ["M9", 61.160, 20.520], ["M9", 61.160, 26.520], ["M9", 61.160, 32.520], ["M9", 121.160, 20.520], ["M9", 121.160, 26.520], ["M9", 121.160, 32.520], ["M9", 115.160, 20.520], ["M9", 115.160, 26.520], ["M9", 115.160, 32.520], ["M9", 109.160, 20.520], ["M9", 109.160, 26.520], ["M9", 109.160, 32.520], ["M9", 169.160, 20.520], ["M9", 169.160, 26.520], ["M9", 169.160, 32.520], ["M9", 163.160, 20.520], ["M9", 163.160, 26.520], ["M9", 163.160, 32.520], ["M9", 157.160, 20.520], ["M9", 157.160, 26.520], ["M9", 157.160, 32.520], ["M9", 217.160, 20.520], ["M9", 217.160, 26.520], ["M9", 217.160, 32.520], ["M9", 211.160, 20.520], ["M9", 211.160, 26.520], ["M9", 211.160, 32.520], ["M9", 271.160, 20.520], ["M9", 271.160, 26.520], ["M9", 271.160, 32.520], ["M9", 265.160, 20.520], ["M9", 265.160, 26.520], ["M9", 265.160, 32.520], ["M9", 259.160, 20.520], ["M9", 259.160, 26.520], ["M9", 259.160, 32.520], ["M9", 19.160, 70.520], ["M9", 19.160, 76.520], ["M9", 19.160, 82.520], ["M9", 13.160, 70.520], ["M9", 13.160, 76.520], ["M9", 13.160, 82.520], ["M9", 7.160, 70.520], ["M9", 7.160, 76.520], ["M9", 7.160, 82.520], ["M9", 67.160, 70.520], ["M9", 67.160, 76.520], ["M9", 67.160, 82.520], ["M9", 61.160, 70.520], ["M9", 61.160, 76.520], ["M9", 61.160, 82.520], ["M9", 121.160, 70.520], ["M9", 121.160, 76.520], ["M9", 121.160, 82.520], ["M9", 115.160, 70.520], ["M9", 115.160, 76.520], ["M9", 115.160, 82.520], ["M9", 109.160, 70.520], ["M9", 109.160, 76.520], ["M9", 109.160, 82.520], ["M9", 169.160, 70.520], ["M9", 169.160, 76.520], ["M9", 169.160, 82.520], ["M9", 163.160, 70.520], ["M9", 163.160, 76.520], ["M9", 163.160, 82.520], ["M9", 157.160, 70.520], ["M9", 157.160, 76.520], ["M9", 157.160, 82.520], ["M9", 217.160, 70.520], ["M9", 217.160, 76.520], ["M9", 217.160, 82.520], ["M9", 211.160, 70.520], ["M9", 211.160, 76.520], ["M9", 211.160, 82.520], ["M9", 271.160, 70.520], ["M9", 271.160, 76.520], ["M9", 271.160, 82.520], ["M9", 265.160, 70.520], ["M9", 265.160, 76.520], ["M9", 265.160, 82.520], ["M9", 259.160, 70.520], ["M9", 259.160, 76.520], ["M9", 259.160, 82.520], ["M9", 19.160, 120.520], ["M9", 19.160, 126.520], ["M9", 19.160, 132.520], ["M9", 13.160, 120.520], ["M9", 13.160, 126.520], ["M9", 13.160, 132.520], ["M9", 7.160, 120.520], ["M9", 7.160, 126.520], ["M9", 7.160, 132.520], ["M9", 67.160, 120.520], ["M9", 67.160, 126.520], ["M9", 67.160, 132.520], ["M9", 61.160, 120.520], ["M9", 61.160, 126.520], ["M9", 61.160, 132.520], ["M9", 121.160, 120.520], ["M9", 121.160, 126.520], ["M9", 121.160, 132.520], ["M9", 115.160, 120.520], ["M9", 115.160, 126.520], ["M9", 115.160, 132.520], ["M9", 109.160, 120.520], ["M9", 109.160, 126.520], ["M9", 109.160, 132.520], ["M9", 19.160, 170.520], ["M9", 19.160, 176.520], ["M9", 19.160, 182.520], ["M9", 13.160, 170.520], ["M9", 13.160, 176.520], ["M9", 13.160, 182.520], ["M9", 7.160, 170.520], ["M9", 7.160, 176.520], ["M9", 7.160, 182.520], ["M9", 67.160, 170.520], ["M9", 67.160, 176.520], ["M9", 67.160, 182.520], ["M9", 61.160, 170.520], ["M9", 61.160, 176.520], ["M9", 61.160, 182.520], ["M9", 121.160, 170.520], ["M9", 121.160, 176.520], ["M9", 121.160, 182.520], ["M9", 115.160, 170.520], ["M9", 115.160, 176.520], ["M9", 115.160, 182.520], ["M9", 109.160, 170.520], ["M9", 109.160, 176.520], ["M9", 109.160, 182.520]]
sources.VSS = [["M9", 46.160, 20.520], ["M9", 46.160, 26.520], ["M9", 46.160, 32.520], ["M9", 40.160, 20.520], ["M9", 40.160, 26.520], ["M9", 40.160, 32.520], ["M9", 34.160, 20.520], ["M9", 34.160, 26.520], ["M9", 34.160, 32.520], ["M9", 94.160, 20.520], ["M9", 94.160, 26.520], ["M9", 94.160, 32.520], ["M9", 88.160, 20.520], ["M9", 88.160, 26.520], ["M9", 88.160, 32.520], ["M9", 82.160, 20.520], ["M9", 82.160, 26.520], ["M9", 82.160, 32.520], ["M9", 142.160, 20.520], ["M9", 142.160, 26.520], ["M9", 142.160, 32.520], ["M9", 136.160, 20.520], ["M9", 136.160, 26.520], ["M9", 136.160, 32.520], ["M9", 196.160, 20.520], ["M9", 196.160, 26.520], ["M9", 196.160, 32.520], ["M9", 190.160, 20.520], ["M9", 190.160, 26.520], ["M9", 190.160, 32.520], ["M9", 184.160, 20.520], ["M9", 184.160, 26.520], ["M9", 184.160, 32.520], ["M9", 244.160, 20.520], ["M9", 244.160, 26.520], ["M9", 244.160, 32.520], ["M9", 238.160, 20.520], ["M9", 238.160, 26.520], ["M9", 238.160, 32.520], ["M9", 232.160, 20.520], ["M9", 232.160, 26.520], ["M9", 232.160, 32.520], ["M9", 292.160, 20.520], ["M9", 292.160, 26.520], ["M9", 292.160, 32.520], ["M9", 286.160, 20.520], ["M9", 286.160, 26.520], ["M9", 286.160, 32.520], ["M9", 46.160, 70.520], ["M9", 46.160, 76.520], ["M9", 46.160, 82.520], ["M9", 40.160, 70.520], ["M9", 40.160, 76.520], ["M9", 40.160, 82.520], ["M9", 34.160, 70.520], ["M9", 34.160, 76.520], ["M9", 34.160, 82.520], ["M9", 94.160, 70.520], ["M9", 94.160, 76.520], ["M9", 94.160, 82.520], ["M9", 88.160, 70.520], ["M9", 88.160, 76.520], ["M9", 88.160, 82.520], ["M9", 82.160, 70.520], ["M9", 82.160, 76.520], ["M9", 82.160, 82.520], ["M9", 142.160, 70.520], ["M9", 142.160, 76.520], ["M9", 142.160, 82.520], ["M9", 136.160, 70.520], ["M9", 136.160, 76.520], ["M9", 136.160, 82.520], ["M9", 196.160, 70.520], ["M9", 196.160, 76.520], ["M9", 196.160, 82.520], ["M9", 190.160, 70.520], ["M9", 190.160, 76.520], ["M9", 190.160, 82.520], ["M9", 184.160, 70.520], ["M9", 184.160, 76.520], ["M9", 184.160, 82.520], ["M9", 244.160, 70.520], ["M9", 244.160, 76.520], ["M9", 244.160, 82.520], ["M9", 238.160, 70.520], ["M9", 238.160, 76.520], ["M9", 238.160, 82.520], ["M9", 232.160, 70.520], ["M9", 232.160, 76.520], ["M9", 232.160, 82.520], ["M9", 292.160, 70.520], ["M9", 292.160, 76.520], ["M9", 292.160, 82.520], ["M9", 286.160, 70.520], ["M9", 286.160, 76.520], ["M9", 286.160, 82.520], ["M9", 46.160, 120.520], ["M9", 46.160, 126.520], ["M9", 46.160, 132.520], ["M9", 40.160, 120.520], ["M9", 40.160, 126.520], ["M9", 40.160, 132.520], ["M9", 34.160, 120.520], ["M9", 34.160, 126.520], ["M9", 34.160, 132.520], ["M9", 94.160, 120.520], ["M9", 94.160, 126.520], ["M9", 94.160, 132.520], ["M9", 88.160, 120.520], ["M9", 88.160, 126.520], ["M9", 88.160, 132.520], ["M9", 82.160, 120.520], ["M9", 82.160, 126.520], ["M9", 82.160, 132.520], ["M9", 142.160, 120.520], ["M9", 142.160, 126.520], ["M9", 142.160, 132.520], ["M9", 136.160, 120.520], ["M9", 136.160, 126.520], ["M9", 136.160, 132.520], ["M9", 46.160, 170.520], ["M9", 46.160, 176.520], ["M9", 46.160, 182.520], ["M9", 40.160, 170.520], ["M9", 40.160, 176.520], ["M9", 40.160, 182.520], ["M9", 34.160, 170.520], ["M9", 34.160, 176.520], ["M9", 34.160, 182.520], ["M9", 94.160, 170.520], ["M9", 94.160, 176.520], ["M9", 94.160, 182.520], ["M9", 88.160, 170.520], ["M9", 88.160, 176.520], ["M9", 88.160, 182.520], ["M9", 82.160, 170.520], ["M9", 82.160, 176.520], ["M9", 82.160, 182.520], ["M9", 142.160, 170.520], ["M9", 142.160, 176.520], ["M9", 142.160, 182.520], ["M9", 136.160, 170.520], ["M9", 136.160, 176.520], ["M9", 136.160, 182.520]]

# the 64x64 heap-level macro of the four-shard build has no figure in the specification; it is
# taken at the 128x64 figure, since it has the same width and is read and written as often
[power.macro_mw]
fakeregfile_64x64 = 2.0

# the raw core reset reaches the host, grant and AXI handshake registers at their next clock edge, each group
# through one kit gate
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_intake.host_ready", "u_grant.grant_valid", "u_grant.grant_active", "u_axi.s_axi_awready", "u_axi.s_axi_wready", "u_axi.s_axi_arready"]
modes = ["func"]
reason = "the host readies, grant_valid and grant_active sample the assertion at the next clk edge and the AXI readies at the next axi_clk edge, at least half a clk period after an assertion in the first half of a clk cycle, as the SDC bounds it, so that each partner sees the same handshake as the block. The release reaches them only through a kit AND gate that core_ready (host and AXI readies) or sweep_done (grant_valid and grant_active) holds low, since the synchronized reset clears both at the fourth clk edge after the assertion, inside the reset's minimum length of eight clk cycles"

# the raw AXI reset clears the slave's handshake outputs and hold flags together
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_axi.s_axi_awready", "u_axi.s_axi_wready", "u_axi.s_axi_arready", "u_axi.s_axi_bvalid", "u_axi.s_axi_rvalid", "u_axi.aw_taken", "u_axi.w_taken", "u_axi.ar_taken"]
modes = ["func"]
reason = "asynchronous clear of the AXI slave's handshake outputs and hold flags at once, so that nothing held is answered or sent to the core again. The master's interface is reset by the same pin, and the synchronized reset holds these registers for three edges after the release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "outside pins, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["time_tick"]
reason = "the meter tick toggles asynchronously at the pin"

# registers are 32-bit words, so the two low address bits select no byte
# the kit's deck measures the gaps at short metal edges only in part; this deck of the project's measures
# them on M1 to M3 over the whole die, by the rules of the kit's design rule manual (section 3.12)
[decks]
own = ["signoff/decks/short_edge_gaps.drc"]

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the register map is word-aligned; byte lanes are chosen by the write strobes"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# committed hand-off views that the late ECO keeps as they are, written again by make handoff
[[rebuilt]]
committed = "handoff/nosaxa_iba.lef"
built = "build/handoff/nosaxa_iba.lef"

[[rebuilt]]
committed = "handoff/nosaxa_iba_pins.csv"
built = "build/handoff/nosaxa_iba_pins.csv"

[[rebuilt]]
committed = "handoff/nosaxa_iba_*.lib"
built = "build/handoff/nosaxa_iba_*.lib"
