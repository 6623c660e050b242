# adm: sign-off configuration of the flat block
include = "signoff/adm.limits.toml"
design = "design.json"

[files]
synth = "build/adm/1_synth.v"
def = "build/adm/7_final.def"
gds = "build/adm/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/adm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adm_shift.sdc"]

# own models: the kit's regfile models have other pin names than the LEF
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
