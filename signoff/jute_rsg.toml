include = "signoff/jute_rsg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/jute_rsg/lanes4/1_2_yosys.v"
odb = "build/flow/results/asap7/jute_rsg/lanes4/6_final.odb"
gds = "build/flow/results/asap7/jute_rsg/lanes4/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/jute_rsg_func.sdc"]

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
