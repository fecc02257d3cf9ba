# REGIONAL GATES
# Planned arrival in ns at each gate's CLK pin, from the clk_smp port, late with the 5% derate.
# Fast figures are the slow ones times 0.52, the fast/slow cell_rise of sg13g2_buf_16 at 0.08 ns input slew and 0.1 pF.
set clock_plan {
  u_clock_control/u_gate_cal/u_gate    {name G_CAL slow 0.45 fast 0.234}
  u_clock_control/u_gate_lookup/u_gate {name G_LOOKUP slow 0.75 fast 0.390}
  u_clock_control/u_gate_main/u_gate   {name G_MAIN slow 1.00 fast 0.520}
  u_clock_control/u_gate_peak/u_gate   {name G_PEAK slow 1.00 fast 0.520}
}
