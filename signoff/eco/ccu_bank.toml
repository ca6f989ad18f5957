# ======================================================================
# ccu_bank.toml            Cache bank, shown unchanged by the ECO
# ======================================================================

include = "signoff/ccu_bank.limits.toml"
name    = "ccu_bank-eco"
design  = "designs/ccu_bank.json"

# The build folder, for a trial on another base database
[vars]
build = "build"

# The partition as the ECO revision hands it off, copied from the base
# revision when the ECO top is built
[files]
synth = "$build/ccu_bank/synth.v"
odb   = "$build/eco/ccu_bank/9_final.odb"
gds   = "$build/eco/ccu_bank/9_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/ccu_bank/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ccu_bank/shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The reset comes from one flop of the top over a single wire of at most
# 300 ps, and keeps 950 ps inside in both modes (the specification,
# section 9.5)
[[timing.port]]
name      = ["rst_core_n"]
modes     = ["func"]
input_ns  = [0.0, 0.30]
driver    = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name      = ["rst_core_n"]
modes     = ["shift"]
input_ns  = [0.0, 9.05]
driver    = "BUFx4_ASAP7_75t_L"

# Every other port keeps 400 ps inside an input and 280 ps inside an
# output, and a top wire between two partition registers 535 ps (the
# specification, section 9.5)
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.85]
output_ns = [0.0, 0.97]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 9.60]
output_ns = [0.0, 9.72]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

# ----------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

# The drain engine's staging SRAM, simulated in the top's bench
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the clock gates' test enables are added in the floorplan and placement stages"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

# Every partition has the same test pins. The bank has no reset
# synchronizer or other logic that test_mode bypasses.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the bank has no reset synchronizer or other logic that test mode bypasses; the pin keeps the partitions' test pins alike"

# ----------------------------------------------------------------------
# Against the base revision
# ----------------------------------------------------------------------

# The banks are frozen through the ECO. Every kind of change is checked
# against the base revision's final layout, wires and fill included,
# so a partition that make rebuilt after the ECO top was made fails here.
# The start is the DEF that the final stage writes beside the database,
# because sign-off refuses a start that equals the final layout, as the
# copy does.
[frozen]
start  = "$build/ccu_bank/9_final.def"
keep   = ["netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
