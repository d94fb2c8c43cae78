# release 1.6: release 1.5's function laid out again for lower power, by the spare layout's flow and
# floorplan on a netlist synthesized from the RTL with ECO 1, ECO 2 and the power patch applied
include = "signoff/cuckoo_reg_power.limits.toml"
name = "cuckoo_reg-power"
design = "$build/design.json"

# the build folder measured: build/power for 1.6, and build/eco2 for 1.5's layout in the same window
[vars]
build = "build/power"

[files]
synth = "$build/synth/cuckoo_reg.v"
def = "$build/layout/final.def"
gds = "$build/layout/final.gds"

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

# sustained window of the workload run, from the first output beat to the end of the last input beat's
# cycle (cycles 440 to 3711), as power/window.py derives it from the run's stimulus and expected outputs
[power]
workload = "+test=workload +seed=1 +expected=tests/cases/eco1"
from_ns = 469.868
to_ns = 3960.002

# the chip takes release 1.6 in release 1.5's place: the ports, pins, their order and the outline are 1.5's.
# The cells and wires are new, so nothing else is kept.
[frozen]
start = "build/eco2/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is release 1.5 laid out again for lower power, in release 1.5's place at the chip"

[[rebuilt]]
committed = "views/1.6/cuckoo_reg.lef"
built = "$build/views/cuckoo_reg.lef"

[[rebuilt]]
committed = "views/1.6/cuckoo_reg_*.lib"
built = "$build/views/cuckoo_reg_*.lib"

# the block's own power in the window at most 90% of release 1.5's: 1.5's routed layout measured by this
# configuration (run power-baseline-1, -D build=build/eco2 --only power) gave power_mw 69.813 and
# macro_power_mw 37.323, so 32.490 mW, and 90% of it is 29.241 mW
[[goal]]
figure = "block_power_mw"
value = "power_mw - macro_power_mw"
max = 29.24

# release 1.5's routed layout read as 1.6's must fail. Sign-off's faults cannot target the goals check, so
# this fault is caught by equivalence (1.5's registers take the ungated clock), and the power goal's own
# catch stands as run power-baseline-1 (see signoff/pending).
[[fault]]
name = "release_1_5_layout"
build = "cp build/eco2/layout/final.def build/power/layout/final.def && cp build/eco2/layout/final.gds build/power/layout/final.gds"
needs = ["build/eco2/layout/final.def", "build/eco2/layout/final.gds"]
fails = "equiv"
