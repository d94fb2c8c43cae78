# ECO 1 (release 1.1) on the routed layout of release 1.0, with the same locked limits
include = "signoff/cuckoo_reg.limits.toml"
name = "cuckoo_reg-eco1"
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/cuckoo_reg.v"
def = "build/eco1/layout/final.def"
gds = "build/eco1/layout/final.gds"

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
committed = "views/1.1/cuckoo_reg.lef"
built = "build/eco1/views/cuckoo_reg.lef"

[[rebuilt]]
committed = "views/1.1/cuckoo_reg_*.lib"
built = "build/eco1/views/cuckoo_reg_*.lib"

# the start is the routed layout of release 1.0
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "ECO 1 is a functional change on the routed database: only new cells, their wires and the repair's buffers may come in"
except = [
    # the old read multiplexer of u_register_port.read_hold and the one buffer in it: 181 gates that fed
    # only the old inputs of read_hold, removed by the edit once read_hold took its new inputs
    "_053771_", "_053772_", "_053773_", "_053774_", "_053775_", "_053784_", "_053788_", "_053803_",
    "_053804_", "_053805_", "_053809_", "_053810_", "_053811_", "_053812_", "_053814_", "_053815_",
    "_053816_", "_053817_", "_053818_", "_053819_", "_053820_", "_053821_", "_053822_", "_053823_",
    "_053824_", "_053825_", "_053826_", "_053827_", "_053828_", "_053829_", "_053830_", "_053831_",
    "_053832_", "_053833_", "_053834_", "_053835_", "_053836_", "_053837_", "_053838_", "_053839_",
    "_053840_", "_053841_", "_053842_", "_053843_", "_053844_", "_053845_", "_053846_", "_053847_",
    "_053848_", "_053849_", "_053850_", "_053851_", "_053852_", "_053853_", "_053899_", "_053900_",
    "_053901_", "_053902_", "_053903_", "_053904_", "_053905_", "_053906_", "_053907_", "_053908_",
    "_053909_", "_053910_", "_053911_", "_053912_", "_053913_", "_053914_", "_053915_", "_053916_",
    "_053917_", "_053918_", "_053919_", "_053920_", "_053921_", "_053922_", "_053942_", "_053943_",
    "_053944_", "_053945_", "_053997_", "_053998_", "_053999_", "_054000_", "_054001_", "_054002_",
    "_054003_", "_054004_", "_054005_", "_054006_", "_054007_", "_054008_", "_054009_", "_054010_",
    "_054011_", "_054012_", "_054013_", "_054014_", "_054015_", "_054016_", "_054017_", "_054018_",
    "_054019_", "_054020_", "_054032_", "_054033_", "_054034_", "_054035_", "_054036_", "_054037_",
    "_054038_", "_054039_", "_054040_", "_054041_", "_054042_", "_054048_", "_054049_", "_054050_",
    "_054051_", "_054052_", "_054053_", "_054054_", "_054055_", "_054056_", "_054058_", "_054059_",
    "_054060_", "_054061_", "_054062_", "_054063_", "_054064_", "_054065_", "_054118_", "_054119_",
    "_054120_", "_054121_", "_054122_", "_054123_", "_054124_", "_054125_", "_054126_", "_054127_",
    "_054128_", "_054129_", "_054185_", "_054186_", "_054187_", "_054189_", "_054190_", "_054191_",
    "_054192_", "_054193_", "_054194_", "_054195_", "_054196_", "_054197_", "_054198_", "_054199_",
    "_054200_", "_054201_", "_054202_", "_054203_", "_054204_", "_054205_", "_054257_", "_054258_",
    "_054259_", "rebuffer1477", "rebuffer2384", "rebuffer3235", "rebuffer3237", "rebuffer3239", "rebuffer3241", "rebuffer3243",
    "rebuffer3245", "rebuffer3248", "rebuffer3250", "rebuffer3251", "rebuffer3254", "rebuffer3256",
]

# no start cell may move, and the rerouted nets are bounded
[[goal]]
figure = "cells_moved"
max = 0

# the first full trial of the edit with twelve clock leaves (run eco1-signoff-3) rerouted 1,220 nets:
# the 463 new nets of the edit, the 98 of the routed hold repair's buffers, the start nets whose pins changed,
# and neighbours that the router moved
[[goal]]
figure = "nets_rerouted"
max = 1300

# the patched bench must not pass when it reads the expected outputs of release 1.0
[[fault]]
name = "eco_bench_on_1_0_outputs"
build = "sed -i 's|+expected=tests/cases/eco1|+expected=tests/cases|' build/eco1/design.json"
fails = "bench"
