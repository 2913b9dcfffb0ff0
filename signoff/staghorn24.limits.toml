kind = "block"
kit = "ihp-sg13g2"
cells = 62000                          # ceiling: twice the 31,000 placed cells planned with 10 multipliers

[limits]
ir_drop_pct = 3                        # static drop per rail

[routing]
top_layer = "Metal5"                   # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"         # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_delay_ns = 8.695                   # crossings and asynchronous inputs: one clk_core period

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.695                      # 115 MHz
uncertainty_ns = [0.05, 0.261]         # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = ["clk_disp"]
modes = ["func"]
period_ns = 13.468                     # 74.25 MHz
uncertainty_ns = [0.05, 0.405]

[[timing.clock]]
name = ["clk_core", "clk_disp"]
modes = ["shift"]
period_ns = 40.0                       # scan shift at 25 MHz on both clocks
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["s_axis_*"]                    # west stream from the frame-store controller, clk_core
modes = ["func", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]                    # east stream to the display pipeline across the die, clk_disp
modes = ["func", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["scan_in*", "scan_out*"]       # south edge, chip test access
modes = ["func", "shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["clk_core", "clk_disp"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

# THROUGHPUT
# The 24 frames/s grade: a 1024x1024 frame pair in 4.8 M cycles, with 10 multipliers.
[[goal]]
figure = "frame_pair_cycles_1024"      # the workload's frame scaled to 1024x1024 pixels
value = "bench_frame_cycles * 1048576 / bench_frame_pixels"
max = 4800000

[[goal]]
figure = "bench_multipliers"
min = 10

# OUTLINE
# 2,762 x 1,841 um, fixed at this grade's RTL freeze: a 1.5:1 rectangle with its short edges west and east.
[[goal]]
figure = "die_area_um2"
max = 5084842

[[goal]]
figure = "die_aspect"                  # width over height, long edges north and south
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
