include = "signoff/vpu_line.limits.toml"
design = "designs/vpu_line.json"

[files]
synth = "build/vpu_line/results/ihp-sg13g2/vpu_line/base/1_2_yosys.v"
odb = "build/vpu_line/results/ihp-sg13g2/vpu_line/base/6_final.odb"
gds = "build/vpu_line/results/ihp-sg13g2/vpu_line/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
