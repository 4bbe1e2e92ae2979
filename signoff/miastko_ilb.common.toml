# ==============================================================================
# miastko_ilb.common.toml    sign-off settings shared by every layout
# ==============================================================================

patience = 3

# ------------------------------------------------------------------------------
# Ports beyond the specification's budgets
# ------------------------------------------------------------------------------

# Every port is driven by a BUFx2 and loaded with 5 fF, as the constraints set.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports are timed in both modes once the chains are stitched: against
# their domain's clock in func, against scan_clk in shift.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In shift the functional ports keep their func budgets, against scan_clk.
[[timing.port]]
name      = "req_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "rsp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "lnk*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_link[*].u_tx.write_pointer_gray", "g_link[*].u_tx.read_pointer_gray", "g_link[*].u_rx.received_gray",
          "g_link[*].u_rx.line_pointer", "g_link[*].u_rx.protocol_error", "g_link[*].u_tx.up",
          "g_link[*].u_tx.raise_enable", "g_link[*].u_tx.refused", "g_link[*].u_tx.idle_down",
          "g_link[*].u_tx.ready_down", "u_ring_node.update_request", "u_ring_node.update_acknowledge_core",
          "u_ring_node.config_loaded_core", "u_ring_node.update_rest_core", "u_ring_node.status_request",
          "u_ring_node.status_acknowledge_ring", "u_ring_node.error_clear_q"]
reason = "Gray-coded FIFO pointers and received count, a line pointer that is read only while its link is down and idle, level flags of link state, among them the raise enable, which the core holds until the PHY side answers it, the request, acknowledge and reset flag of the mask handshake, the request and acknowledge of the status handshake, and the protocol-error clear, a level that lasts one ring cycle, each bit through two flops"

[[crossing]]
scheme = "qualified"
from   = ["g_link[*].u_tx.storage"]
reason = "transmit FIFO words, written in the core domain and read by the packer only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.transfer_mask0", "u_ring_node.transfer_mask1"]
reason = "masks held by the ring side for the whole update handshake and loaded in the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.status_hold"]
reason = "status held by the core while its request is high and captured in the ring on the synchronized request"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "phy0_rst_n", "phy1_rst_n", "ring_rst_n"]
reason = "each reset pin is sampled by two plain flops in every domain that it resets, for assertion and release alike"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched after global placement"

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

[[mutants.keep]]
module = "ilb_clock_root"
reason = "the scan clock select and test enable act only in shift mode, which the functional bench does not run, and the scan shift simulation of the netlist exercises them; a root gate held open changes only clock activity"

[[mutants.keep]]
module = "ilb_clock_mux"
reason = "selects scan_clk only in shift mode; the scan shift simulation of the netlist exercises it"
