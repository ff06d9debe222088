include = "signoff/vpu.limits.toml"
design = "designs/vpu.json"

[files]
synth = "build/vpu/results/ihp-sg13g2/vpu/base/1_2_yosys.v"
odb = "build/vpu/results/ihp-sg13g2/vpu/base/6_final.odb"
gds = "build/vpu/results/ihp-sg13g2/vpu/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "vpu_line"
lef = "build/vpu_line/views/vpu_line.lef"
gds = "build/vpu_line/results/ihp-sg13g2/vpu_line/base/6_final.gds"
lib = { slow = "build/vpu_line/views/vpu_line_slow.lib", typical = "build/vpu_line/views/vpu_line_typ.lib", fast = "build/vpu_line/views/vpu_line_fast.lib" }
