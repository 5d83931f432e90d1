# Rangiora-RTX sign-off configuration for release 3.1, the framer CRC and command register repair
# The design and the synthesized netlist are the repair's patched copy under
# build/eco3, and the layout is a new one in release 3.0's outline, with the
# spare cells placed on it as in release 3.0. Releases 3.0 to 1.0 keep their
# own configurations.

include = ["signoff/rangiora_rtx_eco3.limits.toml", "signoff/rangiora_rtx_compact.feeds.toml"]
design = "build/eco3/design.json"

# Layout tools at this size take several times their default time
patience = 4

[files]
synth = "build/eco3/synth/rangiora_rtx.v"
def = "build/repair/spares/final/rangiora_rtx.def"
gds = "build/repair/spares/final/rangiora_rtx.gds"

# Modes
# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ready signals take the budget of their port, in the other direction
[[timing.port]]
name = "ack_ready"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "rec_ready"
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pay_ready"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "fch_ready"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "frm_ready"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "cpl_ready"
modes = ["func"]
input_ns = [0.0, 0.400]

# Scan data pins carry nothing in functional mode, and keep 40% of their clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clocks and reset pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SRAM macros, simulated with the project's models, in which a write replaces the word
[[macro]]
name = "fakeram7_2048x39"
model = ["build/eco3/model/sram/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco3/model/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco3/model/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco3/model/sram/fakeram7_64x256.v"]

# Command handshake between the APB and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_regs.cmd_req*"]
reason = "command request, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_exec.cmd_ack*"]
reason = "command acknowledge, held until the request is seen low"

# Completion overrun flag
[[crossing]]
scheme = "synchroniser"
from = ["u_holdback.overrun*"]
reason = "completion overrun flag, set once and held until the core reset clears it, which the APB side also sees through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.sync_out*"]
reason = "core reset state, seen by the APB side to abort a command and refuse CMD accesses"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_regs.cmd_op*", "u_ctrl.u_regs.cmd_conn*", "u_ctrl.u_regs.cmd_isn*", "u_ctrl.u_regs.options_low*", "u_ctrl.u_regs.options_high*"]
reason = "command data, held while the request is high and, after an APB reset drops it, for a pclk cycle more, and captured by the core once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_exec.read_options*"]
reason = "options-read result, held while the acknowledge is high and loaded by the APB side under the synchronized acknowledge"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in scan mode the reset pins bypass their synchronizers and drive the reset logic directly, timed from the tester on the shift clocks"

# Scan chains, stitched during layout
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ack_reserved[11]", "ack_reserved[12]", "ack_reserved[13]", "ack_reserved[14]", "ack_reserved[15]", "ack_reserved[16]", "ack_reserved[17]", "ack_reserved[18]", "ack_reserved[19]"]
reason = "the ACK event is fixed at 256 bits; bits 10 to 0 carry the generation tag, and the remaining nine stay reserved"

[[allow]]
what = "unread_input"
names = ["rec_seq[20]", "rec_seq[21]", "rec_seq[22]", "rec_seq[23]", "rec_seq[24]", "rec_seq[25]", "rec_seq[26]", "rec_seq[27]", "rec_seq[28]", "rec_seq[29]", "rec_seq[30]", "rec_seq[31]"]
reason = "records and completions store the low 20 bits of their sequence number, and a fetch request rebuilds the full number from una"

# Release 3.0's layout is the start
# The repair is a new layout in release 3.0's slot: its ports, the places
# and shapes of its pins, their order along each edge and its outline equal
# release 3.0's, so the chip keeps its floorplan and buses.
[frozen]
start = "build/compact/spares/final/rangiora_rtx.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 is the repaired block in release 3.0's slot, with 3.0's pins and outline"

# Planted faults: each of the repair's three mends taken out again fails the bench
[[fault]]
name = "crc_byte_order"
patch = "tests/faults/crc_byte_order.patch"
fails = "bench"

[[fault]]
name = "crc_markers"
patch = "tests/faults/crc_markers.patch"
fails = "bench"

[[fault]]
name = "apb_reset_clear"
patch = "tests/faults/apb_reset_clear.patch"
fails = "bench"

# Static IR drop is fed on M7 where the top's M8 straps cross, in the included feed points
[power]
mode = "func"
