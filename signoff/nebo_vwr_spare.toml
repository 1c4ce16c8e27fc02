include = ["signoff/nebo_vwr.limits.toml", "signoff/power_sources.toml"]
name = "nebo_vwr-spare"
design = "build/nebo_vwr_eco/src/design.json"
patience = 3

[vars]
layout = "build/nebo_vwr_spare/7_final.def"
stream = "build/nebo_vwr_spare/nebo_vwr.gds"
netlist = "build/nebo_vwr_eco/synth/nebo_vwr.v"
start = "build/nebo_vwr_eco/7_final.def"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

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
model = ["build/nebo_vwr_eco/src/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/nebo_vwr_eco/src/tb/macros/fakeram7_128x64.sv"]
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

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are word aligned, so the byte address bits are ignored; the APB slave starts each access at the setup phase and ends it with pready, so penable adds nothing it needs"

[[crossing]]
scheme = "synchroniser"
from = ["registers.u_apb_slave.request", "registers.u_config_ctrl.acknowledge"]
reason = "four-phase request and acknowledge between pclk and the line group, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["registers.u_apb_slave.request_write", "registers.u_apb_slave.request_data", "registers.u_apb_slave.request_address"]
to = ["registers.u_config_ctrl.write", "registers.u_config_ctrl.data", "registers.u_config_ctrl.address"]
reason = "request fields are held from before the request rises until the acknowledge returns, and are loaded on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["registers.u_config_ctrl.response_error", "registers.u_config_ctrl.response_data"]
to = ["registers.u_apb_slave.pslverr", "registers.u_apb_slave.prdata"]
reason = "the answer is held from before the acknowledge rises until the request falls, and is loaded on the synchronized acknowledge"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "netlist"]
except = ["spare_*"]
reason = "spare groups (cells and their tie cells, named spare_) are added for metal-only changes; every input is tied to its group's own tie-low cell, outputs are open and no spare flop is a clock sink"

# the stage's own targets: at most twice the plan's estimate of 1,300 cells
# added, and no start cell moved, removed or resized

[[goal]]
figure = "cells_added"
max = 2600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
