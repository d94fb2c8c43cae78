# the 1.0 GHz grade (release 1.2): the function and layout of release 1.1, closed at a 1.000 ns core clock
include = "signoff/cuckoo_reg_1ghz.limits.toml"
name = "cuckoo_reg-1ghz"
design = "build/grade/design.json"

# the RTL is that of release 1.1, so its netlist is too
[files]
synth = "build/eco1/synth/cuckoo_reg.v"
def = "build/grade/layout/final.def"
gds = "build/grade/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128_model.sv"]

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test_mode the reset pins bypass their synchronizers and are timed as inputs of the shift clocks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset pin is asserted and released through a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.core_ack"]
reason = "the register port's request crosses to clk and the core's acknowledge back to cfg_clk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_write", "u_register_port.access_addr", "u_register_port.access_wdata", "u_register_port.read_hold"]
reason = "the access fields hold while the request is up and are read after its synchronizer, and the read data holds until the acknowledge has crossed back"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[rebuilt]]
committed = "views/1.2/cuckoo_reg.lef"
built = "build/grade/views/cuckoo_reg.lef"

[[rebuilt]]
committed = "views/1.2/cuckoo_reg_*.lib"
built = "build/grade/views/cuckoo_reg_*.lib"

# the start is the routed layout of release 1.1
[frozen]
start = "build/eco1/layout/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "the grade is a timing ECO on the routed database: threshold-voltage swaps of like footprint, new buffers in free sites, and their wires"

# no start cell may move, and the rerouted nets are bounded
[[goal]]
figure = "cells_moved"
max = 0

# the first full trial of the grade (run grade-signoff-1) rerouted 38 nets: the 9 new nets of the split
# buffers, the 9 start nets whose loads moved behind them, and 20 neighbours that the router moved
[[goal]]
figure = "nets_rerouted"
max = 50

# release 1.1's layout read as the grade's must fail setup at 1.000 ns
[[fault]]
name = "release_1_1_layout_at_1ghz"
build = "cp build/eco1/layout/final.def build/grade/layout/final.def && cp build/eco1/layout/final.gds build/grade/layout/final.gds"
needs = ["build/eco1/layout/final.def", "build/eco1/layout/final.gds"]
fails = "slack"
