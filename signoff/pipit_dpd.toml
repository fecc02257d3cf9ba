include = "signoff/pipit_dpd.limits.toml"
design = "design.json"

# The specification plans about 33,000 cells; the locked "cells" reads 66,000, so the size bar is
# tightened to 1.5 x 33,000 = 49,500 synthesized cells
[limits]
size_ratio = 0.75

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
