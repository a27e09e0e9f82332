# tamarillo-spg sign-off configuration

include = "signoff/tamarillo_spg.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tamarillo_spg/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tamarillo_spg/base/6_final.odb"
gds = "build/flow/results/asap7/tamarillo_spg/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Macros with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL declares the ports and ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
