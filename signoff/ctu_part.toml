include = "signoff/ctu_part.limits.toml"
design = "designs/ctu_part.json"

[files]
synth = "build/ctu_part/synth/ctu_part.v"
def = "build/ctu_part/final/ctu_part.def"
gds = "build/ctu_part/final/ctu_part.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The IR check feeds the partition over its M6 supply pins, which is the
# default for a block with supply pins, so [power] names no sources.

# EXTRA BENCH
# Reused keys, updates that overtake a reused key's SYN, also where arrival
# numbers wrap, updates that a SYN passes, and the expiry of a run of parked
# updates, beside the locked bench.
[[extra_bench]]
top = "ctu_part_cases_tb"
files = ["tb/ctu_ref_pkg.sv", "tb/ctu_ring_master.sv", "tb/ctu_tb_clocks.sv", "tb/ctu_tb_traffic.sv",
         "tb/ctu_part_cases_tb.sv"]
plusargs = ["+test=reuse", "+test=overtake", "+test=wrap", "+test=strand", "+test=expiry +parked=21 +timeout=256",
            "+test=expiry +parked=25 +timeout=512", "+test=expiry +parked=10 +timeout=256"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctu_part/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ctu_part/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctu_part/shift.sdc"]

# PORT BUDGETS
# Both sides of every partition port are registered. The derivation of these
# figures is in the plan, section Budgets. The ring-domain scan chain is
# chain 7, and the core-domain chains are 0 to 6.
[[timing.port]]
name = ["ring_*", "scan_in[7]", "scan_out[7]"]
modes = ["func", "bist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["core_*", "upd_*", "vrd_*", "part_id", "scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SCAN
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the interface gives the partition a scan_mode port, but the partition has no clock mux or other test logic that reads it"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["ring_reset_n"]
modes = ["func"]
reason = "the ring side's registered reset enters the core side through the ring node's synchronizer, which has no reset, and clears the core side of the node's FIFOs"

[[crossing]]
scheme = "reset"
from = ["ring_reset_n"]
modes = ["bist"]
reason = "the reset synchronizer has no test bypass, so BIST sees the same structure"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_req_fifo.wr_gray", "u_ring_node.u_req_fifo.rd_gray", "u_ring_node.u_rsp_fifo.wr_gray", "u_ring_node.u_rsp_fifo.rd_gray"]
reason = "Gray-coded pointers of the ring node's request and response FIFOs, one bit changing a step"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_req_fifo.words", "u_ring_node.u_rsp_fifo.words"]
reason = "FIFO words, written before the write pointer moves and held until the reader has taken them"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "strap tied at the top, constant while the chip runs"
