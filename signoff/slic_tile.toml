include = "signoff/slic_tile.limits.toml"
design = "designs/slic_tile.json"

[files]
synth = "build/flow/results/asap7/slic_tile/base/1_2_yosys.v"
# The tile is signed off from its ECO run, which starts from the routed base run
odb = "build/flow/results/asap7/slic_tile/eco/6_final.odb"
gds = "build/flow/results/asap7/slic_tile/eco/6_final.gds"

# The engine bench that tests the tile where it stands holds the spine's SRAMs
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/constraints/slic_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/slic_tile.shift.sdc"]

# Tile budgets of 45% of the period on each side of the edge registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
