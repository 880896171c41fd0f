include = ["signoff/chervil_xb.limits.toml"]
design = "designs/chervil_xb_eco.json"

# SRAM macros inside the row tiles
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

# Hardened tiles, the row tile as its floor stage left it
[[macro]]
name = "xb_row_tile"
lef = "build/flow/xb_row_tile_eco/views/xb_row_tile.lef"
gds = "build/flow/xb_row_tile_eco/views/xb_row_tile.gds"
lib = { slow = "build/flow/xb_row_tile_eco/views/xb_row_tile_SS.lib", typical = "build/flow/xb_row_tile_eco/views/xb_row_tile_TT.lib", fast = "build/flow/xb_row_tile_eco/views/xb_row_tile_FF.lib" }
report = "build/signoff/xb_row_tile_eco/report.json"

[[macro]]
name = "xb_col_tile"
lef = "build/flow/xb_col_tile/views/xb_col_tile.lef"
gds = "build/flow/xb_col_tile/views/xb_col_tile.gds"
lib = { slow = "build/flow/xb_col_tile/views/xb_col_tile_SS.lib", typical = "build/flow/xb_col_tile/views/xb_col_tile_TT.lib", fast = "build/flow/xb_col_tile/views/xb_col_tile_FF.lib" }

# Scan ports in the functional mode
# Sign-off searches crossings in the functional mode only. test_mode, which passes the raw
# reset pins to the reset stages in the shift mode, is held low there.
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
reason = "scan_en is held low in the functional mode, so every chain's first flop takes its functional input and scan_in reaches no flop; the tiles' timing views cannot show their scan muxes"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "held constant in each mode by the tester"

# Resets
# In the shift mode test_mode passes both reset pins straight to the reset flops, where
# the shift SDC times them as tester inputs.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "reg_rst_n"]
reason = "test_mode bypasses the synchronisers in the shift mode, and the shift SDC times both pins as tester inputs on their own clocks"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "each pin may change at any time, and each reaches its domain only through a two-flop synchroniser, for assertion and release alike"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.reg_request", "u_reg_bridge.core_ack"]
reason = "four-phase level request and acknowledge between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.command_*", "u_reg_bridge.core_rdata"]
reason = "command and read data are held stable while the request or acknowledge that qualifies them is high"

# Register port: the widest register is 16 bits (DROPS) and the widest writable field three
# (SHIFT), and unused bits read zero and ignore writes (interface description, Registers).
[[allow]]
what = "constant_output"
names = ["csr_rdata[16]", "csr_rdata[17]", "csr_rdata[18]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[22]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "bits above the widest register read zero"

[[allow]]
what = "unread_input"
names = ["csr_wdata[3]", "csr_wdata[4]", "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "writes are ignored above the three bits of SHIFT"

# Coverage
[[coverage.exclude]]
module = "xb_row_tile"
text = ["else if (stat_addr[5:3] == 3'b001)"]
reason = "the register bridge drives stat_addr[5:3] only with 000 (FREE) or 001 (DROPS) when stat_addr[6] is set, so the row tile's read-zero case for the other selects is not reachable from chervil_xb"

[[mode]]
name = "func"
sdc = ["flow/sdc/chervil_xb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/chervil_xb.shift.sdc"]

# The top's own layout is the base revision's, and its GDS takes the ECO row tile's. The
# tiles are black boxes in the top's synthesis, so its netlist does not change either.
[files]
synth = "build/flow/chervil_xb/1_synth.v"
odb = "build/flow/chervil_xb/9_final.odb"
gds = "build/flow/chervil_xb_eco/9_final.gds"

[frozen]
start = "build/flow/chervil_xb/9_final.odb"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 200

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the top's own chains on the placed database"

# Port budgets beyond the specification's interfaces
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
