# ======================================================================
# skopelos_ccu.toml        Sign-off of the top level
# ======================================================================

include = "signoff/skopelos_ccu.limits.toml"
design  = "designs/skopelos_ccu.json"

[files]
synth = "build/skopelos_ccu/synth.v"
odb   = "build/skopelos_ccu/9_final.odb"
gds   = "build/skopelos_ccu/9_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/skopelos_ccu/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/skopelos_ccu/shift.sdc"]

# ----------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------

# Scan ports keep the core and NoC budget in functional mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The tester drives and strobes every port 500 ps from its clock edge
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------
# Partitions and SRAMs
# ----------------------------------------------------------------------

[[macro]]
name = "ccu_bank"
lef  = "build/skopelos_ccu/views/ccu_bank.lef"
gds  = "build/ccu_bank/9_final.gds"

[macro.lib]
slow    = "build/skopelos_ccu/views/ccu_bank_slow.lib"
typical = "build/skopelos_ccu/views/ccu_bank_typical.lib"
fast    = "build/skopelos_ccu/views/ccu_bank_fast.lib"

[[macro]]
name = "ccu_drain"
lef  = "build/skopelos_ccu/views/ccu_drain.lef"
gds  = "build/ccu_drain/9_final.gds"

[macro.lib]
slow    = "build/skopelos_ccu/views/ccu_drain_slow.lib"
typical = "build/skopelos_ccu/views/ccu_drain_typical.lib"
fast    = "build/skopelos_ccu/views/ccu_drain_fast.lib"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["core*_req_addr[0]", "core*_req_addr[1]", "core*_req_addr[2]", "core*_req_addr[3]"]
reason = "byte in the 16-byte row, which a load or store always addresses whole (the interface document, section 3.2)"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_noc_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each taken into its domains by a two-flop ccu_reset_sync"

# rst_noc_n is a constant of the shift mode and crosses nothing there
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["shift"]
reason = "test_mode makes the reset synchronizer pass the pin, which the tester drives on its clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_noc_tx/write_gray*", "u_noc_tx/read_gray*",
          "u_noc_rx/ack_write_gray*", "u_noc_rx/ack_read_gray*",
          "u_noc_rx/fill_write_gray*", "u_noc_rx/fill_read_gray*"]
reason = "Gray-coded FIFO pointers, one ccu_sync for each bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_reset/core_rst_n*", "u_link_reset/flush_ack*"]
reason = "reset handshake: the core domain's state and the link's flush acknowledgment, each held for several cycles"

# The discard flop takes the name of the port that it drives
[[crossing]]
scheme = "synchroniser"
from   = ["u_noc_rx.send_hold"]
reason = "the link's discard state, held for releases after a core reset. It rises three clk_noc cycles ahead of the flush acknowledgment and passes one ccu_sync (the specification, section 8.4)"

# Bit 4 of a Gray pointer equals bit 4 of the binary count, so synthesis
# keeps one flop for both and the crossing starts from the binary name.
[[crossing]]
scheme = "synchroniser"
from   = ["u_noc_rx.ack_read_bin[4]", "u_noc_rx.fill_read_bin[4]"]
reason = "top bit of the Gray read pointers of the receive FIFOs, one ccu_sync for each bit (the specification, section 8.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_noc_tx/entry*"]
reason = "transmit FIFO entries, read on clk_noc only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_noc_rx/g_ack_entry*", "u_noc_rx/fill_store*", "u_noc_rx/ack_drop*", "u_noc_rx/fill_drop*"]
reason = "receive FIFO entries and their drop flags, read on clk_core only once the synchronized write pointers show them written"

# The configuration bit of each fill and configuration entry takes the
# name of its fill_config wire, not of fill_store
[[crossing]]
scheme = "qualified"
from   = ["u_noc_rx.fill_config"]
to     = ["u_noc_rx.entry_config"]
reason = "configuration bit of the fill and configuration FIFO entries, loaded into the entry register on clk_core only once the synchronized write pointer shows the entry written (the specification, section 7.2)"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and the clock gates' test enables are added in the floorplan and placement stages"

# Only top ports can be listed as rewired, so the partitions' pins are
# held at their synthesized value instead
[[inserted]]
hold   = { "ccu_bank/scan_in" = 0, "ccu_drain/scan_in" = 0 }
stage  = "layout"
reason = "the partitions' scan_in pins are tied to 0 in synthesis and joined to the top's stitched chains in the placement stage (the specification, section 8.6). With scan_en at 0 every partition's scan flops take D, so the pins have no effect on function"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

