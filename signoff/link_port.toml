include = "signoff/link_port.limits.toml"
design = "designs/link_port.json"

[files]
synth = "build/link_port/1_synth.v"
odb = "build/link_port/final.odb"
gds = "build/link_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/link_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_port.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset: it clears the first stage of u_core_reset_sync at once, and the second stage takes the assertion and the release at a core_clk edge"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
modes = ["func"]
reason = "rx reset: it clears the first stages of u_rx_reset_sync on rx_clk and u_rx_reset_core_sync on core_clk at once, and each second stage takes the assertion and the release at an edge of its clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n"]
modes = ["shift"]
reason = "resets are held released while the chains shift, so the synchronizers' first stages, which have no scan twin and stay out of the chains, hold 1; the second stages are scan registers and shift with the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray_q*"]
to = ["u_rx_fifo.u_write_pointer_sync.stage1_q[*]_reg"]
gated_by = ["u_core_control.link_receive_q*"]
reason = "Gray-coded RX FIFO write pointer, one bit changes per write. The link restart hold clears this synchronizer with the read side until the write side is released"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.read_gray_q*"]
to = ["u_rx_fifo.u_read_pointer_sync.stage1_q[*]_reg"]
gated_by = ["u_rx_control.u_link_receive_sync.s*"]
reason = "Gray-coded RX FIFO read pointer, one bit changes per read. The link restart hold clears this synchronizer with the write side"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_training.locked*", "u_rx_write_control.error*"]
to = ["u_link_status.u_locked_sync.stage1_q_reg", "u_link_status.u_error_sync.stage1_q[*]_reg"]
reason = "locked flag and sticky error flags, levels that change at most once per training or reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_control.rx_train*", "u_core_control.link_receive*"]
to = ["u_rx_control.u_train_sync.stage1_q_reg", "u_rx_control.u_link_receive_sync.stage1_q_reg"]
reason = "RX training mode and the link restart hold, levels held for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.entry_q[*]_reg"]
to = ["u_rx_output.up_flit*"]
reason = "FIFO words, read only after the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_rx_training.lane_offset*"]
to = ["u_link_status.st_lane_offset*"]
reason = "lane offsets, static while locked and loaded only after the locked flag has passed its synchronizer"

# core-side budgets, derived in doc/spec.rst from the top's input registers and output flops
[[timing.port]]
name = ["up_ready", "dn_valid", "dn_flit", "core_run", "cfg_rx_train", "cfg_tx_train", "scan_in"]
modes = ["func"]
input_ns = [0.025, 0.3]

[[timing.port]]
name = ["up_valid", "up_flit", "dn_credit", "st_rx_locked", "st_rx_error", "st_lane_offset", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# full-load window of the workload run; its halted idle window (idle_start_ns to idle_end_ns) gives the idle ratio
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow puts where a scan chain changes clock root; each closes on the capturing flop's edge in the shift mode, and its scan input is deselected in the functional mode"

# a core reset in each phase of a link cycle, in the reset_traffic run, catches the lane launch registers taking
# the reset at every edge again
[[fault]]
patch = "tests/cases/faults/tx_launch_reset.patch"
fails = "bench"

# the status offsets against the trained skews in every core cycle, through retraining and each reset, and
# flits held in a full rx fifo and a full tx queue
[[extra_bench]]
top = "link_port_gate_tb"
files = ["tests/bench/link_port_gate_tb.sv"]
inc = []
defines = []
plusargs = ["+test=status_retrain", "+test=status_resets", "+test=queues_full", "+test=tx_marker_phase", "+test=reset_edges",
            "+test=rx_reset_split"]
timescale = "1ns/1ps"
