# Greylock-DBE ECOs: the parts of the sign-off configuration that every
# ECO level shares, in its sign-off run and its extra-rule DRC run

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain of group 3 passes from the core clock branch to the link clock branch"

# Code that no input reaches
[[coverage.exclude]]
module = "fft_twiddle"
text = ["real_value[16] != real_value[15]", "imaginary_value[16] != imaginary_value[15]", "16'h8000 : 16'h7fff"]
reason = "the twiddle inputs stay within the filterbank's output range of +/-2^14, which the halving butterflies never grow, so a product with a unit-modulus twiddle never leaves 16 bits and the saturation never acts"

[[coverage.exclude]]
module = "command_parser"
text = ["default: state <= HEADER;"]
reason = "the state register holds one of six codes in three bits, and no input loads the two spare codes"

[[coverage.exclude]]
module = "command_parser"
text = ["default: ;"]
reason = "register addresses other than 0 to 2 are rejected as bad before the register write, so the default item is never reached"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link_bridge.u_command_fifo.read_gray", "u_link_bridge.u_command_fifo.write_gray", "u_link_bridge.u_crossing_reset.core_request", "u_link_bridge.u_crossing_reset.link_request", "u_link_bridge.u_crossing_reset.u_core_request_sync.sync_out", "u_link_bridge.u_crossing_reset.u_link_request_sync.sync_out", "u_link_bridge.u_readout_crossing.publish_count[8]", "u_link_bridge.u_readout_crossing.publish_gray", "u_link_bridge.u_readout_crossing.read_gray"]
reason = "Gray-coded pointers of the command FIFO and the readout buffer, and the crossing reset's requests and acknowledges, each through a synchronizer of its own; the published pointer's top bit is its Gray code's top bit"

[[crossing]]
scheme = "qualified"
from = ["u_link_bridge.u_command_fifo.entry"]
reason = "command FIFO words are read only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
to = ["u_link_reset_sync.first", "u_link_reset_sync.second"]
modes = ["func"]
reason = "the link reset pin into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first", "u_core_reset_sync.second"]
modes = ["func"]
reason = "the core reset pin into its synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
modes = ["capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset directly and changes it only with the clock stopped"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.second"]
reason = "the synchronized core reset carried into the link domain through a synchronizer of its own"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_test_clock_control.phase"]
reason = "the shift phase counter takes the reset pin directly; it selects root gates only in shift, where the tester releases reset with core_clk held"
