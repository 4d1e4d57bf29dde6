# Dupnitsa-SSU, level ssu: how the implementation is checked
include = "signoff/ssu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ssu/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ssu/base/6_final.odb"
gds = "build/flow/results/asap7/ssu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssu_shift.sdc"]

# The kit ships only an empty stub of this macro
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Clocks and resets come from the same port driver as the data ports
# (architecture plan, Interfaces: every port is driven by BUFx4_ASAP7_75t_L).
# Their timing is the clock definitions and the reset bounds of the SDC.
[[timing.port]]
name = ["core_clk", "ring_clk", "rst_core_n", "rst_ring_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
