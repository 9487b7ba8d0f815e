#!/usr/bin/env python3
# Small engine netlist for the scan shift test

import sys

# Take the tile count and the output file from the command line
tiles = int(sys.argv[1])

# Declare the ports, and place the spine's scan_en buffers, clock gate and SRAM
lines = [
    "module slic_engine (clk, rst_n, scan_en, scan_in, scan_out, data_in, data_out);",
    " input clk;",
    " input rst_n;",
    " input scan_en;",
    f" input [{tiles - 1}:0] scan_in;",
    f" output [{tiles - 1}:0] scan_out;",
    " input [7:0] data_in;",
    " output data_out;",
    " wire scan_en_root;",
    " wire scan_en_leaf;",
    " wire gated_clk;",
    " wire [63:0] ram_data;",
    " BUFx4_ASAP7_75t_R scan_en_buf_0 (.A(scan_en),\n    .Y(scan_en_root));",
    " BUFx2_ASAP7_75t_L scan_en_buf_1 (.A(scan_en_root),\n    .Y(scan_en_leaf));",
    " ICGx1_ASAP7_75t_L spine_gate (.CLK(clk),\n    .ENA(data_in[0]),\n    .SE(scan_en_leaf),\n"
    "    .GCLK(gated_clk));",
    " fakeram_256x64 spine_ram (.clk(clk),\n    .ce_in(data_in[1]),\n    .we_in(1'b0),\n"
    "    .addr_in(data_in),\n    .wd_in(64'h0),\n    .rd_out(ram_data));",
]

# Stitch chain c as the flow stitches the engine
# u_tile_c's four chains in turn lead to three spine flops and the scan_out port. The links mix
# buffers, a hold buffer and inverters, one flop sits behind the clock gate and the SRAM feeds
# another, so that every kind of cell on the engine's chains appears at least once.
for c in range(tiles):
    lines += [
        f" wire \\u_tile_{c}.scan_head ;",
        f" wire [3:0] tile_{c}_out;",
        f" wire tile_{c}_link_1;",
        f" wire tile_{c}_link_2;",
        f" wire seg_{c}_si;",
        f" wire seg_{c}_q0;",
        f" wire seg_{c}_q1;",
        f" wire seg_{c}_q1_n;",
        f" wire seg_{c}_q2;",
        f" BUFx2_ASAP7_75t_R seg_{c}_in (.A(scan_in[{c}]),\n    .Y(\\u_tile_{c}.scan_head ));",
        f" BUFx2_ASAP7_75t_R tile_{c}_buf (.A(tile_{c}_out[1]),\n    .Y(tile_{c}_link_1));",
        f" INVx2_ASAP7_75t_R tile_{c}_inv (.A(tile_{c}_out[2]),\n    .Y(tile_{c}_link_2));",
        f" slic_tile u_tile_{c} (.clk(clk),\n    .rst_n(rst_n),\n    .scan_en(scan_en_root),\n"
        f"    .scan_in({{tile_{c}_link_2,\n    tile_{c}_link_1,\n    tile_{c}_out[0],\n"
        f"    \\u_tile_{c}.scan_head }}),\n    .scan_out(tile_{c}_out));",
        f" HB1xp67_ASAP7_75t_R tile_{c}_hold (.A(tile_{c}_out[3]),\n    .Y(seg_{c}_si));",
        f" SDFHx1_ASAP7_75t_R \\seg_{c}.flop[0]$_DFF_P_  (.CLK(clk),\n    .D(ram_data[{c}]),\n"
        f"    .QN(seg_{c}_q0),\n    .SE(scan_en_root),\n    .SI(seg_{c}_si));",
        f" SDFHx2_ASAP7_75t_L \\seg_{c}.flop[1]$_DFF_P_  (.CLK(gated_clk),\n    .D(seg_{c}_q0),\n"
        f"    .QN(seg_{c}_q1),\n    .SE(scan_en_leaf),\n    .SI(seg_{c}_q0));",
        f" INVx1_ASAP7_75t_SL seg_{c}_inv (.A(seg_{c}_q1),\n    .Y(seg_{c}_q1_n));",
        f" SDFHx1_ASAP7_75t_SL \\seg_{c}.flop[2]$_DFF_P_  (.CLK(clk),\n    .D(data_in[{c % 8}]),\n"
        f"    .QN(seg_{c}_q2),\n    .SE(scan_en_root),\n    .SI(seg_{c}_q1_n));",
        f" BUFx4_ASAP7_75t_R scan_out_buf_{c} (.A(seg_{c}_q2),\n    .Y(scan_out[{c}]));",
    ]

# Write the netlist
lines += [" assign data_out = seg_0_q2;", "endmodule", ""]
with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(lines))
print(f"mini_engine: {tiles} tiles written to {sys.argv[2]}")
