# ----------------------------------------------------------------
# fold_engine.toml: sign-off configuration of the fold engine
# ----------------------------------------------------------------

include = "signoff/fold_engine.limits.toml"
design  = "design.json"

# The KLayout deck takes over its 90-minute time-out on this 7.8 mm2 die
# (56 minutes reached two thirds of the deck): every time-out is tripled
patience = 3

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

# The kit's density rules run in DRC too, on the metal fill of the flow
[decks]
density = true

# ================================================================
# Modes
# ================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ================================================================
# Macros
# ================================================================

# The layout's run-time LEF of the SRAM, with antenna gate areas on its
# inputs, so that the antenna check sees the nets into the macro
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# ================================================================
# Timing
# ================================================================

# Functional ports keep their functional budgets while the chains shift
[[timing.port]]
name     = ["in_*"]
modes    = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name      = ["out_*"]
modes     = ["shift"]
output_ns = [0.0, 4.1]

[[timing.port]]
name      = ["profile_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan ports, a quarter of the 40 ns shift period each way. The functional
# mode keeps their hold check and cuts their setup.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name   = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "The SRAM's Liberty limits these pins to 0.04 ns, its largest characterized slew, which no cell meets. The SDC's design limit of 0.5 ns holds them instead, the limit that the macro gives its other inputs."

# ================================================================
# Crossings
# ================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "Outside resets, asserted asynchronously and released by two-flop reset synchronizers, one on their own clock and one on the other clock for the register port crossing. In test, test_mode bypasses the synchronizers."

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_port*access_request"]
reason = "Request level of the register port, through a two-flop synchronizer into the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_bus*access_acknowledge"]
reason = "Acknowledge level of the register port, through a two-flop synchronizer back into the cfg_clk domain"

[[crossing]]
scheme = "qualified"
from   = ["u_config_port*access_write", "u_config_port*access_address", "u_config_port*access_write_data"]
reason = "Held from before the request rises until the acknowledge has returned, and captured on clk only at the rise of the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_bus*access_read_data"]
reason = "Held from before the acknowledge rises until the next access, and captured on cfg_clk only when the synchronized acknowledge is seen"

# ================================================================
# Scan
# ================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the flops after the floorplan, and the chains are stitched by location after global placement. Functional mode holds scan_en and test_mode at 0, and test_mode only opens the clock gates and bypasses the reset synchronizers for scan."

# ================================================================
# Coverage
# ================================================================

[[coverage.exclude]]
module = "register_bus"
text   = ["default: state <= IDLE;"]
reason = "The access state has three codes in two bits, and no input leads to the fourth"

# ================================================================
# Structure
# ================================================================

[[allow]]
what   = "unread_input"
names  = ["cfg_address[0]", "cfg_address[1]"]
reason = "Registers are 32-bit words, so the register port ignores the byte offset in cfg_address[1:0] (interface, section 6.2)"

# ================================================================
# Release 1.1 goals
# ================================================================

# Release 1.1: standard-cell power at the workload's activity, the
# SRAMs' assumed 8 mW each left out
[[goal]]
figure = "standard_cell_power_mw"
value  = "power_mw - macro_power_mw"
max    = 90.0

# Release 1.1: standard-cell area
[[goal]]
figure = "cell_area_um2"
max    = 1230000

# Release 1.1: signal wire length
[[goal]]
figure = "wire_length_um"
max    = 6200000

# Release 1.1: setup at the slow corner, both modes
[[goal]]
figure = "setup_slack_func_ss_100C_1v60_ns"
min    = 0.50

[[goal]]
figure = "setup_slack_shift_ss_100C_1v60_ns"
min    = 0.50

# Release 1.1: hold at every corner and mode
[[goal]]
figure = "hold_slack_ns"
min    = 0.10

# ================================================================
# Power
# ================================================================

