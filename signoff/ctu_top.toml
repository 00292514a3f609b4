include = ["signoff/ctu_top.limits.toml", "signoff/ctu_top.bumps.toml"]
design = "designs/ctu_top.json"
patience = 3

[files]
synth = "build/ctu_top/synth/ctu_top.v"
def = "build/ctu_top/final/ctu_top.def"
gds = "build/ctu_top/final/ctu_top.gds"

# MACROS
[[macro]]
name = "ctu_part"
lef = "build/ctu_part/views/ctu_part.lef"
gds = "build/ctu_part/final/ctu_part.gds"
lib = { slow = "build/ctu_part/views/ctu_part_slow.lib", typical = "build/ctu_part/views/ctu_part_typical.lib", fast = "build/ctu_part/views/ctu_part_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# EXTRA BENCH
# Verdicts that the sequence stage sets (no flow, stale, table full),
# updates that overtake a reused key's SYN, also where arrival numbers wrap,
# parked updates that a SYN passes, and their retry answers from the BIST
# flush, in every partition.
[[extra_bench]]
top = "ctu_top_cases_tb"
files = ["tb/ctu_ref_pkg.sv", "tb/ctu_ring_master.sv", "tb/ctu_tb_clocks.sv", "tb/ctu_tb_traffic.sv",
         "tb/ctu_top_cases_tb.sv"]
plusargs = ["+test=cases", "+test=overtake", "+test=wrap", "+test=strand", "+test=mask", "+test=flush"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctu_top/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ctu_top/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctu_top/shift.sdc"]

# PORT BUDGETS
# The scan ports carry nothing in functional use and in BIST, and take the
# budget of their chain's clock there. Chain 7 of each partition and the top's
# last chain (103, with 40 top chains) hold ring flops.
[[timing.port]]
name = ["scan_in[7]", "scan_out[7]", "scan_in[15]", "scan_out[15]", "scan_in[23]", "scan_out[23]", "scan_in[31]", "scan_out[31]", "scan_in[39]", "scan_out[39]", "scan_in[47]", "scan_out[47]", "scan_in[55]", "scan_out[55]", "scan_in[63]", "scan_out[63]", "scan_in[103]", "scan_out[103]"]
modes = ["func", "bist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Every registered port is on scan_clk in shift.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion at the pins, released through the reset synchronizers in the north control and at each engine port"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["bist", "shift"]
reason = "the reset synchronizers have no test bypass, so the resets enter them alone in the test modes too"

[[crossing]]
scheme = "reset"
from = ["ring_rst_q"]
modes = ["func"]
reason = "the ring side's timed reset enters the top ring node's core-side synchronizer, which clears the core side's FIFO pointers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_q"]
modes = ["bist", "shift"]
reason = "the ring node's synchronizers have no test bypass, so the test modes see the same structure"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_req_fifo.wr_gray", "u_ring_node.u_req_fifo.rd_gray", "u_ring_node.u_rsp_fifo.wr_gray", "u_ring_node.u_rsp_fifo.rd_gray", "u_top_regs.traffic_enable"]
reason = "Gray-coded pointers of the top ring node's FIFOs, one bit changing a step, and the traffic-enable bit, a level that the ring side samples to refuse BIST starts"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_req_fifo.words", "u_ring_node.u_rsp_fifo.words"]
reason = "FIFO words, written before the write pointer moves and held until the reader has taken them"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "bist"]
reason = "scan_en is held at 0 outside shift, so each scan_in reaches only the deselected scan leg of its chain's first flop and is never captured; the SDC therefore leaves its setup untimed there"
