# ----------------------------------------------------------------------
# gorse_pac.toml    Sign-off configuration of the Gorse-PAC block
# ----------------------------------------------------------------------

include  = "signoff/gorse_pac.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/gorse_pac/synth.v"
odb   = "build/gorse_pac/final.odb"
gds   = "build/gorse_pac/final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gorse_pac_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gorse_pac_shift.sdc"]

# ----------------------------------------------------------------------
# Macros, simulated with overwrite models
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
