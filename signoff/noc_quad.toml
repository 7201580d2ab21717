# noc_quad sign-off, the partition placed four times in the top
include = "signoff/noc_quad.limits.toml"
design = "designs/noc_quad.json"

[files]
synth = "build/noc_quad/1_synth.v"
odb = "build/noc_quad/6_final.odb"
gds = "build/noc_quad/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/noc_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/noc_quad_shift.sdc"]

# Port budgets, what the top leaves of each period
# Cross-link credits and every port not named below
[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Requester links, the late change's 400 ps plus 250 ps across the top
[[timing.port]]
name = ["l2_*"]
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# Channel links, cross-link flits, configuration bus and reset
[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["peer*_valid", "peer*_flit"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Scan shift, 3 ns at the top's pins and up to 1 ns across the top
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Only for the top's bench, which this level runs
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after synthesis, so the RTL only passes scan_in to scan_out"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "part_id is a strap that the top ties to the partition's place, and it never changes while the clock runs"

[power]
workload = "test=workload,seed=1"
# The top reaches the M5 straps only through via stacks under its own grid, so
# the partition is fed at those points rather than along whole straps. We take
# one stack every 30 um on each of the 23 straps, at y = 18, 48, 78 and 108 um
# on the 126.144 um outline, and the top's M8 straps must land there. Strap
# centres follow the grid's 5.4 um pitch from x = 2.772 (VDD) and 2.580 (VSS).
sources.VDD = [
  ["M5", 2.772, 18.0], ["M5", 2.772, 48.0], ["M5", 2.772, 78.0], ["M5", 2.772, 108.0],
  ["M5", 8.172, 18.0], ["M5", 8.172, 48.0], ["M5", 8.172, 78.0], ["M5", 8.172, 108.0],
  ["M5", 13.572, 18.0], ["M5", 13.572, 48.0], ["M5", 13.572, 78.0], ["M5", 13.572, 108.0],
  ["M5", 18.972, 18.0], ["M5", 18.972, 48.0], ["M5", 18.972, 78.0], ["M5", 18.972, 108.0],
  ["M5", 24.372, 18.0], ["M5", 24.372, 48.0], ["M5", 24.372, 78.0], ["M5", 24.372, 108.0],
  ["M5", 29.772, 18.0], ["M5", 29.772, 48.0], ["M5", 29.772, 78.0], ["M5", 29.772, 108.0],
  ["M5", 35.172, 18.0], ["M5", 35.172, 48.0], ["M5", 35.172, 78.0], ["M5", 35.172, 108.0],
  ["M5", 40.572, 18.0], ["M5", 40.572, 48.0], ["M5", 40.572, 78.0], ["M5", 40.572, 108.0],
  ["M5", 45.972, 18.0], ["M5", 45.972, 48.0], ["M5", 45.972, 78.0], ["M5", 45.972, 108.0],
  ["M5", 51.372, 18.0], ["M5", 51.372, 48.0], ["M5", 51.372, 78.0], ["M5", 51.372, 108.0],
  ["M5", 56.772, 18.0], ["M5", 56.772, 48.0], ["M5", 56.772, 78.0], ["M5", 56.772, 108.0],
  ["M5", 62.172, 18.0], ["M5", 62.172, 48.0], ["M5", 62.172, 78.0], ["M5", 62.172, 108.0],
  ["M5", 67.572, 18.0], ["M5", 67.572, 48.0], ["M5", 67.572, 78.0], ["M5", 67.572, 108.0],
  ["M5", 72.972, 18.0], ["M5", 72.972, 48.0], ["M5", 72.972, 78.0], ["M5", 72.972, 108.0],
  ["M5", 78.372, 18.0], ["M5", 78.372, 48.0], ["M5", 78.372, 78.0], ["M5", 78.372, 108.0],
  ["M5", 83.772, 18.0], ["M5", 83.772, 48.0], ["M5", 83.772, 78.0], ["M5", 83.772, 108.0],
  ["M5", 89.172, 18.0], ["M5", 89.172, 48.0], ["M5", 89.172, 78.0], ["M5", 89.172, 108.0],
  ["M5", 94.572, 18.0], ["M5", 94.572, 48.0], ["M5", 94.572, 78.0], ["M5", 94.572, 108.0],
  ["M5", 99.972, 18.0], ["M5", 99.972, 48.0], ["M5", 99.972, 78.0], ["M5", 99.972, 108.0],
  ["M5", 105.372, 18.0], ["M5", 105.372, 48.0], ["M5", 105.372, 78.0], ["M5", 105.372, 108.0],
  ["M5", 110.772, 18.0], ["M5", 110.772, 48.0], ["M5", 110.772, 78.0], ["M5", 110.772, 108.0],
  ["M5", 116.172, 18.0], ["M5", 116.172, 48.0], ["M5", 116.172, 78.0], ["M5", 116.172, 108.0],
  ["M5", 121.572, 18.0], ["M5", 121.572, 48.0], ["M5", 121.572, 78.0], ["M5", 121.572, 108.0],
]
sources.VSS = [
  ["M5", 2.580, 18.0], ["M5", 2.580, 48.0], ["M5", 2.580, 78.0], ["M5", 2.580, 108.0],
  ["M5", 7.980, 18.0], ["M5", 7.980, 48.0], ["M5", 7.980, 78.0], ["M5", 7.980, 108.0],
  ["M5", 13.380, 18.0], ["M5", 13.380, 48.0], ["M5", 13.380, 78.0], ["M5", 13.380, 108.0],
  ["M5", 18.780, 18.0], ["M5", 18.780, 48.0], ["M5", 18.780, 78.0], ["M5", 18.780, 108.0],
  ["M5", 24.180, 18.0], ["M5", 24.180, 48.0], ["M5", 24.180, 78.0], ["M5", 24.180, 108.0],
  ["M5", 29.580, 18.0], ["M5", 29.580, 48.0], ["M5", 29.580, 78.0], ["M5", 29.580, 108.0],
  ["M5", 34.980, 18.0], ["M5", 34.980, 48.0], ["M5", 34.980, 78.0], ["M5", 34.980, 108.0],
  ["M5", 40.380, 18.0], ["M5", 40.380, 48.0], ["M5", 40.380, 78.0], ["M5", 40.380, 108.0],
  ["M5", 45.780, 18.0], ["M5", 45.780, 48.0], ["M5", 45.780, 78.0], ["M5", 45.780, 108.0],
  ["M5", 51.180, 18.0], ["M5", 51.180, 48.0], ["M5", 51.180, 78.0], ["M5", 51.180, 108.0],
  ["M5", 56.580, 18.0], ["M5", 56.580, 48.0], ["M5", 56.580, 78.0], ["M5", 56.580, 108.0],
  ["M5", 61.980, 18.0], ["M5", 61.980, 48.0], ["M5", 61.980, 78.0], ["M5", 61.980, 108.0],
  ["M5", 67.380, 18.0], ["M5", 67.380, 48.0], ["M5", 67.380, 78.0], ["M5", 67.380, 108.0],
  ["M5", 72.780, 18.0], ["M5", 72.780, 48.0], ["M5", 72.780, 78.0], ["M5", 72.780, 108.0],
  ["M5", 78.180, 18.0], ["M5", 78.180, 48.0], ["M5", 78.180, 78.0], ["M5", 78.180, 108.0],
  ["M5", 83.580, 18.0], ["M5", 83.580, 48.0], ["M5", 83.580, 78.0], ["M5", 83.580, 108.0],
  ["M5", 88.980, 18.0], ["M5", 88.980, 48.0], ["M5", 88.980, 78.0], ["M5", 88.980, 108.0],
  ["M5", 94.380, 18.0], ["M5", 94.380, 48.0], ["M5", 94.380, 78.0], ["M5", 94.380, 108.0],
  ["M5", 99.780, 18.0], ["M5", 99.780, 48.0], ["M5", 99.780, 78.0], ["M5", 99.780, 108.0],
  ["M5", 105.180, 18.0], ["M5", 105.180, 48.0], ["M5", 105.180, 78.0], ["M5", 105.180, 108.0],
  ["M5", 110.580, 18.0], ["M5", 110.580, 48.0], ["M5", 110.580, 78.0], ["M5", 110.580, 108.0],
  ["M5", 115.980, 18.0], ["M5", 115.980, 48.0], ["M5", 115.980, 78.0], ["M5", 115.980, 108.0],
  ["M5", 121.380, 18.0], ["M5", 121.380, 48.0], ["M5", 121.380, 78.0], ["M5", 121.380, 108.0],
]
