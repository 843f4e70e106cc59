# ----------------------------------------------------------------------------
# rre_eco1.toml : sign-off of revision 2, the saturation status
# ----------------------------------------------------------------------------

include = ["signoff/rre.limits.toml", "signoff/rre_power.toml"]
name    = "rre-eco1"
design  = "eco/rre_eco1.json"

# The layout reads the kit's own technology and cell LEF, whose via rules its DEF names, so sign-off reads the same.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
       "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# The synthesized netlist is that of revision 2, laid out afresh in the release's outline.
[files]
synth = "build/rre_eco1/synth/rre.v"
def   = "build/rre_eco1/final.def"
gds   = "build/rre_eco1/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/rre_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rre_shift.sdc"]

# ============================================================================
# Ports
# ============================================================================

# The chain ports serve only in shift. In the functional mode they keep the budget of the neighbouring block's ports.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
to     = ["u_memory_reset_sync.first_stage"]
modes  = ["func"]
reason = "the parameter memory's pin registers take the core reset synchronously, through a two-flop synchronizer without reset"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each reset pin asserts asynchronously and is released through a two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so each pin drives the resets of its domain directly while the chains shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request", "u_csr.acknowledge"]
reason = "the request and acknowledge levels of the four-phase handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.second_stage", "u_axi_reset.second_stage"]
reason = "the reset state of each domain, into a two-flop synchronizer of the other that resets to other side in reset"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.second_stage"]
modes  = ["func"]
reason = "the core reset also clears the AXI side's view of it at once, so that the AXI port takes nothing from the fall of rst_n, and the view's two axi_clk flops release it"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.hold_write", "u_bridge.hold_addr", "u_bridge.hold_wdata", "u_bridge.hold_wstrb", "u_csr.read_data"]
reason = "held still for the whole handshake and read only behind the synchronized request or acknowledge"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the port answers only OKAY or SLVERR, whose low response bit is 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is a whole word, so the byte address bits [1:0] are ignored"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after the first placement"

# ============================================================================
# Cloned registers
# ============================================================================

# The layout clones the fraction, phase and channel-index pipeline registers from placed timing, so any of them may
# have copies in the final netlist. Run R07 found the check's random runs apart from the RTL behind the copies alone,
# while each copy shares its register's D, clock gate and reset, and the build's equivalence proof pairs every copy
# with its register and proves the cloned netlist equal to the RTL.
[[retimed]]
registers = ["u_sequencer.chan_s0", "u_reader.chan_s1", "u_reader.mu_s1", "u_reader.mu_s2", "u_reader.p0_s1",
             "u_reader.p0_s2", "u_interp.mu_s3", "u_interp.mu_s4", "u_interp.mu_s5", "u_rotator.p0_s3",
             "u_rotator.p0_s4"]
reason    = "the layout clones these registers, and the build's equivalence proof pairs each copy with its register"

# ============================================================================
# Coverage
# ============================================================================

[[coverage.exclude]]
module = "csr_block"
text   = ["default: begin"]
reason = "the handshake state has three codes, resets to idle and is never assigned the fourth"

[[coverage.exclude]]
module = "epoch_mac"
text   = ["if (fits_48) result = rounded[47:0];", "else result = rounded[69] ? 48'h8000_0000_0000"]
reason = "the 48-bit saturation serves p1 and p2 only, and |K d| / 2^23 stays below 2^47 for every K < 2^31 and |d| <= 2^39"
