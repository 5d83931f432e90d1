# Rangiora-RTX sign-off configuration for release 1.2, spare cells on the routed 1.1 layout
# The spares change no RTL, so the design and the synthesized netlist are
# ECO 1's patched copy under build/eco1. Releases 1.1 and 1.0 keep their own
# configurations.

include = ["signoff/rangiora_rtx_spares.limits.toml", "signoff/rangiora_rtx.feeds.toml"]
design = "build/eco1/design.json"

# Layout tools at this size take several times their default time
patience = 4

[files]
synth = "build/eco1/synth/rangiora_rtx.v"
def = "build/spares/final/rangiora_rtx.def"
gds = "build/spares/final/rangiora_rtx.gds"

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

# The routed 1.1 layout is the start
# Ports, pins, their order, the outline, every start cell's place, the clock
# tree and the logic are kept. The spare cells are new, and their registers
# are new sinks of the tree on existing leaves. Each listed start flop is the
# successor of a cluster's two registers in its scan chain: its scan input
# moved to a spare register.
[frozen]
start = "build/eco1/final/rangiora_rtx.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
# The successors' names are those of the stage's list spares_successors.txt,
# with each bracket written as [ so that it matches itself.
except = [
  "spare_*",
  "u_ctrl.u_regs.cmd_isn[12]",
  "u_ctrl.u_regs.u_sync_rst.sync_out",
  "u_framer.u_crc.fine_state[22]",
  "u_framer.u_crc.partial[121]",
  "u_framer.u_input.spare_data[223]",
  "u_framer.u_input.spare_data[328]",
  "u_framer.u_input.spare_data[508]",
  "u_framer.u_marker.lower[394]",
  "u_framer.u_marker.remaining[0]",
  "u_framer.u_marker.upper[171]",
  "u_framer.u_marker.window[354]",
  "u_framer.u_options.request[7][59]",
  "u_framer.u_output.frm_data[304]",
  "u_framer.u_output.frm_seq[21]",
  "u_holdback.stage_addr[3]",
  "u_holdback.u_ends.g_conn[14].head_end[10]",
  "u_holdback.u_ends.g_conn[178].head_end[17]",
  "u_holdback.u_ends.g_conn[23].known",
  "u_holdback.u_ends.g_conn[62].head_end[15]",
  "u_holdback.u_ends.g_conn[85].head_end[11]",
  "u_holdback.u_out.g_entry[1].word[62]",
  "u_holdback.u_pointers.g_conn[102].head[1]",
  "u_holdback.u_pointers.g_conn[15].tail[0]",
  "u_holdback.u_pointers.g_conn[203].tail[2]",
  "u_holdback.u_pointers.g_conn[23].head[3]",
  "u_holdback.u_pointers.g_conn[72].tail[1]",
  "u_holdback.u_queue.g_entry[3].word[20]",
  "u_pipe.c1_sack_end[92]",
  "u_pipe.command_conn[2]",
  "u_pipe.command_gen[2]",
  "u_pipe.command_gen[5]",
  "u_pipe.u_append.held_info[38]",
  "u_pipe.u_append.opener_index[79]",
  "u_pipe.u_fetch.fch_seq[6]",
  "u_pipe.u_fetch.g_entry[3].data[58]",
  "u_pipe.u_flags.pending[75]",
  "u_pipe.u_lookup.c8_conn[5]",
  "u_pipe.u_normalizer.c2_cum[1]",
  "u_pipe.u_normalizer.c3_cum[26]",
  "u_pipe.u_scoreboard.c3_word[118]",
  "u_pipe.u_scoreboard.c5_hole[8]",
  "u_pipe.u_tables.g_row[116].tail[3]",
  "u_pipe.u_tables.g_row[200].head[1]",
  "u_pipe.u_tables.g_row[23].tail[3]",
  "u_pipe.u_tables.g_row[88].head[0]",
]
reason = "spare_* are the spare clusters of release 1.2, whose registers hang on existing leaves; each listed start flop has its scan input moved to a spare register"

# Goals of the stage's own size
# The stage adds 71 clusters, 1,226 spare cells with their ties. The trial
# round added 152 more in repair (149 hold buffers on the new scan links and
# 3 slew buffers on the scan enable nets that the spare registers joined), so
# cells added are held to the spares and that allowance with a quarter in
# hand. No start cell may change its size.
[[goal]]
figure = "cells_added"
max = 1416

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# Static IR drop is fed on M7 where the top's M8 straps cross, in the included feed points
[power]
mode = "func"
