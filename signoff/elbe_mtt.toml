# Elbe-MTT top level
# The bumps' feed points are generated with the committed bump map.
include = ["signoff/elbe_mtt.limits.toml", "flow/bumps/elbe_mtt_sources.toml"]
design = "designs/elbe_mtt.json"
# About 45,000 cells and four hardened slices: every tool gets four times
# its usual time.
patience = 4

# The routed slice's views and GDS, which make signoff gives with -D.
# Left empty, as in CI's early run on the synthesised top, the slice
# stands for its RTL ports alone.
[vars]
slice_lef = ""
slice_gds = ""
slice_lib_slow = ""
slice_lib_typical = ""
slice_lib_fast = ""

[files]
synth = "build/elbe_mtt/1_synth.v"
odb = "build/elbe_mtt/6_final.odb"
gds = "build/elbe_mtt/6_final.gds"

# kit SRAMs, the slice's two kinds too, and the hardened slice
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "mtt_slice"
lef = "$slice_lef"
gds = "$slice_gds"
lib = { slow = "$slice_lib_slow", typical = "$slice_lib_typical", fast = "$slice_lib_fast" }

# Scan is stitched after global placement and tested by its own shift
# simulation, so function runs hold the shift enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed netlist, so scan_in and scan_out carry no function and scan_en is held at 0 in the func mode"

[[fault]]
name = "fourstate_logic_reset"
patch = "tests/faults/fourstate_logic_reset.patch"
command = "bash tests/fourstate/run.sh"
says = "FOURSTATE FAIL"

[[mode]]
name = "func"
sdc = ["constraints/elbe_mtt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/elbe_mtt.shift.sdc"]

# In shift the tester takes 3 ns of the 10 ns period on each side of every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Scan ports carry no traffic in the functional mode: half a period of
# the clock of their chain, the ring's chain on bit 19.
[[timing.port]]
name = "scan_in[19]"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out[19]"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# The outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 359.747
max = 359.749

[[goal]]
figure = "die_height_um"
min = 250.583
max = 250.585
