# ======================================================================
# exchange_analytics_bist.toml : sign-off of the BIST result clear
# ======================================================================

include = [
    "signoff/exchange_analytics.limits.toml",
    "signoff/exchange_analytics.bumps.toml",
]
design = "bist/design.json"

# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------
# The release 1.4 copy with the result clear, and its synthesis; the
# layout is release 1.4's fixed layout with the cells of the clear.
[files]
synth = "build/bist/synth/exchange_analytics.synth.v"
def   = "build/bist/pnr/final.def"
gds   = "build/bist/pnr/final.gds"

# ----------------------------------------------------------------------
# Frozen start
# ----------------------------------------------------------------------
# The start is release 1.4's fixed layout as make rebuilds it. The new
# cells go into free sites, every start cell and the clock tree stay.
[frozen]
start = "build/fix/pnr/final.def"
keep  = ["placement", "pins", "pin_order", "outline", "clock_tree"]

# ----------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------
# The list holds 17 cells (bist/result_clear.eco).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 17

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
