# ----------------------------------------------------------------
# fold_engine.toml: sign-off configuration of the fold engine
# ----------------------------------------------------------------

include = "signoff/fold_engine.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth.v"
def   = "build/flow/final.def"
gds   = "build/flow/final.gds"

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
reason = "Outside resets, asserted asynchronously and released by a two-flop reset synchronizer on their own clock. In test, test_mode bypasses the synchronizers."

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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the flops after the floorplan, and the chains are stitched by location after global placement"

# ================================================================
# Power
# ================================================================

# The run feeds the met5 straps at their west and east ends only, where the
# top's grid joins them, so that the drop along met5 stays inside the block's
# share. One feed point per strap end, on the strap itself, once the grid
# script has fixed the straps:
#
#   [power]
#   sources.VDD = [["met5", X_WEST, Y_STRAP], ["met5", X_EAST, Y_STRAP], ...]
#   sources.VSS = [["met5", X_WEST, Y_STRAP], ["met5", X_EAST, Y_STRAP], ...]
