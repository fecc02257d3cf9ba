include = ["signoff/pipit_dpd.limits.toml", "signoff/pipit_dpd.power.toml"]
design = "design.json"

# The specification plans about 33,000 cells; the locked "cells" reads 66,000, so the size bar is
# tightened to 1.5 x 33,000 = 49,500 synthesized cells
[limits]
size_ratio = 0.75

[files]
synth = "build/flow/results/ihp-sg13g2/pipit_dpd/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pipit_dpd/eco3/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pipit_dpd/eco3/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.offset]]
name = ["u_main_drive/u_port/*", "u_peak_drive/u_port/*"]
reason = "DAC output registers: the DAC budget counts from the clock at the block's pin, so these take the earliest clock under their gates, ahead of the other drive registers, to leave the output delay room"

[[crossing]]
scheme = "synchroniser"
from = ["rst_smp_n", "rst_obs_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_cal.request", "u_control.u_cal.request_tag", "u_control.u_capture.acknowledge",
        "u_control.u_capture.acknowledge_fail", "u_control.u_capture.acknowledge_tag"]
reason = "capture handshake between clk_smp and clk_obs: request and tag levels held until acknowledged, each through a two-flop synchronizer; the tag is read only after its request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_cal.running", "u_control.u_capture.running"]
reason = "each side's running flag, a level that changes once a capture, through a two-flop synchronizer on the other side"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# Outline at RTL freeze: 52% starting utilization as a 1.6:1 core, with the core-to-die margins
[[goal]]
figure = "die_width_um"
max = 2480.64

[[goal]]
figure = "die_height_um"
max = 1561.14

# Port timing model of the hand-off views, committed by make views-commit and written again by make views
[[rebuilt]]
committed = "views/pipit_dpd_slow.lib"
built = "build/views/pipit_dpd_slow.lib"

[[rebuilt]]
committed = "views/pipit_dpd_typ.lib"
built = "build/views/pipit_dpd_typ.lib"

[[rebuilt]]
committed = "views/pipit_dpd_fast.lib"
built = "build/views/pipit_dpd_fast.lib"
