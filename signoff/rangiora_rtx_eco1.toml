# Rangiora-RTX sign-off configuration for ECO 1, on the routed 1.0 layout
# The design and the synthesized netlist are the patched copy that make
# writes under build/eco1. The sign-off of 1.0 stays in rangiora_rtx.toml.

include = ["signoff/rangiora_rtx_eco1.limits.toml", "signoff/rangiora_rtx.feeds.toml"]
design = "build/eco1/design.json"

# Layout tools at this size take several times their default time
patience = 4

[files]
synth = "build/eco1/synth/rangiora_rtx.v"
def = "build/eco1/final/rangiora_rtx.def"
gds = "build/eco1/final/rangiora_rtx.gds"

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
model = ["build/eco1/model/sram/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco1/model/sram/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/model/sram/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco1/model/sram/fakeram7_64x256.v"]

# Command handshake between the APB and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_regs.cmd_req*"]
reason = "command request, held until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_exec.cmd_ack*"]
reason = "command acknowledge, held until the request is seen low"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_core.sync_out*"]
reason = "core reset state, seen by the APB side to abort a command and refuse CMD accesses"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.u_regs.cmd_op*", "u_ctrl.u_regs.cmd_conn*", "u_ctrl.u_regs.cmd_isn*", "u_ctrl.u_regs.options_low*", "u_ctrl.u_regs.options_high*"]
reason = "command data, held while the request is high and captured by the core once the synchronized request is seen"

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

# The routed 1.0 layout is the ECO's start
# Ports, pins, their order, the outline, every start cell's place and the
# clock tree's cells and places are kept. The tag registers are the only new
# sinks of the tree, each on an existing leaf.
[frozen]
start = "build/final/rangiora_rtx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_pipe.c1_tag_*", "u_pipe.c2_tag_*", "u_pipe.c3_tag_*"]
reason = "the 33 tag registers of ECO 1 are new sinks of the clock tree, hung on its existing leaves"

# Goals of the ECO's own size
# The change is 83 cells: 33 tag registers, 23 inverters between their
# stages, 10 XOR gates, two OR5, one OAI21 and three AND2 gates of the
# compare and gating, and 11 port buffers. The trial round added 122 more in
# repair (43 slew buffers on the tag nets and 79 hold buffers at the tag
# ports, the tag stages and the scan links, at the ECO's hold margin of
# 20 ps), so cells added are held to the change and that allowance with a
# quarter in hand. No start cell may change its size.
[[goal]]
figure = "cells_added"
max = 236

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Static IR drop is fed on M7 where the top's M8 straps cross, in the included feed points
[power]
mode = "func"
