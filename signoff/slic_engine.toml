include = "signoff/slic_engine.limits.toml"
design = "designs/slic_engine.json"
patience = 4

# The tile's views come from its routed database, and CI's early run takes the placed ones. The
# engine is signed off from its ECO run. engine_run = base reads the routed database ahead of the
# ECO, once its final report and GDS are made (the flow's steps 6_report and 6_gds of the base
# variant, which the ECO itself does not need).
[vars]
tile_views = "eco/views_6_final"
engine_run = "eco"

[files]
synth = "build/flow/results/asap7/slic_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/slic_engine/$engine_run/6_final.odb"
gds = "build/flow/results/asap7/slic_engine/$engine_run/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/slic_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/slic_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "slic_tile"
lef = "build/flow/results/asap7/slic_tile/$tile_views/slic_tile.lef"
gds = "build/flow/results/asap7/slic_tile/eco/6_final.gds"
lib = { slow = "build/flow/results/asap7/slic_tile/$tile_views/slic_tile_slow.lib", fast = "build/flow/results/asap7/slic_tile/$tile_views/slic_tile_fast.lib", typical = "build/flow/results/asap7/slic_tile/$tile_views/slic_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# Scan data into the tiles in functional mode
# Each chain enters its tile first, so a scan port drives a tile's scan_in pin directly. The
# functional constraints leave scan input setup untimed, which makes the port asynchronous here,
# and the tile's inside is not searched. Inside the tile the pin reaches only a scan flop's SI,
# whose SE is scan_en, held at 0 in this mode. The shift mode times these paths, and make
# scan-check shifts every chain.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan data reaches the tile's scan flops only through SI with scan_en high, which the functional mode holds low"

# Outputs that the RTL fixes (interface of the spine's AXI and status ports)
[[allow]]
what = "constant_output"
names = ["m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst", "m_axi_arid", "m_axi_awid",
         "m_axi_wstrb"]
reason = "every burst is INCR of 32-byte beats under one ID with all write strobes set (slic_spine_io's fixed AXI fields)"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
         "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]",
         "m_axi_arlen[0]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]",
         "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "reads are 512-byte aligned bursts of 16 or 14 beats (slic_io_reader: address {row, 4'd0} of 32-byte beats, length 15 or 13), so the low nine address bits and all length bits but bit 1 are fixed"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
         "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "writes are 32-byte aligned bursts of at most 16 beats"

[[allow]]
what = "constant_output"
names = ["m_sts_tdata[58]", "m_sts_tdata[59]", "m_sts_tdata[60]", "m_sts_tdata[61]", "m_sts_tdata[62]",
         "m_sts_tdata[63]", "m_sts_tlast"]
reason = "a status packet is one 64-bit word whose top six bits are reserved as zero, so every word is the last of its packet"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid"]
reason = "the engine issues every burst under ID 0, so responses return in order and their IDs carry nothing"
