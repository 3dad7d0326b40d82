include = "signoff/tru.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/tru/synth.v"
odb = "build/tru/final.odb"
gds = "build/tru/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[mode]]
name = "full"
sdc = ["constraints/full.sdc"]

[[mode]]
name = "degraded"
sdc = ["constraints/degraded.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL ties scan_out low"

# scan shift at 100 MHz: every port, scan_in and scan_out included, gets 40% of the tclk period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
