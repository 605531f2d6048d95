# ======================================================================
# exchange_analytics_fix.toml : sign-off of the metal-only fix
# ======================================================================

include = [
    "signoff/exchange_analytics.limits.toml",
    "signoff/exchange_analytics.bumps.toml",
]
design = "fix/design.json"

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------
# The design is the release 1.4 copy and its synthesis; the layout is
# release 1.3's with the outlier enables wired from its spare cells.
[files]
synth = "build/fix/synth/exchange_analytics.synth.v"
def   = "build/fix/pnr/final.def"
gds   = "build/fix/pnr/final.gds"

# ----------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------
# The start is release 1.3's final layout as make rebuilds it. Only the
# wiring changes: every cell and the fill stay, and the held layers are
# those of the front end, M1 and M5 to M9 with their vias. The check
# counts a VIA12 as a change of M1, since its bottom pad is drawn there,
# and a spare's pins are on M1, so the 35 nets whose VIA12s changed are
# excepted by name. A name that matches no change fails the check, and so
# does an M1 change on any other net.
[frozen]
start  = "build/spares/pnr/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["_01361_", "_15965_", "_27743_", "_41515_", "_43826_", "clknet_0__17801__centre_11",
          "clknet_0__17803__centre_11", "clknet_leaf_2__17809_", "eco_fr_net_read_d_0",
          "eco_fr_net_read_d_1", "fix_enable_d_0", "fix_enable_d_1", "fix_enable_far_0",
          "fix_enable_far_1", "fix_enable_n_0", "fix_enable_n_1", "fix_enable_select",
          "fix_hold_select", "fix_match", "fix_match_n", "fix_read_d_0", "fix_read_d_1",
          "fix_read_select_n", "fix_read_term_0", "fix_read_term_1", "fix_stage_valid_d",
          "fix_write_select", "net2785", "net335", "net4154", "net6722", "spare_c25_lo",
          "spare_c35_lo", "spare_outlier_lo", "spare_regfile_lo"]
reason = "these nets of the fix list gain or lose a VIA12 at a pin, whose M1 pad lies inside the cell's M1 pin; the merged M1 of both GDS files is equal (make fix-masks), and every other net keeps M1"

# ----------------------------------------------------------------------
# Fix targets
# ----------------------------------------------------------------------
# No cell added, removed, moved or resized, and no net rerouted beyond
# the 37 that the fix list touches
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 37

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan"

# Scan stitching puts one lockup latch where a chain passes from clk to
# reg_clk, open while the launching clock is low.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch between the clk and reg_clk parts of a scan chain"

# ----------------------------------------------------------------------
# Reserved inputs
# ----------------------------------------------------------------------
# Bits 43:32 of every event word are reserved and ignored.
[[allow]]
what   = "unread_input"
names  = ["event*_data[32]", "event*_data[33]", "event*_data[34]", "event*_data[35]",
          "event*_data[36]", "event*_data[37]", "event*_data[38]", "event*_data[39]",
          "event*_data[40]", "event*_data[41]", "event*_data[42]", "event*_data[43]"]
reason = "reserved bits of the event word, which the engine ignores"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------
# Shift mode only shifts the scan chains, whose paths are not searched for
# crossings, so every entry serves the functional mode.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, into the two-stage reset synchronizer u_rst_sync"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func"]
reason = "register-port reset pin, into the two-stage reset synchronizer u_reg_rst_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.xreq_level"]
reason = "request level of the four-phase register handshake, reg_clk to clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_file.xack_level", "u_reg_file.xactive_level"]
reason = "acknowledge and active levels of the four-phase register handshake, clk to reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.xwrite", "u_reg_port.xaddr", "u_reg_port.xwdata"]
reason = "holding registers, loaded only while idle and stable while the request level is high"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.xrdata"]
reason = "read data, stable while the acknowledge level is high"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------
# The feed points under the bumps are in exchange_analytics.bumps.toml,
# which flow/power_sources.tcl generates from the power grid.
[power]
workload = "test=workload"
mode     = "func"
