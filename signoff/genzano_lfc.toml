# Genzano-LFC sign-off configuration, following the implementation
include = "signoff/genzano_lfc.limits.toml"
design = "design.json"

[files]
synth = "build/genzano_lfc/synth.v"
odb = "build/genzano_lfc/final.odb"
gds = "build/genzano_lfc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL ties scan_out low and leaves scan_in unread"
