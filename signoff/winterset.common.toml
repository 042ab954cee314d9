# ==========================================================================
# winterset.common.toml  Sign-off settings shared by both speed grades
# ==========================================================================

# Included by signoff/winterset.toml (8.0 ns) and signoff/winterset-133.toml
# (7.5 ns), which judge the same layout and differ only in the core period
# of their modes and design files.

# Kit macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Scan is added by the layout flow
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and stitched after the floorplan"

# The kit's extra DRC rules are left to a run of their own, since they run
# on one core each and add over two hours to the check; each such run on a
# release GDS has its record in runs/ (extra-drc-NN). The main rules still
# run, and the sign-off prints this setting on every run.
[decks]
extra_rules = false

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "host_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, released through their own synchronizers"

# Handshakes between the host and core domains
[[crossing]]
scheme = "synchroniser"
from   = ["u_host.u_bus.cfg_req", "u_host.u_bus.irq_ack", "u_host.u_bus.snap_req", "u_host.u_core.cfg_ack", "u_host.u_core.irq_req", "u_host.u_core.snap_ack"]
reason = "toggle request and acknowledge of the configuration transfer, the register snapshot and the interrupt, each through a sync_cell"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_bus.cfg_enable", "u_host.u_bus.cfg_lock", "u_host.u_bus.cfg_corr", "u_host.u_bus.cfg_lane", "u_host.u_bus.cfg_clear"]
reason = "configuration and the held clear request, held by the host from a host_clk cycle before the request toggle until the transfer is acknowledged; two core stages follow them while the synchronized toggle shows no transfer, and the core loads its copy and registers the request from the second on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_bus.snap_index"]
to     = ["u_host.u_core.snap_stage_q"]
reason = "register index held by the host during a snapshot; the core samples on the synchronized snapshot request"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_core.snap_data", "u_host.u_core.irq_bits"]
reason = "snapshot and interrupt bits held by the core until acknowledged; the host loads them on the synchronized toggle"
