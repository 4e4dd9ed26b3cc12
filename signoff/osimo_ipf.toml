include = "signoff/osimo_ipf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/osimo_ipf/base/1_synth.v"
odb = "build/flow/results/asap7/osimo_ipf/base/6_final.odb"
gds = "build/flow/results/asap7/osimo_ipf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/ipf_fault_pkg.sv", "models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/ipf_fault_pkg.sv", "models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
