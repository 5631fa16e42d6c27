# Elbe-MTT top level, shared by both speed grades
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
# The slice's own sign-off run at the same grade, whose power each slice
# counts with. Left empty, the latest full run on the slice's GDS serves,
# which after make signoff was the 850 MHz run (36.4 mW, not 40.6).
slice_report = ""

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
report = "$slice_report"

# Scan is stitched after global placement and tested by its own shift
# simulation, so function runs hold the shift enable low.
# Clock-domain crossings between the core clock and the ring clock, and
# the two asynchronous resets (specification, clocks and resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_core_registers.control_acknowledge", "u_core_registers.snapshot_request", "u_pool.sweep_active", "u_ring_node.control_request", "u_ring_node.snapshot_acknowledge"]
reason = "the request and acknowledge flags of the control and snapshot handshakes and the sweep flag, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
reason = "the ring reset is asserted asynchronously and released through its reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
reason = "the core reset is asserted asynchronously and released through its reset synchroniser"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan inputs of the slices' chains, which carry nothing in the functional mode since scan enable holds every slice flop on its data input; the functional constraints drop their setup check, and the shift mode times the chains on their own clock"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.u_snapshot.data_out"]
to = ["u_ring_node.u_snapshot.data_out"]
reason = "counter snapshot held in the core while the ring node loads it on the synchronised snapshot acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.control_held"]
to = ["u_core_registers.full_hold", "u_core_registers.insert_limit", "u_core_registers.miss_enable"]
reason = "control values held on the ring side while the core loads them on the synchronised control request"

# The response port's status codes 10 and 11 are not used, so status
# bit 1 is 0 in every response.
[[allow]]
what = "constant_output"
names = ["rsp_status[1]"]
reason = "rsp_status codes 10 and 11 are not used (specification, response port): bit 1 is always 0"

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
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# The outline fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min = 357.587
max = 357.589

[[goal]]
figure = "die_height_um"
min = 250.583
max = 250.585
