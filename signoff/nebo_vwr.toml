include = ["signoff/nebo_vwr.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/nebo_vwr/7_final.def"

[files]
synth = "build/nebo_vwr/synth/nebo_vwr.v"
def = "$layout"
gds = "build/nebo_vwr/nebo_vwr.gds"

[[mode]]
name = "func"
sdc = ["constraints/nebo_vwr.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/nebo_vwr.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]


[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["line_rst_n", "trc_rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through their synchronizers"
