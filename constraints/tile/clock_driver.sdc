# clk driver
# Sign-off reads this file after the mode's own. The tile's timing views are
# written from func.sdc alone, because write_timing_model adds the delay of a
# driver on clk to every arc.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
