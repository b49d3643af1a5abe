# PKTZ sign-off, common to both outlines

design = "design.json"
patience = 4

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/pktz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pktz_shift.sdc"]

# Scan ports in functional mode carry the chain ends of each clock domain. The
# specification gives them a budget only in shift, so they take the raster
# input's here (the fabric and ring chains' SDC delays are longer still).
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# scan chains are stitched in the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after floorplan, the chains are stitched by location after global placement and ordered along the clock tree once it is built"

# register handshake, ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.reg_req"]
reason = "request level of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_we", "u_ring_node.response_addr", "u_ring_node.reg_wdata"]
reason = "access held stable while the request is high and sampled only after its synchronizer; synthesis merges the register address into the equal bits of the response address, which load in the same cycle"

# register handshake, core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_config.reg_ack"]
reason = "acknowledge level of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_config.reg_err", "u_config.reg_rdata"]
reason = "answer held stable while the acknowledge is high and sampled only after its synchronizer"

# resets and straps
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port enters its domains through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so the tester controls the resets in shift"

[[crossing]]
scheme = "static"
from = ["ring_node_id"]
reason = "board strap that tells the two instances apart; it never changes while the ring clock runs"

# ports the engine does not need
[[allow]]
what = "unread_input"
names = ["s_raster_tkeep"]
reason = "every raster line starts on a beat boundary and the padding after a short last beat is never read, so tkeep carries nothing the engine uses"

# power from the workload's window of eight 4:2:2 10-bit streams sent line by
# line, after four ring capacities of payload
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"
