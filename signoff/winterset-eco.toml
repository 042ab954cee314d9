# ==========================================================================
# winterset-eco.toml  Sign-off configuration of release 1.2, the counter
# clear made as a functional ECO on the routed database of release 1.1
# ==========================================================================

include = "signoff/winterset.limits.toml"
name    = "winterset-eco"
# The patched copy of the tree, built by make eco-tree
design  = "build/eco/tree/design.json"
patience = 3

# A copy of the build can be judged with -D eco=FOLDER -D results=FOLDER
[vars]
eco     = "build/eco"
results = "build/winterset"

# The synthesis of the patched RTL, and the layout of the ECO stage
[files]
synth = "$eco/synth.v"
def   = "$eco/final.def"
gds   = "$eco/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
# on one core each. On the release 1.2 GDS (run extra-drc-05) all six decks
# ended with 0 errors in 9,416 s, the longest, extra0, in 2 h 15.4 min. The
# main rules still run, and the sign-off prints this setting on every run.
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
reason = "configuration and the held clear request, held by the host until the transfer is acknowledged; the core loads its copy and registers the request on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_bus.snap_index"]
to     = ["u_host.u_core.snap_data"]
reason = "register index held by the host during a snapshot; the core samples on the synchronized snapshot request"

[[crossing]]
scheme = "qualified"
from   = ["u_host.u_core.snap_data", "u_host.u_core.irq_bits"]
reason = "snapshot and interrupt bits held by the core until acknowledged; the host loads them on the synchronized toggle"

# ==========================================================================
# The ECO against release 1.1
# ==========================================================================

# The ECO stage changes the routed database of release 1.1 (read here from
# its DEF, which the sign-off's own reader takes) and keeps its
# ports, pins, outline, placement and clock tree. The two new registers
# hang on existing leaves of their trees, so they are the only new sinks.
[frozen]
start  = "$results/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_host.u_core.clear_q$_DFF_PP0_", "u_host.u_bus.cfg_clear$_DFFE_PP0P_"]
reason = "the core's clear register and the host's held clear request are the ECO's two new registers, each a new sink on an existing leaf net of its clock tree"

# The ECO's own targets. It adds 748 cells of its own (448 clear gates, 63
# strobe buffers, 2 registers and 235 cone cells), and repair may add as
# many again. No start cell moves, and at most the 245 cells of the replaced
# read-data cones may go.
[[goal]]
figure = "cells_added"
max    = 1496

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 245
