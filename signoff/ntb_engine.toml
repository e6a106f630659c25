include = "signoff/ntb_engine.limits.toml"
design = "design.json"
patience = 3

# The flow's build folder; -D flow=FOLDER signs off another build of the same commit.
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

# POWER
# Activity from the workload run's saturating phase, both hosts and the fabric at
# full rate. The run stops after that phase, before its read-throughput phases.
[power]
workload = "test=workload +activity_only"
from_ns = "saturate_from_ns"
to_ns = "saturate_to_ns"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ntb_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntb_engine_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "ha_rst_n", "hb_rst_n", "rst_mgmt_n"]
stages = 3
gated_by = ["test_mode"]
modes = ["func"]
reason = "asynchronous reset inputs, synchronized for assertion and release in each receiving clock"
