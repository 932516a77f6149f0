include = "signoff/link_bridge.limits.toml"
design = "designs/link_bridge.json"

[files]
synth = "build/link_bridge/1_synth.v"
odb = "build/link_bridge/final.odb"
gds = "build/link_bridge/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/link_bridge.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_bridge.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_port*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis, through the partitions' scan_in and scan_out pins; the RTL ties the top's scan_out[7:4] low, leaves its scan_in[7:4] unread and chains the partitions' scan pins straight from one to the next, and the flow joins them anew, each top chain through one chain of two partitions and a lockup latch behind each, then through the top's own flops; a partition reads scan_in only with scan_en high"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n"]
modes = ["func"]
reason = "resets into the hardened partitions: each partition releases core_rst_n and rx_rst_n through reset synchronizers of its own, on core_clk and on rx_clk, which the partition's own sign-off checks as reset crossings"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset: it clears the first stages of u_core_reset_sync on core_clk and u_ahb_core_reset_sync on hclk at once, and each second stage takes the assertion and the release at an edge of its clock"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "AHB reset: it clears the first stage of u_ahb_reset_sync at once, and the second stage takes the assertion and the release at an hclk edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
to = ["u_port*.core_rst_n", "u_port*.rx_rst_n"]
modes = ["shift"]
reason = "resets into the hardened partitions, which stay released while the chains shift; the partitions' own sign-off checks their reset synchronizers in this mode"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "resets are held released while the chains shift, so the synchronizers' first stages, which have no scan twin and stay out of the chains, hold 1; the second stages are scan registers and shift with the chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request*", "u_registers.acknowledge*"]
to = ["u_request_sync.stage1_q_reg", "u_ahb.u_acknowledge_sync.stage1_q_reg"]
reason = "request and acknowledge of the four-phase register handshake, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.address*", "u_ahb.write*"]
reason = "transfer address, direction and write data, held on hclk from the start of a transfer to the start of the next, through hresetn, and used only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data*"]
to = ["u_ahb.hrdata*"]
reason = "read data, held on core_clk from one performed read to the next, through a core reset, and taken only after the synchronized acknowledge"

[[macro]]
name = "link_port"
lef = "build/link_port/link_port.lef"
gds = "build/link_port/final.gds"
lib = { slow = "build/link_port/link_port_SS.lib", typical = "build/link_port/link_port_TT.lib", fast = "build/link_port/link_port_FF.lib" }

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.025, 0.3]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[coverage.exclude]]
module = "fakeregfile_128x64"
text = ["if (collision) begin"]
reason = "interlocks A and B keep every release-buffer entry from being read at the edge at which it is written (rule D in doc/spec.rst, checked by model/release_pipeline.m); the model's X on that read stays as a trap that would corrupt a flit that the bench checks"

[[coverage.exclude]]
module = "input_queue"
text = ["if (push && valid_q[1]) begin"]
reason = "up_ready is space_next registered, and space_next is 0 in any cycle that ends with both entries held unless that cycle pushes into a full queue itself, so from reset on no flit meets a full queue, popped or not"

# full-load window of the workload run; its halted idle window (idle_start_ns to idle_end_ns) gives the idle ratio
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite: the slave takes a transfer on htrans[1] alone; htrans[0] tells a sequential from a non-sequential transfer, and this slave answers both alike, one single word at a time"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow puts where a scan chain changes clock root; each closes on the capturing flop's edge in the shift mode, and its scan input is deselected in the functional mode"

# ratio bits of every domain, the address map with its error responses, the tx pattern phase after a core reset
# that ends inside an rx reset, release slots, resets at random phases, reads that meet a core reset, a write as the
# first transfer after power-up, and ratio writes that meet hresetn
[[extra_bench]]
top = "link_bridge_boundary_tb"
files = ["tests/bench/link_bridge_boundary_tb.sv"]
inc = []
defines = []
plusargs = ["+test=ratio_bits", "+test=address_map", "+test=tx_restart", "+test=release_slot", "+test=reset_edges", "+test=reset_read",
            "+test=write_first", "+test=reset_write"]
timescale = "1ns/1ps"
