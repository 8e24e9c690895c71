include = "signoff/tekapo_fme_lanes8_eco1.limits.toml"
design = "build/lanes8_eco1/design.json"
# the rtl proof of the full netlist runs past the default time-outs
patience = 4

# The CTU bookkeeping repair of the eight-lane derivative: a metal-only functional ECO on the derivative's routed
# database (flow/lanes8_eco1.tcl), compared with the derivative's final DEF. The design is the patched copy that make
# writes (lanes8/, eco2/, make lanes8-eco1-sources). files.synth is the derivative's synthesis with the next-state
# logic of the sequencer's and the motion store's registers from that copy's synthesis (lanes8_eco1.mk).
[frozen]
start = "build/lanes8/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# The repair's logic is carried by spare gates of the derivative's clusters and by rewired cells of its netlist
# (flow/lanes8_eco1.tcl names each); its one register, the picture-start bit, is a spare flop that stays on the
# clk_core tree, so nothing kept changes and no cell is excepted.
# the supply mesh's layers; the rerouted nets use the signal layers below them
layers = ["M8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[files]
synth = "build/lanes8_eco1/synth/composed.v"
def = "build/lanes8_eco1/layout/final.def"
gds = "build/lanes8_eco1/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after global placement"
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "pu_*"
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "src_*"
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.34]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "col_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "motion_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctl_n"]
reason = "asynchronous reset pins, each into the reset synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_port.request"]
reason = "request level of the four-phase control handshake, into the core through fme_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_port.core_acknowledge"]
reason = "acknowledge level of the control handshake, back to the control clock through fme_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.reset_out"]
reason = "the core's synchronized reset, into the control clock through u_core_reset_seen, so that the front end drops its request only while the core side is held in reset"

[[crossing]]
scheme = "qualified"
from = ["u_control_port.access_write", "u_control_port.access_address", "u_control_port.access_write_data"]
reason = "held in control-clock registers while the request is high; the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_read_data"]
reason = "held in a core register while the acknowledge is high; the front end loads it on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["motion_data[57]", "motion_data[58]", "motion_data[59]", "motion_data[60]", "motion_data[61]", "motion_data[62]", "motion_data[63]", "pu_data[61]", "pu_data[62]", "pu_data[63]"]
reason = "reserved bits of the write-back and PU records, which the interface sets to 0 and the block does not read"

# the repair leaves the derivative's abstract as it was; its timing models are its own (make lanes8-eco1-views)
[[rebuilt]]
committed = "views/tekapo_fme_lanes8.lef"
built = "build/lanes8_eco1/views/tekapo_fme.lef"

[[rebuilt]]
committed = "views/tekapo_fme_lanes8_eco1_slow.lib"
built = "build/lanes8_eco1/views/tekapo_fme_slow.lib"

[[rebuilt]]
committed = "views/tekapo_fme_lanes8_eco1_fast.lib"
built = "build/lanes8_eco1/views/tekapo_fme_fast.lib"

# The 1.1 sequencer and motion store planted back into the repair's eight-lane copy must fail its bench runs.
[[fault]]
patch = "tests/faults/ctu_bookkeeping_1_1_lanes8.patch"
fails = "bench"
