include = "signoff/slic_engine.limits.toml"
design = "designs/slic_engine.json"
patience = 4

# The tile's views come from its routed database; CI's early run takes the placed ones.
[vars]
tile_views = "eco/views_6_final"

[files]
synth = "build/flow/results/asap7/slic_engine/base/1_2_yosys.v"
odb = "build/flow/results/asap7/slic_engine/base/6_final.odb"
gds = "build/flow/results/asap7/slic_engine/base/6_final.gds"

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
