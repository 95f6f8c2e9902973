# Jute-RSG at 1.2 GHz: the layout of jute_rsg, signed off at 0.833 ns
include = "signoff/jute_rsg_1200.limits.toml"
design = "design.json"

# The flow's variant; lanes2 is what make builds
[vars]
variant = "lanes2"

[files]
synth = "build/flow/results/asap7/jute_rsg/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/jute_rsg/$variant/6_final.odb"
gds = "build/flow/results/asap7/jute_rsg/$variant/6_final.gds"

# Power feeds of the parent
# The parent feeds each net on its own M9 straps at a 40 um pitch, with a pad-wide feed of
# 16 um at each point. Each feed is given as three points along the strap, 8 um apart, under
# the pad. VDD straps are centred at x = 15.54 + 20 n um and VSS straps at x = 5.54 + 20 n um,
# so every other strap of each net is fed, on rows 40 um apart.
[power]
# The bench runs the workload at this grade's period; design.json gives 0.889 ns.
workload = "test=workload +period_ns=0.833"
sources.VDD = [
  ["M9", 15.54, 5.17], ["M9", 15.54, 13.17], ["M9", 15.54, 21.17],
  ["M9", 15.54, 45.17], ["M9", 15.54, 53.17], ["M9", 15.54, 61.17],
  ["M9", 15.54, 85.17], ["M9", 15.54, 93.17], ["M9", 15.54, 101.17],
  ["M9", 15.54, 125.17], ["M9", 15.54, 133.17], ["M9", 15.54, 141.17],
  ["M9", 55.54, 5.17], ["M9", 55.54, 13.17], ["M9", 55.54, 21.17],
  ["M9", 55.54, 45.17], ["M9", 55.54, 53.17], ["M9", 55.54, 61.17],
  ["M9", 55.54, 85.17], ["M9", 55.54, 93.17], ["M9", 55.54, 101.17],
  ["M9", 55.54, 125.17], ["M9", 55.54, 133.17], ["M9", 55.54, 141.17],
  ["M9", 95.54, 5.17], ["M9", 95.54, 13.17], ["M9", 95.54, 21.17],
  ["M9", 95.54, 45.17], ["M9", 95.54, 53.17], ["M9", 95.54, 61.17],
  ["M9", 95.54, 85.17], ["M9", 95.54, 93.17], ["M9", 95.54, 101.17],
  ["M9", 95.54, 125.17], ["M9", 95.54, 133.17], ["M9", 95.54, 141.17],
  ["M9", 135.54, 5.17], ["M9", 135.54, 13.17], ["M9", 135.54, 21.17],
  ["M9", 135.54, 45.17], ["M9", 135.54, 53.17], ["M9", 135.54, 61.17],
  ["M9", 135.54, 85.17], ["M9", 135.54, 93.17], ["M9", 135.54, 101.17],
  ["M9", 135.54, 125.17], ["M9", 135.54, 133.17], ["M9", 135.54, 141.17],
  ["M9", 175.54, 5.17], ["M9", 175.54, 13.17], ["M9", 175.54, 21.17],
  ["M9", 175.54, 45.17], ["M9", 175.54, 53.17], ["M9", 175.54, 61.17],
  ["M9", 175.54, 85.17], ["M9", 175.54, 93.17], ["M9", 175.54, 101.17],
  ["M9", 175.54, 125.17], ["M9", 175.54, 133.17], ["M9", 175.54, 141.17],
  ["M9", 215.54, 5.17], ["M9", 215.54, 13.17], ["M9", 215.54, 21.17],
  ["M9", 215.54, 45.17], ["M9", 215.54, 53.17], ["M9", 215.54, 61.17],
  ["M9", 215.54, 85.17], ["M9", 215.54, 93.17], ["M9", 215.54, 101.17],
  ["M9", 215.54, 125.17], ["M9", 215.54, 133.17], ["M9", 215.54, 141.17],
]
sources.VSS = [
  ["M9", 5.54, 5.17], ["M9", 5.54, 13.17], ["M9", 5.54, 21.17],
  ["M9", 5.54, 45.17], ["M9", 5.54, 53.17], ["M9", 5.54, 61.17],
  ["M9", 5.54, 85.17], ["M9", 5.54, 93.17], ["M9", 5.54, 101.17],
  ["M9", 5.54, 125.17], ["M9", 5.54, 133.17], ["M9", 5.54, 141.17],
  ["M9", 45.54, 5.17], ["M9", 45.54, 13.17], ["M9", 45.54, 21.17],
  ["M9", 45.54, 45.17], ["M9", 45.54, 53.17], ["M9", 45.54, 61.17],
  ["M9", 45.54, 85.17], ["M9", 45.54, 93.17], ["M9", 45.54, 101.17],
  ["M9", 45.54, 125.17], ["M9", 45.54, 133.17], ["M9", 45.54, 141.17],
  ["M9", 85.54, 5.17], ["M9", 85.54, 13.17], ["M9", 85.54, 21.17],
  ["M9", 85.54, 45.17], ["M9", 85.54, 53.17], ["M9", 85.54, 61.17],
  ["M9", 85.54, 85.17], ["M9", 85.54, 93.17], ["M9", 85.54, 101.17],
  ["M9", 85.54, 125.17], ["M9", 85.54, 133.17], ["M9", 85.54, 141.17],
  ["M9", 125.54, 5.17], ["M9", 125.54, 13.17], ["M9", 125.54, 21.17],
  ["M9", 125.54, 45.17], ["M9", 125.54, 53.17], ["M9", 125.54, 61.17],
  ["M9", 125.54, 85.17], ["M9", 125.54, 93.17], ["M9", 125.54, 101.17],
  ["M9", 125.54, 125.17], ["M9", 125.54, 133.17], ["M9", 125.54, 141.17],
  ["M9", 165.54, 5.17], ["M9", 165.54, 13.17], ["M9", 165.54, 21.17],
  ["M9", 165.54, 45.17], ["M9", 165.54, 53.17], ["M9", 165.54, 61.17],
  ["M9", 165.54, 85.17], ["M9", 165.54, 93.17], ["M9", 165.54, 101.17],
  ["M9", 165.54, 125.17], ["M9", 165.54, 133.17], ["M9", 165.54, 141.17],
  ["M9", 205.54, 5.17], ["M9", 205.54, 13.17], ["M9", 205.54, 21.17],
  ["M9", 205.54, 45.17], ["M9", 205.54, 53.17], ["M9", 205.54, 61.17],
  ["M9", 205.54, 85.17], ["M9", 205.54, 93.17], ["M9", 205.54, 101.17],
  ["M9", 205.54, 125.17], ["M9", 205.54, 133.17], ["M9", 205.54, 141.17],
]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/jute_rsg_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jute_rsg_shift.sdc"]

# SRAM macro of the kit
[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and the 16 chains are stitched after global placement"

# Hand-off views of this grade: the committed copies under release/ equal the ones that
# make views builds. Only the functional constraints differ from the 1.125 GHz grade's.
[[rebuilt]]
committed = "release/jute_rsg.lef"
built = "build/views/jute_rsg.lef"

[[rebuilt]]
committed = "release/jute_rsg_ss.lib"
built = "build/views/jute_rsg_ss.lib"

[[rebuilt]]
committed = "release/jute_rsg_ff.lib"
built = "build/views/jute_rsg_ff.lib"

[[rebuilt]]
committed = "release/jute_rsg_1200_func.sdc"
built = "build/views/jute_rsg_1200_func.sdc"

[[rebuilt]]
committed = "release/jute_rsg_shift.sdc"
built = "build/views/jute_rsg_shift.sdc"

[[rebuilt]]
committed = "release/jute_rsg_slice_displacement.rpt"
built = "build/views/jute_rsg_slice_displacement.rpt"

[[rebuilt]]
committed = "release/jute_rsg_scan_chains.txt"
built = "build/views/jute_rsg_scan_chains.txt"
