include = ["signoff/chervil_xb.limits.toml", "signoff/chervil_xb.flow.toml"]
design = "design.json"

# SRAM macros inside the row tiles
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# Hardened tiles
[[macro]]
name = "xb_row_tile"
lef = "build/flow/xb_row_tile/views/xb_row_tile.lef"
gds = "build/flow/xb_row_tile/views/xb_row_tile.gds"
lib = { slow = "build/flow/xb_row_tile/views/xb_row_tile_SS.lib", typical = "build/flow/xb_row_tile/views/xb_row_tile_TT.lib", fast = "build/flow/xb_row_tile/views/xb_row_tile_FF.lib" }

[[macro]]
name = "xb_col_tile"
lef = "build/flow/xb_col_tile/views/xb_col_tile.lef"
gds = "build/flow/xb_col_tile/views/xb_col_tile.gds"
lib = { slow = "build/flow/xb_col_tile/views/xb_col_tile_SS.lib", typical = "build/flow/xb_col_tile/views/xb_col_tile_TT.lib", fast = "build/flow/xb_col_tile/views/xb_col_tile_FF.lib" }

# Test mode
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "test_mode passes the raw reset pins to the reset stages so that scan capture controls them"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held constant in each mode by the tester"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asserted asynchronously at the pins, each released through a two-flop synchroniser in its own domain"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.reg_request", "u_reg_bridge.core_ack"]
reason = "four-phase level request and acknowledge between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.command_*", "u_reg_bridge.core_rdata"]
reason = "command and read data are held stable while the request or acknowledge that qualifies them is high"

# Coverage
[[coverage.exclude]]
module = "xb_row_tile"
text = ["else if (stat_addr[5:3] == 3'b001)"]
reason = "the register bridge drives stat_addr[5:3] only with 000 (FREE) or 001 (DROPS) when stat_addr[6] is set, so the row tile's read-zero case for the other selects is not reachable from chervil_xb"
