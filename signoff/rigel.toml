include = "signoff/rigel.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rigel/1_synth.v"
odb = "build/rigel/6_final.odb"
gds = "build/rigel/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rigel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rigel_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains by the flow after synthesis"
