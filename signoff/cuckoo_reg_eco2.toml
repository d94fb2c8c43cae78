# release 1.5: ECO 2 on the routed layout of release 1.4, a metal-only change built from its spare cells;
# release 1.1's function with line numbers from the swath start (CONTROL bit 4), at 937.5 MHz
include = "signoff/cuckoo_reg_eco2.limits.toml"
name = "cuckoo_reg-eco2"
design = "build/eco2/design.json"

# the netlist that equivalence compares with is the patched RTL resynthesized
[files]
synth = "build/eco2/synth/cuckoo_reg.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/layout/final.gds"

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
committed = "views/1.5/cuckoo_reg.lef"
built = "build/eco2/views/cuckoo_reg.lef"

[[rebuilt]]
committed = "views/1.5/cuckoo_reg_*.lib"
built = "build/eco2/views/cuckoo_reg_*.lib"

# a metal-only change: the cells, fill, clock tree, ports, pins and outline of release 1.4's routed layout,
# and its wires, vias and fill from V5 up
[frozen]
start = "build/spares/layout/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "ECO 2 is built from release 1.4's spare cells and wires alone, on M1 to M5"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the first trial that closed (run eco2-route-3) rerouted 31 nets: the 11 new nets, 16 that gained pins and 9 that
# lost a branch, 5 of them both, with a few nets' margin for a later repair
[[goal]]
figure = "nets_rerouted"
max = 36

# release 1.4's routed layout read as release 1.5's must fail equivalence with the patched RTL
[[fault]]
name = "release_1_4_layout"
build = "cp build/spares/layout/final.def build/eco2/layout/final.def && cp build/spares/layout/final.gds build/eco2/layout/final.gds"
needs = ["build/spares/layout/final.def", "build/spares/layout/final.gds"]
fails = "equiv"

# one buffer added to the ECO's layout must fail the frozen base layers
[[fault]]
name = "added_buffer"
build = "python3 tests/cases/damage_eco2_buffer.py build/eco2/layout/final.def build/eco2/layout/final.def"
needs = ["build/eco2/layout/final.def"]
fails = "frozen"
