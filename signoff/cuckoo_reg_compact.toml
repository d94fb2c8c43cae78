# the compact derivative (release 1.3): release 1.1's function at 937.5 MHz, laid out anew on an outline of 65%
# starting utilization with the block's limits and a smaller die
include = "signoff/cuckoo_reg_compact.limits.toml"
name = "cuckoo_reg-compact"
design = "build/eco1/design.json"

# the RTL is that of release 1.1, so its netlist is too
[files]
synth = "build/eco1/synth/cuckoo_reg.v"
def = "build/compact/layout/final.def"
gds = "build/compact/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
committed = "views/1.3/cuckoo_reg.lef"
built = "build/compact/views/cuckoo_reg.lef"

[[rebuilt]]
committed = "views/1.3/cuckoo_reg_*.lib"
built = "build/compact/views/cuckoo_reg_*.lib"

# release 1.1's routed layout read as the derivative's must fail the derivative's outline. Sign-off's goals
# check cannot catch a fault, so the project's floorplan check judges it against the row cap and the frozen
# core of the derivative's settings.
[[fault]]
name = "release_1_1_layout_outline"
build = "cp build/eco1/layout/final.def build/compact/layout/final.def && cp build/eco1/layout/final.gds build/compact/layout/final.gds"
needs = ["build/eco1/layout/final.def", "build/eco1/layout/final.gds", "build/compact/layout/scan_chains.txt"]
command = "LAYOUT_SETTINGS=compact/settings.tcl FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} python3 checks/floorplan_check.py build/compact/layout/final.def --limits signoff/cuckoo_reg_compact.limits.toml --chains build/compact/layout/scan_chains.txt"
says = "core 222.048 x 138.780 um, the settings freeze 202.608 x 126.630 um"
