include = ["signoff/nebo_vwr.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/nebo_vwr/1_synth.v"
def = "build/nebo_vwr/6_final.def"
gds = "build/nebo_vwr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nebo_vwr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nebo_vwr_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[power]
mode = "func"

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