# Feed points where the cluster's M8 straps land on the top's M7 straps,
# as printed by make sources-skopelos_ccu (the specification, section
# 10.5). They follow the floorplan and are printed again when it moves.
[power]
mode = "func"
sources.VDD = [
  ["M7", 343.820, 5.400], ["M7", 343.820, 27.000], ["M7", 343.820, 48.600], ["M7", 343.820, 70.200],
  ["M7", 343.820, 91.800], ["M7", 343.820, 113.400], ["M7", 335.180, 5.400], ["M7", 335.180, 27.000],
  ["M7", 335.180, 48.600], ["M7", 335.180, 70.200], ["M7", 335.180, 91.800], ["M7", 335.180, 113.400],
  ["M7", 326.540, 5.400], ["M7", 326.540, 27.000], ["M7", 326.540, 48.600], ["M7", 326.540, 70.200],
  ["M7", 326.540, 91.800], ["M7", 326.540, 113.400], ["M7", 317.900, 5.400], ["M7", 317.900, 27.000],
  ["M7", 317.900, 48.600], ["M7", 317.900, 70.200], ["M7", 317.900, 91.800], ["M7", 317.900, 113.400],
  ["M7", 309.260, 5.400], ["M7", 309.260, 27.000], ["M7", 309.260, 48.600], ["M7", 309.260, 70.200],
  ["M7", 309.260, 91.800], ["M7", 309.260, 113.400], ["M7", 300.620, 5.400], ["M7", 300.620, 27.000],
  ["M7", 300.620, 48.600], ["M7", 300.620, 70.200], ["M7", 300.620, 91.800], ["M7", 300.620, 113.400],
  ["M7", 291.980, 5.400], ["M7", 291.980, 27.000], ["M7", 291.980, 48.600], ["M7", 291.980, 70.200],
  ["M7", 291.980, 91.800], ["M7", 291.980, 113.400], ["M7", 283.340, 5.400], ["M7", 283.340, 27.000],
  ["M7", 283.340, 48.600], ["M7", 283.340, 70.200], ["M7", 283.340, 91.800], ["M7", 283.340, 113.400],
  ["M7", 274.700, 5.400], ["M7", 274.700, 27.000], ["M7", 274.700, 48.600], ["M7", 274.700, 70.200],
  ["M7", 274.700, 91.800], ["M7", 274.700, 113.400], ["M7", 266.060, 5.400], ["M7", 266.060, 27.000],
  ["M7", 266.060, 48.600], ["M7", 266.060, 70.200], ["M7", 266.060, 91.800], ["M7", 266.060, 113.400],
  ["M7", 257.420, 5.400], ["M7", 257.420, 27.000], ["M7", 257.420, 48.600], ["M7", 257.420, 70.200],
  ["M7", 257.420, 91.800], ["M7", 257.420, 113.400], ["M7", 248.780, 5.400], ["M7", 248.780, 27.000],
  ["M7", 248.780, 48.600], ["M7", 248.780, 70.200], ["M7", 248.780, 91.800], ["M7", 248.780, 113.400],
  ["M7", 240.140, 5.400], ["M7", 240.140, 27.000], ["M7", 240.140, 48.600], ["M7", 240.140, 70.200],
  ["M7", 240.140, 91.800], ["M7", 240.140, 113.400], ["M7", 231.500, 5.400], ["M7", 231.500, 27.000],
  ["M7", 231.500, 48.600], ["M7", 231.500, 70.200], ["M7", 231.500, 91.800], ["M7", 231.500, 113.400],
  ["M7", 222.860, 5.400], ["M7", 222.860, 27.000], ["M7", 222.860, 48.600], ["M7", 222.860, 70.200],
  ["M7", 222.860, 91.800], ["M7", 222.860, 113.400], ["M7", 214.220, 5.400], ["M7", 214.220, 27.000],
  ["M7", 214.220, 48.600], ["M7", 214.220, 70.200], ["M7", 214.220, 91.800], ["M7", 214.220, 113.400],
  ["M7", 205.580, 5.400], ["M7", 205.580, 27.000], ["M7", 205.580, 48.600], ["M7", 205.580, 70.200],
  ["M7", 205.580, 91.800], ["M7", 205.580, 113.400], ["M7", 196.940, 5.400], ["M7", 196.940, 27.000],
  ["M7", 196.940, 48.600], ["M7", 196.940, 70.200], ["M7", 196.940, 91.800], ["M7", 196.940, 113.400],
  ["M7", 188.300, 5.400], ["M7", 188.300, 27.000], ["M7", 188.300, 48.600], ["M7", 188.300, 70.200],
  ["M7", 188.300, 91.800], ["M7", 188.300, 113.400], ["M7", 179.660, 5.400], ["M7", 179.660, 27.000],
  ["M7", 179.660, 48.600], ["M7", 179.660, 70.200], ["M7", 179.660, 91.800], ["M7", 179.660, 113.400],
  ["M7", 171.020, 5.400], ["M7", 171.020, 27.000], ["M7", 171.020, 48.600], ["M7", 171.020, 70.200],
  ["M7", 171.020, 91.800], ["M7", 171.020, 113.400], ["M7", 162.380, 5.400], ["M7", 162.380, 27.000],
  ["M7", 162.380, 48.600], ["M7", 162.380, 70.200], ["M7", 162.380, 91.800], ["M7", 162.380, 113.400],
  ["M7", 153.740, 5.400], ["M7", 153.740, 27.000], ["M7", 153.740, 48.600], ["M7", 153.740, 70.200],
  ["M7", 153.740, 91.800], ["M7", 153.740, 113.400], ["M7", 145.100, 5.400], ["M7", 145.100, 27.000],
  ["M7", 145.100, 48.600], ["M7", 145.100, 70.200], ["M7", 145.100, 91.800], ["M7", 145.100, 113.400],
  ["M7", 136.460, 5.400], ["M7", 136.460, 27.000], ["M7", 136.460, 48.600], ["M7", 136.460, 70.200],
  ["M7", 136.460, 91.800], ["M7", 136.460, 113.400], ["M7", 127.820, 5.400], ["M7", 127.820, 27.000],
  ["M7", 127.820, 48.600], ["M7", 127.820, 70.200], ["M7", 127.820, 91.800], ["M7", 127.820, 113.400],
  ["M7", 127.820, 135.000], ["M7", 127.820, 156.600], ["M7", 127.820, 178.200], ["M7", 127.820, 199.800],
  ["M7", 127.820, 221.400], ["M7", 127.820, 243.000], ["M7", 127.820, 264.600], ["M7", 127.820, 286.200],
  ["M7", 127.820, 307.800], ["M7", 127.820, 329.400], ["M7", 127.820, 351.000], ["M7", 127.820, 372.600],
  ["M7", 127.820, 394.200], ["M7", 127.820, 415.800], ["M7", 127.820, 437.400], ["M7", 127.820, 459.000],
  ["M7", 119.180, 5.400], ["M7", 119.180, 27.000], ["M7", 119.180, 48.600], ["M7", 119.180, 70.200],
  ["M7", 119.180, 91.800], ["M7", 119.180, 113.400], ["M7", 119.180, 135.000], ["M7", 119.180, 156.600],
  ["M7", 119.180, 178.200], ["M7", 119.180, 199.800], ["M7", 119.180, 221.400], ["M7", 119.180, 243.000],
  ["M7", 119.180, 264.600], ["M7", 119.180, 286.200], ["M7", 119.180, 307.800], ["M7", 119.180, 329.400],
  ["M7", 119.180, 351.000], ["M7", 119.180, 372.600], ["M7", 119.180, 394.200], ["M7", 119.180, 415.800],
  ["M7", 119.180, 437.400], ["M7", 119.180, 459.000], ["M7", 110.540, 5.400], ["M7", 110.540, 27.000],
  ["M7", 110.540, 48.600], ["M7", 110.540, 70.200], ["M7", 110.540, 91.800], ["M7", 110.540, 113.400],
  ["M7", 110.540, 135.000], ["M7", 110.540, 156.600], ["M7", 110.540, 178.200], ["M7", 110.540, 199.800],
  ["M7", 110.540, 221.400], ["M7", 110.540, 243.000], ["M7", 110.540, 264.600], ["M7", 110.540, 286.200],
  ["M7", 110.540, 307.800], ["M7", 110.540, 329.400], ["M7", 110.540, 351.000], ["M7", 110.540, 372.600],
  ["M7", 110.540, 394.200], ["M7", 110.540, 415.800], ["M7", 110.540, 437.400], ["M7", 110.540, 459.000],
  ["M7", 101.900, 5.400], ["M7", 101.900, 27.000], ["M7", 101.900, 48.600], ["M7", 101.900, 70.200],
  ["M7", 101.900, 91.800], ["M7", 101.900, 113.400], ["M7", 101.900, 135.000], ["M7", 101.900, 156.600],
  ["M7", 101.900, 178.200], ["M7", 101.900, 199.800], ["M7", 101.900, 221.400], ["M7", 101.900, 243.000],
  ["M7", 101.900, 264.600], ["M7", 101.900, 286.200], ["M7", 101.900, 307.800], ["M7", 101.900, 329.400],
  ["M7", 101.900, 351.000], ["M7", 101.900, 372.600], ["M7", 101.900, 394.200], ["M7", 101.900, 415.800],
  ["M7", 101.900, 437.400], ["M7", 101.900, 459.000], ["M7", 93.260, 5.400], ["M7", 93.260, 27.000],
  ["M7", 93.260, 48.600], ["M7", 93.260, 70.200], ["M7", 93.260, 91.800], ["M7", 93.260, 113.400],
  ["M7", 93.260, 135.000], ["M7", 93.260, 156.600], ["M7", 93.260, 178.200], ["M7", 93.260, 199.800],
  ["M7", 93.260, 221.400], ["M7", 93.260, 243.000], ["M7", 93.260, 264.600], ["M7", 93.260, 286.200],
  ["M7", 93.260, 307.800], ["M7", 93.260, 329.400], ["M7", 93.260, 351.000], ["M7", 93.260, 372.600],
  ["M7", 93.260, 394.200], ["M7", 93.260, 415.800], ["M7", 93.260, 437.400], ["M7", 93.260, 459.000],
  ["M7", 84.620, 5.400], ["M7", 84.620, 27.000], ["M7", 84.620, 48.600], ["M7", 84.620, 70.200],
  ["M7", 84.620, 91.800], ["M7", 84.620, 113.400], ["M7", 84.620, 135.000], ["M7", 84.620, 156.600],
  ["M7", 84.620, 178.200], ["M7", 84.620, 199.800], ["M7", 84.620, 221.400], ["M7", 84.620, 243.000],
  ["M7", 84.620, 264.600], ["M7", 84.620, 286.200], ["M7", 84.620, 307.800], ["M7", 84.620, 329.400],
  ["M7", 84.620, 351.000], ["M7", 84.620, 372.600], ["M7", 84.620, 394.200], ["M7", 84.620, 415.800],
  ["M7", 84.620, 437.400], ["M7", 84.620, 459.000], ["M7", 75.980, 5.400], ["M7", 75.980, 27.000],
  ["M7", 75.980, 48.600], ["M7", 75.980, 70.200], ["M7", 75.980, 91.800], ["M7", 75.980, 113.400],
  ["M7", 75.980, 135.000], ["M7", 75.980, 156.600], ["M7", 75.980, 178.200], ["M7", 75.980, 199.800],
  ["M7", 75.980, 221.400], ["M7", 75.980, 243.000], ["M7", 75.980, 264.600], ["M7", 75.980, 286.200],
  ["M7", 75.980, 307.800], ["M7", 75.980, 329.400], ["M7", 75.980, 351.000], ["M7", 75.980, 372.600],
  ["M7", 75.980, 394.200], ["M7", 75.980, 415.800], ["M7", 75.980, 437.400], ["M7", 75.980, 459.000],
  ["M7", 67.340, 5.400], ["M7", 67.340, 27.000], ["M7", 67.340, 48.600], ["M7", 67.340, 70.200],
  ["M7", 67.340, 91.800], ["M7", 67.340, 113.400], ["M7", 67.340, 135.000], ["M7", 67.340, 156.600],
  ["M7", 67.340, 178.200], ["M7", 67.340, 199.800], ["M7", 67.340, 221.400], ["M7", 67.340, 243.000],
  ["M7", 67.340, 264.600], ["M7", 67.340, 286.200], ["M7", 67.340, 307.800], ["M7", 67.340, 329.400],
  ["M7", 67.340, 351.000], ["M7", 67.340, 372.600], ["M7", 67.340, 394.200], ["M7", 67.340, 415.800],
  ["M7", 67.340, 437.400], ["M7", 67.340, 459.000], ["M7", 58.700, 5.400], ["M7", 58.700, 27.000],
  ["M7", 58.700, 48.600], ["M7", 58.700, 70.200], ["M7", 58.700, 91.800], ["M7", 58.700, 113.400],
  ["M7", 58.700, 135.000], ["M7", 58.700, 156.600], ["M7", 58.700, 178.200], ["M7", 58.700, 199.800],
  ["M7", 58.700, 221.400], ["M7", 58.700, 243.000], ["M7", 58.700, 264.600], ["M7", 58.700, 286.200],
  ["M7", 58.700, 307.800], ["M7", 58.700, 329.400], ["M7", 58.700, 351.000], ["M7", 58.700, 372.600],
  ["M7", 58.700, 394.200], ["M7", 58.700, 415.800], ["M7", 58.700, 437.400], ["M7", 58.700, 459.000],
  ["M7", 50.060, 5.400], ["M7", 50.060, 27.000], ["M7", 50.060, 48.600], ["M7", 50.060, 70.200],
  ["M7", 50.060, 91.800], ["M7", 50.060, 113.400], ["M7", 50.060, 135.000], ["M7", 50.060, 156.600],
  ["M7", 50.060, 178.200], ["M7", 50.060, 199.800], ["M7", 50.060, 221.400], ["M7", 50.060, 243.000],
  ["M7", 50.060, 264.600], ["M7", 50.060, 286.200], ["M7", 50.060, 307.800], ["M7", 50.060, 329.400],
  ["M7", 50.060, 351.000], ["M7", 50.060, 372.600], ["M7", 50.060, 394.200], ["M7", 50.060, 415.800],
  ["M7", 50.060, 437.400], ["M7", 50.060, 459.000], ["M7", 41.420, 5.400], ["M7", 41.420, 27.000],
  ["M7", 41.420, 48.600], ["M7", 41.420, 70.200], ["M7", 41.420, 91.800], ["M7", 41.420, 113.400],
  ["M7", 41.420, 135.000], ["M7", 41.420, 156.600], ["M7", 41.420, 178.200], ["M7", 41.420, 199.800],
  ["M7", 41.420, 221.400], ["M7", 41.420, 243.000], ["M7", 41.420, 264.600], ["M7", 41.420, 286.200],
  ["M7", 41.420, 307.800], ["M7", 41.420, 329.400], ["M7", 41.420, 351.000], ["M7", 41.420, 372.600],
  ["M7", 41.420, 394.200], ["M7", 41.420, 415.800], ["M7", 41.420, 437.400], ["M7", 41.420, 459.000],
  ["M7", 32.780, 5.400], ["M7", 32.780, 27.000], ["M7", 32.780, 48.600], ["M7", 32.780, 70.200],
  ["M7", 32.780, 91.800], ["M7", 32.780, 113.400], ["M7", 32.780, 135.000], ["M7", 32.780, 156.600],
  ["M7", 32.780, 178.200], ["M7", 32.780, 199.800], ["M7", 32.780, 221.400], ["M7", 32.780, 243.000],
  ["M7", 32.780, 264.600], ["M7", 32.780, 286.200], ["M7", 32.780, 307.800], ["M7", 32.780, 329.400],
  ["M7", 32.780, 351.000], ["M7", 32.780, 372.600], ["M7", 32.780, 394.200], ["M7", 32.780, 415.800],
  ["M7", 32.780, 437.400], ["M7", 32.780, 459.000], ["M7", 24.140, 5.400], ["M7", 24.140, 27.000],
  ["M7", 24.140, 48.600], ["M7", 24.140, 70.200], ["M7", 24.140, 91.800], ["M7", 24.140, 113.400],
  ["M7", 24.140, 135.000], ["M7", 24.140, 156.600], ["M7", 24.140, 178.200], ["M7", 24.140, 199.800],
  ["M7", 24.140, 221.400], ["M7", 24.140, 243.000], ["M7", 24.140, 264.600], ["M7", 24.140, 286.200],
  ["M7", 24.140, 307.800], ["M7", 24.140, 329.400], ["M7", 24.140, 351.000], ["M7", 24.140, 372.600],
  ["M7", 24.140, 394.200], ["M7", 24.140, 415.800], ["M7", 24.140, 437.400], ["M7", 24.140, 459.000],
  ["M7", 15.500, 5.400], ["M7", 15.500, 27.000], ["M7", 15.500, 48.600], ["M7", 15.500, 70.200],
  ["M7", 15.500, 91.800], ["M7", 15.500, 113.400], ["M7", 15.500, 135.000], ["M7", 15.500, 156.600],
  ["M7", 15.500, 178.200], ["M7", 15.500, 199.800], ["M7", 15.500, 221.400], ["M7", 15.500, 243.000],
  ["M7", 15.500, 264.600], ["M7", 15.500, 286.200], ["M7", 15.500, 307.800], ["M7", 15.500, 329.400],
  ["M7", 15.500, 351.000], ["M7", 15.500, 372.600], ["M7", 15.500, 394.200], ["M7", 15.500, 415.800],
  ["M7", 15.500, 437.400], ["M7", 15.500, 459.000], ["M7", 6.860, 5.400], ["M7", 6.860, 27.000],
  ["M7", 6.860, 48.600], ["M7", 6.860, 70.200], ["M7", 6.860, 91.800], ["M7", 6.860, 113.400],
  ["M7", 6.860, 135.000], ["M7", 6.860, 156.600], ["M7", 6.860, 178.200], ["M7", 6.860, 199.800],
  ["M7", 6.860, 221.400], ["M7", 6.860, 243.000], ["M7", 6.860, 264.600], ["M7", 6.860, 286.200],
  ["M7", 6.860, 307.800], ["M7", 6.860, 329.400], ["M7", 6.860, 351.000], ["M7", 6.860, 372.600],
  ["M7", 6.860, 394.200], ["M7", 6.860, 415.800], ["M7", 6.860, 437.400], ["M7", 6.860, 459.000],
]
sources.VSS = [
  ["M7", 133.840, 124.200], ["M7", 133.840, 145.800], ["M7", 133.840, 167.400], ["M7", 133.840, 189.000],
  ["M7", 133.840, 210.600], ["M7", 133.840, 232.200], ["M7", 339.500, 16.200], ["M7", 339.500, 37.800],
  ["M7", 339.500, 59.400], ["M7", 339.500, 81.000], ["M7", 339.500, 102.600], ["M7", 330.860, 16.200],
  ["M7", 330.860, 37.800], ["M7", 330.860, 59.400], ["M7", 330.860, 81.000], ["M7", 330.860, 102.600],
  ["M7", 322.220, 16.200], ["M7", 322.220, 37.800], ["M7", 322.220, 59.400], ["M7", 322.220, 81.000],
  ["M7", 322.220, 102.600], ["M7", 313.580, 16.200], ["M7", 313.580, 37.800], ["M7", 313.580, 59.400],
  ["M7", 313.580, 81.000], ["M7", 313.580, 102.600], ["M7", 304.940, 16.200], ["M7", 304.940, 37.800],
  ["M7", 304.940, 59.400], ["M7", 304.940, 81.000], ["M7", 304.940, 102.600], ["M7", 296.300, 16.200],
  ["M7", 296.300, 37.800], ["M7", 296.300, 59.400], ["M7", 296.300, 81.000], ["M7", 296.300, 102.600],
  ["M7", 287.660, 16.200], ["M7", 287.660, 37.800], ["M7", 287.660, 59.400], ["M7", 287.660, 81.000],
  ["M7", 287.660, 102.600], ["M7", 279.020, 16.200], ["M7", 279.020, 37.800], ["M7", 279.020, 59.400],
  ["M7", 279.020, 81.000], ["M7", 279.020, 102.600], ["M7", 270.380, 16.200], ["M7", 270.380, 37.800],
  ["M7", 270.380, 59.400], ["M7", 270.380, 81.000], ["M7", 270.380, 102.600], ["M7", 261.740, 16.200],
  ["M7", 261.740, 37.800], ["M7", 261.740, 59.400], ["M7", 261.740, 81.000], ["M7", 261.740, 102.600],
  ["M7", 253.100, 16.200], ["M7", 253.100, 37.800], ["M7", 253.100, 59.400], ["M7", 253.100, 81.000],
  ["M7", 253.100, 102.600], ["M7", 244.460, 16.200], ["M7", 244.460, 37.800], ["M7", 244.460, 59.400],
  ["M7", 244.460, 81.000], ["M7", 244.460, 102.600], ["M7", 235.820, 16.200], ["M7", 235.820, 37.800],
  ["M7", 235.820, 59.400], ["M7", 235.820, 81.000], ["M7", 235.820, 102.600], ["M7", 227.180, 16.200],
  ["M7", 227.180, 37.800], ["M7", 227.180, 59.400], ["M7", 227.180, 81.000], ["M7", 227.180, 102.600],
  ["M7", 218.540, 16.200], ["M7", 218.540, 37.800], ["M7", 218.540, 59.400], ["M7", 218.540, 81.000],
  ["M7", 218.540, 102.600], ["M7", 209.900, 16.200], ["M7", 209.900, 37.800], ["M7", 209.900, 59.400],
  ["M7", 209.900, 81.000], ["M7", 209.900, 102.600], ["M7", 201.260, 16.200], ["M7", 201.260, 37.800],
  ["M7", 201.260, 59.400], ["M7", 201.260, 81.000], ["M7", 201.260, 102.600], ["M7", 192.620, 16.200],
  ["M7", 192.620, 37.800], ["M7", 192.620, 59.400], ["M7", 192.620, 81.000], ["M7", 192.620, 102.600],
  ["M7", 183.980, 16.200], ["M7", 183.980, 37.800], ["M7", 183.980, 59.400], ["M7", 183.980, 81.000],
  ["M7", 183.980, 102.600], ["M7", 175.340, 16.200], ["M7", 175.340, 37.800], ["M7", 175.340, 59.400],
  ["M7", 175.340, 81.000], ["M7", 175.340, 102.600], ["M7", 166.700, 16.200], ["M7", 166.700, 37.800],
  ["M7", 166.700, 59.400], ["M7", 166.700, 81.000], ["M7", 166.700, 102.600], ["M7", 158.060, 16.200],
  ["M7", 158.060, 37.800], ["M7", 158.060, 59.400], ["M7", 158.060, 81.000], ["M7", 158.060, 102.600],
  ["M7", 149.420, 16.200], ["M7", 149.420, 37.800], ["M7", 149.420, 59.400], ["M7", 149.420, 81.000],
  ["M7", 149.420, 102.600], ["M7", 140.780, 16.200], ["M7", 140.780, 37.800], ["M7", 140.780, 59.400],
  ["M7", 140.780, 81.000], ["M7", 140.780, 102.600], ["M7", 132.140, 16.200], ["M7", 132.140, 37.800],
  ["M7", 132.140, 59.400], ["M7", 132.140, 81.000], ["M7", 132.140, 102.600], ["M7", 132.140, 124.200],
  ["M7", 132.140, 145.800], ["M7", 132.140, 167.400], ["M7", 132.140, 189.000], ["M7", 132.140, 210.600],
  ["M7", 132.140, 232.200], ["M7", 132.140, 253.800], ["M7", 132.140, 275.400], ["M7", 132.140, 297.000],
  ["M7", 132.140, 318.600], ["M7", 132.140, 340.200], ["M7", 132.140, 361.800], ["M7", 132.140, 383.400],
  ["M7", 132.140, 405.000], ["M7", 132.140, 426.600], ["M7", 132.140, 448.200], ["M7", 123.500, 16.200],
  ["M7", 123.500, 37.800], ["M7", 123.500, 59.400], ["M7", 123.500, 81.000], ["M7", 123.500, 102.600],
  ["M7", 123.500, 124.200], ["M7", 123.500, 145.800], ["M7", 123.500, 167.400], ["M7", 123.500, 189.000],
  ["M7", 123.500, 210.600], ["M7", 123.500, 232.200], ["M7", 123.500, 253.800], ["M7", 123.500, 275.400],
  ["M7", 123.500, 297.000], ["M7", 123.500, 318.600], ["M7", 123.500, 340.200], ["M7", 123.500, 361.800],
  ["M7", 123.500, 383.400], ["M7", 123.500, 405.000], ["M7", 123.500, 426.600], ["M7", 123.500, 448.200],
  ["M7", 114.860, 16.200], ["M7", 114.860, 37.800], ["M7", 114.860, 59.400], ["M7", 114.860, 81.000],
  ["M7", 114.860, 102.600], ["M7", 114.860, 124.200], ["M7", 114.860, 145.800], ["M7", 114.860, 167.400],
  ["M7", 114.860, 189.000], ["M7", 114.860, 210.600], ["M7", 114.860, 232.200], ["M7", 114.860, 253.800],
  ["M7", 114.860, 275.400], ["M7", 114.860, 297.000], ["M7", 114.860, 318.600], ["M7", 114.860, 340.200],
  ["M7", 114.860, 361.800], ["M7", 114.860, 383.400], ["M7", 114.860, 405.000], ["M7", 114.860, 426.600],
  ["M7", 114.860, 448.200], ["M7", 106.220, 16.200], ["M7", 106.220, 37.800], ["M7", 106.220, 59.400],
  ["M7", 106.220, 81.000], ["M7", 106.220, 102.600], ["M7", 106.220, 124.200], ["M7", 106.220, 145.800],
  ["M7", 106.220, 167.400], ["M7", 106.220, 189.000], ["M7", 106.220, 210.600], ["M7", 106.220, 232.200],
  ["M7", 106.220, 253.800], ["M7", 106.220, 275.400], ["M7", 106.220, 297.000], ["M7", 106.220, 318.600],
  ["M7", 106.220, 340.200], ["M7", 106.220, 361.800], ["M7", 106.220, 383.400], ["M7", 106.220, 405.000],
  ["M7", 106.220, 426.600], ["M7", 106.220, 448.200], ["M7", 97.580, 16.200], ["M7", 97.580, 37.800],
  ["M7", 97.580, 59.400], ["M7", 97.580, 81.000], ["M7", 97.580, 102.600], ["M7", 97.580, 124.200],
  ["M7", 97.580, 145.800], ["M7", 97.580, 167.400], ["M7", 97.580, 189.000], ["M7", 97.580, 210.600],
  ["M7", 97.580, 232.200], ["M7", 97.580, 253.800], ["M7", 97.580, 275.400], ["M7", 97.580, 297.000],
  ["M7", 97.580, 318.600], ["M7", 97.580, 340.200], ["M7", 97.580, 361.800], ["M7", 97.580, 383.400],
  ["M7", 97.580, 405.000], ["M7", 97.580, 426.600], ["M7", 97.580, 448.200], ["M7", 88.940, 16.200],
  ["M7", 88.940, 37.800], ["M7", 88.940, 59.400], ["M7", 88.940, 81.000], ["M7", 88.940, 102.600],
  ["M7", 88.940, 124.200], ["M7", 88.940, 145.800], ["M7", 88.940, 167.400], ["M7", 88.940, 189.000],
  ["M7", 88.940, 210.600], ["M7", 88.940, 232.200], ["M7", 88.940, 253.800], ["M7", 88.940, 275.400],
  ["M7", 88.940, 297.000], ["M7", 88.940, 318.600], ["M7", 88.940, 340.200], ["M7", 88.940, 361.800],
  ["M7", 88.940, 383.400], ["M7", 88.940, 405.000], ["M7", 88.940, 426.600], ["M7", 88.940, 448.200],
  ["M7", 80.300, 16.200], ["M7", 80.300, 37.800], ["M7", 80.300, 59.400], ["M7", 80.300, 81.000],
  ["M7", 80.300, 102.600], ["M7", 80.300, 124.200], ["M7", 80.300, 145.800], ["M7", 80.300, 167.400],
  ["M7", 80.300, 189.000], ["M7", 80.300, 210.600], ["M7", 80.300, 232.200], ["M7", 80.300, 253.800],
  ["M7", 80.300, 275.400], ["M7", 80.300, 297.000], ["M7", 80.300, 318.600], ["M7", 80.300, 340.200],
  ["M7", 80.300, 361.800], ["M7", 80.300, 383.400], ["M7", 80.300, 405.000], ["M7", 80.300, 426.600],
  ["M7", 80.300, 448.200], ["M7", 71.660, 16.200], ["M7", 71.660, 37.800], ["M7", 71.660, 59.400],
  ["M7", 71.660, 81.000], ["M7", 71.660, 102.600], ["M7", 71.660, 124.200], ["M7", 71.660, 145.800],
  ["M7", 71.660, 167.400], ["M7", 71.660, 189.000], ["M7", 71.660, 210.600], ["M7", 71.660, 232.200],
  ["M7", 71.660, 253.800], ["M7", 71.660, 275.400], ["M7", 71.660, 297.000], ["M7", 71.660, 318.600],
  ["M7", 71.660, 340.200], ["M7", 71.660, 361.800], ["M7", 71.660, 383.400], ["M7", 71.660, 405.000],
  ["M7", 71.660, 426.600], ["M7", 71.660, 448.200], ["M7", 63.020, 16.200], ["M7", 63.020, 37.800],
  ["M7", 63.020, 59.400], ["M7", 63.020, 81.000], ["M7", 63.020, 102.600], ["M7", 63.020, 124.200],
  ["M7", 63.020, 145.800], ["M7", 63.020, 167.400], ["M7", 63.020, 189.000], ["M7", 63.020, 210.600],
  ["M7", 63.020, 232.200], ["M7", 63.020, 253.800], ["M7", 63.020, 275.400], ["M7", 63.020, 297.000],
  ["M7", 63.020, 318.600], ["M7", 63.020, 340.200], ["M7", 63.020, 361.800], ["M7", 63.020, 383.400],
  ["M7", 63.020, 405.000], ["M7", 63.020, 426.600], ["M7", 63.020, 448.200], ["M7", 54.380, 16.200],
  ["M7", 54.380, 37.800], ["M7", 54.380, 59.400], ["M7", 54.380, 81.000], ["M7", 54.380, 102.600],
  ["M7", 54.380, 124.200], ["M7", 54.380, 145.800], ["M7", 54.380, 167.400], ["M7", 54.380, 189.000],
  ["M7", 54.380, 210.600], ["M7", 54.380, 232.200], ["M7", 54.380, 253.800], ["M7", 54.380, 275.400],
  ["M7", 54.380, 297.000], ["M7", 54.380, 318.600], ["M7", 54.380, 340.200], ["M7", 54.380, 361.800],
  ["M7", 54.380, 383.400], ["M7", 54.380, 405.000], ["M7", 54.380, 426.600], ["M7", 54.380, 448.200],
  ["M7", 45.740, 16.200], ["M7", 45.740, 37.800], ["M7", 45.740, 59.400], ["M7", 45.740, 81.000],
  ["M7", 45.740, 102.600], ["M7", 45.740, 124.200], ["M7", 45.740, 145.800], ["M7", 45.740, 167.400],
  ["M7", 45.740, 189.000], ["M7", 45.740, 210.600], ["M7", 45.740, 232.200], ["M7", 45.740, 253.800],
  ["M7", 45.740, 275.400], ["M7", 45.740, 297.000], ["M7", 45.740, 318.600], ["M7", 45.740, 340.200],
  ["M7", 45.740, 361.800], ["M7", 45.740, 383.400], ["M7", 45.740, 405.000], ["M7", 45.740, 426.600],
  ["M7", 45.740, 448.200], ["M7", 37.100, 16.200], ["M7", 37.100, 37.800], ["M7", 37.100, 59.400],
  ["M7", 37.100, 81.000], ["M7", 37.100, 102.600], ["M7", 37.100, 124.200], ["M7", 37.100, 145.800],
  ["M7", 37.100, 167.400], ["M7", 37.100, 189.000], ["M7", 37.100, 210.600], ["M7", 37.100, 232.200],
  ["M7", 37.100, 253.800], ["M7", 37.100, 275.400], ["M7", 37.100, 297.000], ["M7", 37.100, 318.600],
  ["M7", 37.100, 340.200], ["M7", 37.100, 361.800], ["M7", 37.100, 383.400], ["M7", 37.100, 405.000],
  ["M7", 37.100, 426.600], ["M7", 37.100, 448.200], ["M7", 28.460, 16.200], ["M7", 28.460, 37.800],
  ["M7", 28.460, 59.400], ["M7", 28.460, 81.000], ["M7", 28.460, 102.600], ["M7", 28.460, 124.200],
  ["M7", 28.460, 145.800], ["M7", 28.460, 167.400], ["M7", 28.460, 189.000], ["M7", 28.460, 210.600],
  ["M7", 28.460, 232.200], ["M7", 28.460, 253.800], ["M7", 28.460, 275.400], ["M7", 28.460, 297.000],
  ["M7", 28.460, 318.600], ["M7", 28.460, 340.200], ["M7", 28.460, 361.800], ["M7", 28.460, 383.400],
  ["M7", 28.460, 405.000], ["M7", 28.460, 426.600], ["M7", 28.460, 448.200], ["M7", 19.820, 16.200],
  ["M7", 19.820, 37.800], ["M7", 19.820, 59.400], ["M7", 19.820, 81.000], ["M7", 19.820, 102.600],
  ["M7", 19.820, 124.200], ["M7", 19.820, 145.800], ["M7", 19.820, 167.400], ["M7", 19.820, 189.000],
  ["M7", 19.820, 210.600], ["M7", 19.820, 232.200], ["M7", 19.820, 253.800], ["M7", 19.820, 275.400],
  ["M7", 19.820, 297.000], ["M7", 19.820, 318.600], ["M7", 19.820, 340.200], ["M7", 19.820, 361.800],
  ["M7", 19.820, 383.400], ["M7", 19.820, 405.000], ["M7", 19.820, 426.600], ["M7", 19.820, 448.200],
  ["M7", 11.180, 16.200], ["M7", 11.180, 37.800], ["M7", 11.180, 59.400], ["M7", 11.180, 81.000],
  ["M7", 11.180, 102.600], ["M7", 11.180, 124.200], ["M7", 11.180, 145.800], ["M7", 11.180, 167.400],
  ["M7", 11.180, 189.000], ["M7", 11.180, 210.600], ["M7", 11.180, 232.200], ["M7", 11.180, 253.800],
  ["M7", 11.180, 275.400], ["M7", 11.180, 297.000], ["M7", 11.180, 318.600], ["M7", 11.180, 340.200],
  ["M7", 11.180, 361.800], ["M7", 11.180, 383.400], ["M7", 11.180, 405.000], ["M7", 11.180, 426.600],
  ["M7", 11.180, 448.200], ["M7", 2.540, 16.200], ["M7", 2.540, 37.800], ["M7", 2.540, 59.400],
  ["M7", 2.540, 81.000], ["M7", 2.540, 102.600], ["M7", 2.540, 124.200], ["M7", 2.540, 145.800],
  ["M7", 2.540, 167.400], ["M7", 2.540, 189.000], ["M7", 2.540, 210.600], ["M7", 2.540, 232.200],
  ["M7", 2.540, 253.800], ["M7", 2.540, 275.400], ["M7", 2.540, 297.000], ["M7", 2.540, 318.600],
  ["M7", 2.540, 340.200], ["M7", 2.540, 361.800], ["M7", 2.540, 383.400], ["M7", 2.540, 405.000],
  ["M7", 2.540, 426.600], ["M7", 2.540, 448.200],
]
