# Port partition: implementation settings for sign-off
include = "signoff/tsch_port.limits.toml"
design = "designs/tsch_port.json"

# The final netlist runs as eight copies inside the top's bench. One random
# run took 18 of its 20 minutes beside other runs, and another gave no
# verdict within 20 minutes beside three other sign-off runs. The partition's
# sign-off now runs beside the top's layout.
patience = 3

[files]
synth = "build/tsch_port/synth/tsch_port.v"
def = "build/tsch_port/6_final.def"
gds = "build/tsch_port/6_final.gds"

# Core-side and ring ports are registered on both sides; the partition takes
# the share of the period that the top leaves it. The port interfaces count
# from the clock at the pin, so that the partition's own hold repair pads the
# rx inputs.
[[timing.port]]
name = "*"
input_ns = [0.06, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rx_*"
input_ns = [0.06, 1.12]
against = "pin"

[[timing.port]]
name = "tx_*"
output_ns = [0.0, 1.12]
against = "pin"

[[mode]]
name = "func"
sdc = ["sdc/tsch_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/tsch_port.shift.sdc"]

# The partition is tested where it stands, inside the top's bench, so the
# macros of the rest of the block need their simulation models here.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; the RTL ties scan_out low"

# Clock-domain crossings. port_clk, core_clk and ring_clk are asynchronous to
# each other; every crossing goes through a tsch_sync or is held stable under
# a synchronized pointer, request or toggle.

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.*", "u_port_reset_sync.*", "u_ring_reset_sync.*"]
modes = ["func"]
reason = "each domain's reset is asserted at once and released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.write_gray", "u_rx_fifo.read_gray", "u_tx_fifo.commit_gray", "u_tx_fifo.read_gray"]
gated_by = ["u_fifo_reset.port_flag", "u_fifo_reset.core_side_reset", "u_fifo_reset.u_core_flag_sync.q", "u_fifo_reset.u_port_ack_sync.q"]
reason = "FIFO pointers in Gray code, one bit changing per step, each bit through a tsch_sync; the FIFO reset handshake clears the stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_counters.rx_packets_gray", "u_counters.rx_drops_gray", "u_counters.rx_aborts_gray",
        "u_counters.tx_packets_gray", "u_counters.grants_gray"]
reason = "port counters in Gray code, read by the ring node's register file through a tsch_sync per bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_reset.core_flag", "u_fifo_reset.port_flag", "u_fifo_reset.port_held",
        "u_fifo_reset.core_flag_cleared", "u_fifo_reset.port_flag_cleared"]
reason = "FIFO reset handshake: each flag and acknowledge is a level that waits for the other side's answer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_frame_node.request", "u_ring_node.u_frame_node.acknowledge", "u_ring_node.u_frame_node.ring_active"]
reason = "ring node four-phase request and acknowledge between ring_clk and core_clk, and the frame flag that wakes the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_return.request", "u_credit_return.acknowledge"]
gated_by = ["u_fifo_reset.port_flag", "u_fifo_reset.core_side_reset", "u_fifo_reset.u_core_flag_sync.q", "u_fifo_reset.u_port_ack_sync.q"]
reason = "credit report request and acknowledge between port_clk and core_clk; the FIFO reset handshake clears the stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.abort_gray"]
gated_by = ["u_fifo_reset.u_core_flag_sync.q"]
reason = "count of the aborts that the rx FIFO's core side loads for ing_, in Gray code with one bit changing per step, each bit through a tsch_sync; the core flag of the FIFO reset handshake clears the stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.update"]
gated_by = ["u_fifo_reset.port_flag", "u_fifo_reset.core_side_reset", "u_fifo_reset.u_core_flag_sync.q", "u_fifo_reset.u_port_ack_sync.q"]
reason = "configuration update toggle, raised after each write to the map or the rewrite table; the FIFO reset handshake clears the stages"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.data", "u_rx_fifo.meta"]
reason = "rx FIFO words, read on core_clk only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_fifo.data", "u_tx_fifo.meta"]
reason = "tx FIFO words, read on port_clk only below the synchronized commit pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_frame_node.frame", "u_ring_node.u_frame_node.response_data",
        "u_ring_node.u_frame_node.response_error"]
reason = "ring frame and register response, held stable while the synchronized request or acknowledge is up"

[[crossing]]
scheme = "qualified"
from = ["u_credit_return.report_path", "u_credit_return.report_count"]
reason = "credit report, held stable while the synchronized request is up"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.tx_hop", "u_ring_node.map_hop", "u_ring_node.map_enable", "u_ring_node.tx_hop_written"]
reason = "HopID map, rewrite table and the flags of rewrite entries written since the core reset, copied two port cycles after the synchronized update toggle changes"
