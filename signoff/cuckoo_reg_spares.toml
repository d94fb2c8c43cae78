# release 1.4: the compact derivative (release 1.3) laid out again by the block's flow with clusters of spare
# cells for metal-only changes; release 1.1's function at 937.5 MHz, with the derivative's limits and outline
include = "signoff/cuckoo_reg_spares.limits.toml"
name = "cuckoo_reg-spares"
design = "build/eco1/design.json"

# the RTL is that of release 1.1, so its netlist is too; the spares are cells that the netlist lacks
[files]
synth = "build/eco1/synth/cuckoo_reg.v"
def = "build/spares/layout/final.def"
gds = "build/spares/layout/final.gds"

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

# the chip takes release 1.4 in release 1.3's place: the ports, pins, their order and the outline are 1.3's.
# The cells and wires are new, so nothing else is kept.
[frozen]
start = "build/compact/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is the compact derivative laid out again with spare cells, in release 1.3's place at the chip"

[[rebuilt]]
committed = "views/1.4/cuckoo_reg.lef"
built = "build/spares/views/cuckoo_reg.lef"

[[rebuilt]]
committed = "views/1.4/cuckoo_reg_*.lib"
built = "build/spares/views/cuckoo_reg_*.lib"

# release 1.1's routed layout read as release 1.4's must fail the frozen outline and pins of release 1.3
[[fault]]
name = "release_1_1_layout_outline"
build = "cp build/eco1/layout/final.def build/spares/layout/final.def && cp build/eco1/layout/final.gds build/spares/layout/final.gds"
needs = ["build/eco1/layout/final.def", "build/eco1/layout/final.gds"]
fails = "frozen"