# The run feeds the met5 straps at their west and east ends only, where the
# top's grid joins them, so that the drop along met5 stays inside the block's
# share. The points below lie 2 um inside each strap end.
[power]
# Generated by scripts/power_sources.py from the routed DEF
sources.VDD = [["met5", 12.12, 1724.48], ["met5", 4506.92, 1724.48], ["met5", 12.12, 1697.28], ["met5", 4506.92, 1697.28], ["met5", 12.12, 1670.08], ["met5", 4506.92, 1670.08], ["met5", 12.12, 1642.88], ["met5", 4506.92, 1642.88], ["met5", 12.12, 1615.68], ["met5", 4506.92, 1615.68], ["met5", 12.12, 1588.48], ["met5", 4506.92, 1588.48], ["met5", 12.12, 1561.28], ["met5", 4506.92, 1561.28], ["met5", 12.12, 1534.08], ["met5", 4506.92, 1534.08], ["met5", 12.12, 1506.88], ["met5", 4506.92, 1506.88], ["met5", 12.12, 1479.68], ["met5", 4506.92, 1479.68], ["met5", 12.12, 1452.48], ["met5", 4506.92, 1452.48], ["met5", 12.12, 1425.28], ["met5", 4506.92, 1425.28], ["met5", 12.12, 1398.08], ["met5", 4506.92, 1398.08], ["met5", 12.12, 1370.88], ["met5", 4506.92, 1370.88], ["met5", 12.12, 1343.68], ["met5", 4506.92, 1343.68], ["met5", 12.12, 1316.48], ["met5", 4506.92, 1316.48], ["met5", 12.12, 1289.28], ["met5", 4506.92, 1289.28], ["met5", 12.12, 1262.08], ["met5", 4506.92, 1262.08], ["met5", 12.12, 1234.88], ["met5", 4506.92, 1234.88], ["met5", 12.12, 1207.68], ["met5", 4506.92, 1207.68], ["met5", 12.12, 1180.48], ["met5", 4506.92, 1180.48], ["met5", 12.12, 1153.28], ["met5", 4506.92, 1153.28], ["met5", 12.12, 1126.08], ["met5", 4506.92, 1126.08], ["met5", 12.12, 1098.88], ["met5", 4506.92, 1098.88], ["met5", 12.12, 1071.68], ["met5", 4506.92, 1071.68], ["met5", 12.12, 1044.48], ["met5", 4506.92, 1044.48], ["met5", 12.12, 1017.28], ["met5", 4506.92, 1017.28], ["met5", 12.12, 990.08], ["met5", 4506.92, 990.08], ["met5", 12.12, 962.88], ["met5", 4506.92, 962.88], ["met5", 12.12, 935.68], ["met5", 4506.92, 935.68], ["met5", 12.12, 908.48], ["met5", 4506.92, 908.48], ["met5", 12.12, 881.28], ["met5", 4506.92, 881.28], ["met5", 12.12, 854.08], ["met5", 4506.92, 854.08], ["met5", 12.12, 826.88], ["met5", 4506.92, 826.88], ["met5", 12.12, 799.68], ["met5", 4506.92, 799.68], ["met5", 12.12, 772.48], ["met5", 4506.92, 772.48], ["met5", 12.12, 745.28], ["met5", 4506.92, 745.28], ["met5", 12.12, 718.08], ["met5", 4506.92, 718.08], ["met5", 12.12, 690.88], ["met5", 4506.92, 690.88], ["met5", 12.12, 663.68], ["met5", 4506.92, 663.68], ["met5", 12.12, 636.48], ["met5", 4506.92, 636.48], ["met5", 12.12, 609.28], ["met5", 4506.92, 609.28], ["met5", 12.12, 582.08], ["met5", 4506.92, 582.08], ["met5", 12.12, 554.88], ["met5", 4506.92, 554.88], ["met5", 12.12, 527.68], ["met5", 4506.92, 527.68], ["met5", 12.12, 500.48], ["met5", 4506.92, 500.48], ["met5", 12.12, 473.28], ["met5", 4506.92, 473.28], ["met5", 12.12, 446.08], ["met5", 4506.92, 446.08], ["met5", 12.12, 418.88], ["met5", 4506.92, 418.88], ["met5", 12.12, 391.68], ["met5", 4506.92, 391.68], ["met5", 12.12, 364.48], ["met5", 4506.92, 364.48], ["met5", 12.12, 337.28], ["met5", 4506.92, 337.28], ["met5", 12.12, 310.08], ["met5", 4506.92, 310.08], ["met5", 12.12, 282.88], ["met5", 4506.92, 282.88], ["met5", 12.12, 255.68], ["met5", 4506.92, 255.68], ["met5", 12.12, 228.48], ["met5", 4506.92, 228.48], ["met5", 12.12, 201.28], ["met5", 4506.92, 201.28], ["met5", 12.12, 174.08], ["met5", 4506.92, 174.08], ["met5", 12.12, 146.88], ["met5", 4506.92, 146.88], ["met5", 12.12, 119.68], ["met5", 4506.92, 119.68], ["met5", 12.12, 92.48], ["met5", 4506.92, 92.48], ["met5", 12.12, 65.28], ["met5", 4506.92, 65.28], ["met5", 12.12, 38.08], ["met5", 4506.92, 38.08]]
sources.VSS = [["met5", 12.12, 1710.88], ["met5", 4506.92, 1710.88], ["met5", 12.12, 1683.68], ["met5", 4506.92, 1683.68], ["met5", 12.12, 1656.48], ["met5", 4506.92, 1656.48], ["met5", 12.12, 1629.28], ["met5", 4506.92, 1629.28], ["met5", 12.12, 1602.08], ["met5", 4506.92, 1602.08], ["met5", 12.12, 1574.88], ["met5", 4506.92, 1574.88], ["met5", 12.12, 1547.68], ["met5", 4506.92, 1547.68], ["met5", 12.12, 1520.48], ["met5", 4506.92, 1520.48], ["met5", 12.12, 1493.28], ["met5", 4506.92, 1493.28], ["met5", 12.12, 1466.08], ["met5", 4506.92, 1466.08], ["met5", 12.12, 1438.88], ["met5", 4506.92, 1438.88], ["met5", 12.12, 1411.68], ["met5", 4506.92, 1411.68], ["met5", 12.12, 1384.48], ["met5", 4506.92, 1384.48], ["met5", 12.12, 1357.28], ["met5", 4506.92, 1357.28], ["met5", 12.12, 1330.08], ["met5", 4506.92, 1330.08], ["met5", 12.12, 1302.88], ["met5", 4506.92, 1302.88], ["met5", 12.12, 1275.68], ["met5", 4506.92, 1275.68], ["met5", 12.12, 1248.48], ["met5", 4506.92, 1248.48], ["met5", 12.12, 1221.28], ["met5", 4506.92, 1221.28], ["met5", 12.12, 1194.08], ["met5", 4506.92, 1194.08], ["met5", 12.12, 1166.88], ["met5", 4506.92, 1166.88], ["met5", 12.12, 1139.68], ["met5", 4506.92, 1139.68], ["met5", 12.12, 1112.48], ["met5", 4506.92, 1112.48], ["met5", 12.12, 1085.28], ["met5", 4506.92, 1085.28], ["met5", 12.12, 1058.08], ["met5", 4506.92, 1058.08], ["met5", 12.12, 1030.88], ["met5", 4506.92, 1030.88], ["met5", 12.12, 1003.68], ["met5", 4506.92, 1003.68], ["met5", 12.12, 976.48], ["met5", 4506.92, 976.48], ["met5", 12.12, 949.28], ["met5", 4506.92, 949.28], ["met5", 12.12, 922.08], ["met5", 4506.92, 922.08], ["met5", 12.12, 894.88], ["met5", 4506.92, 894.88], ["met5", 12.12, 867.68], ["met5", 4506.92, 867.68], ["met5", 12.12, 840.48], ["met5", 4506.92, 840.48], ["met5", 12.12, 813.28], ["met5", 4506.92, 813.28], ["met5", 12.12, 786.08], ["met5", 4506.92, 786.08], ["met5", 12.12, 758.88], ["met5", 4506.92, 758.88], ["met5", 12.12, 731.68], ["met5", 4506.92, 731.68], ["met5", 12.12, 704.48], ["met5", 4506.92, 704.48], ["met5", 12.12, 677.28], ["met5", 4506.92, 677.28], ["met5", 12.12, 650.08], ["met5", 4506.92, 650.08], ["met5", 12.12, 622.88], ["met5", 4506.92, 622.88], ["met5", 12.12, 595.68], ["met5", 4506.92, 595.68], ["met5", 12.12, 568.48], ["met5", 4506.92, 568.48], ["met5", 12.12, 541.28], ["met5", 4506.92, 541.28], ["met5", 12.12, 514.08], ["met5", 4506.92, 514.08], ["met5", 12.12, 486.88], ["met5", 4506.92, 486.88], ["met5", 12.12, 459.68], ["met5", 4506.92, 459.68], ["met5", 12.12, 432.48], ["met5", 4506.92, 432.48], ["met5", 12.12, 405.28], ["met5", 4506.92, 405.28], ["met5", 12.12, 378.08], ["met5", 4506.92, 378.08], ["met5", 12.12, 350.88], ["met5", 4506.92, 350.88], ["met5", 12.12, 323.68], ["met5", 4506.92, 323.68], ["met5", 12.12, 296.48], ["met5", 4506.92, 296.48], ["met5", 12.12, 269.28], ["met5", 4506.92, 269.28], ["met5", 12.12, 242.08], ["met5", 4506.92, 242.08], ["met5", 12.12, 214.88], ["met5", 4506.92, 214.88], ["met5", 12.12, 187.68], ["met5", 4506.92, 187.68], ["met5", 12.12, 160.48], ["met5", 4506.92, 160.48], ["met5", 12.12, 133.28], ["met5", 4506.92, 133.28], ["met5", 12.12, 106.08], ["met5", 4506.92, 106.08], ["met5", 12.12, 78.88], ["met5", 4506.92, 78.88], ["met5", 12.12, 51.68], ["met5", 4506.92, 51.68], ["met5", 12.12, 24.48], ["met5", 4506.92, 24.48]]
