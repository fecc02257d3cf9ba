include = ["signoff/pipit_dpd_lane_swap.limits.toml", "signoff/pipit_dpd.power.toml"]
design = "build/lane_swap/src/design.json"

# The specification plans about 33,000 cells; the locked "cells" reads 66,000, so the size bar is
# tightened to 1.5 x 33,000 = 49,500 synthesized cells
[limits]
size_ratio = 0.75

[files]
synth = "build/lane_swap/flow/results/ihp-sg13g2/pipit_dpd/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/pipit_dpd/lane_swap/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/pipit_dpd/lane_swap/6_final.gds"

# The ECO starts from release 1.1's final database. The two new flops join two leaves of the control
# clock (new sinks of clock_tree), and the 43 start gates that computed the old status word and error of
# register 0x009 are removed because nothing reads them any more (the patch's sweep, in placement).
[frozen]
start = "build/flow/results/ihp-sg13g2/pipit_dpd/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_control.u_config.dac_lanes[0]$_DFFE_PN0P_", "u_control.u_config.dac_lanes[1]$_DFFE_PN0P_",
  "u_control.u_config._0741_",
  "u_control.u_config._0742_",
  "u_control.u_config._0746_",
  "u_control.u_config._0747_",
  "u_control.u_config._0748_",
  "u_control.u_config._0749_",
  "u_control.u_config._0750_",
  "u_control.u_config._0751_",
  "u_control.u_config._0752_",
  "u_control.u_config._0753_",
  "u_control.u_config._0754_",
  "u_control.u_config._0755_",
  "u_control.u_config._0757_",
  "u_control.u_config._0758_",
  "u_control.u_config._0759_",
  "u_control.u_config._0760_",
  "u_control.u_config._0761_",
  "u_control.u_config._0762_",
  "u_control.u_config._0763_",
  "u_control.u_config._0764_",
  "u_control.u_config._0765_",
  "u_control.u_config._0766_",
  "u_control.u_config._0767_",
  "u_control.u_config._0768_",
  "u_control.u_config._0769_",
  "u_control.u_config._0770_",
  "u_control.u_config._0771_",
  "u_control.u_config._0772_",
  "u_control.u_config._0773_",
  "u_control.u_config._0774_",
  "u_control.u_config._0775_",
  "u_control.u_config._0776_",
  "u_control.u_config._0777_",
  "u_control.u_config._0778_",
  "u_control.u_config._0779_",
  "u_control.u_config._0783_",
  "u_control.u_config._0784_",
  "u_control.u_config._0785_",
  "u_control.u_config._0787_",
  "u_control.u_config._0788_",
  "u_control.u_config._0789_",
  "u_control.u_config._0941_",
  "u_control.u_config._0942_"
]
reason = "the new DAC_LANES flops are new sinks of two control-clock leaves; the listed gates of the old read-back and error decode of the configuration are left without a load by the patch and removed"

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

# Port timing model of the ECO database, the hand-off views: committed by make lane-swap-views-commit
# and written again by make lane-swap-views
[[rebuilt]]
committed = "views/pipit_dpd_slow.lib"
built = "build/views/lane_swap/pipit_dpd_slow.lib"

[[rebuilt]]
committed = "views/pipit_dpd_typ.lib"
built = "build/views/lane_swap/pipit_dpd_typ.lib"

[[rebuilt]]
committed = "views/pipit_dpd_fast.lib"
built = "build/views/lane_swap/pipit_dpd_fast.lib"

# The ECO's own targets, derived from the patch (build/lane_swap/patch/report.txt) before the run:
# cells added, the patch's 330 cells (2 flops, 328 gates) and at most 40 repair buffers; cells removed,
# at most the 127 gates of the old cones of the three changed configuration inputs; nets routed again,
# at most the patch's new nets (330 + 40), the 109 old nets it reads, the 69 register inputs it
# reconnects and 12 clock, reset, scan-enable and scan-chain nets of the new flops (590, rounded to 600)
[[goal]]
figure = "cells_added"
max = 370

[[goal]]
figure = "cells_removed"
max = 127

[[goal]]
figure = "nets_rerouted"
max = 600
