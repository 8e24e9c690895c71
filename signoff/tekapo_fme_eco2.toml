include = "signoff/tekapo_fme_eco2.limits.toml"
design = "build/eco2/design.json"
# the rtl proof of the full netlist runs past the default time-outs
patience = 3

# The CTU bookkeeping repair of release 1.1: a metal-only functional ECO on the 1.1 routed database (flow/eco2.tcl),
# compared with the 1.1 final DEF, since the sign-off command reads layouts from DEF. The design is the patched copy
# that make writes (eco/, eco2/, make eco2-sources). files.synth is release 1.1's synthesis with the next-state logic
# of the sequencer's and the motion store's registers from that copy's synthesis (eco2.mk, scripts/compose_synth.py).
[frozen]
start = "build/eco/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# The repair's logic is carried by spare gates of 1.0 clusters that release 1.1 left unused and by rewired cells of
# the 1.1 netlist (flow/eco2.tcl names each); its one register, the picture-start bit, is a spare flop that stays
# on the clk_core tree, so nothing kept changes and no cell is excepted.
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
synth = "build/eco2/synth/composed.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/layout/final.gds"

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

# The repair leaves the abstract as it was: the 1.0 LEF is the one committed.
[[rebuilt]]
committed = "views/tekapo_fme.lef"
built = "build/eco2/views/tekapo_fme.lef"

[[rebuilt]]
committed = "views/tekapo_fme_eco2_slow.lib"
built = "build/eco2/views/tekapo_fme_slow.lib"

[[rebuilt]]
committed = "views/tekapo_fme_eco2_fast.lib"
built = "build/eco2/views/tekapo_fme_fast.lib"

# The 1.1 sequencer and motion store planted back into the repair's copy must fail the bench runs of the repair.
[[fault]]
patch = "tests/faults/ctu_bookkeeping_1_1.patch"
fails = "bench"
