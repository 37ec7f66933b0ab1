include = "signoff/usr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/usr/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/usr/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/usr/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/usr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/usr.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/usr.sdc"]
