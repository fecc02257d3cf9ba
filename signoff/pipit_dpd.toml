include = "signoff/pipit_dpd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/pipit_dpd/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pipit_dpd/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pipit_dpd/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_smp_n", "rst_obs_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on assertion and release"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
