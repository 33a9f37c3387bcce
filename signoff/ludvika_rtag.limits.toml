# Ludvika-RTAG sign-off limits

kind = "block"
kit = "sky130hd"

# Planned size is about 35,000 cells; this ceiling is twice that
cells = 70000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0

[timing]
max_delay_ns = 10.0

# Functional clocks, 3% setup uncertainty
[[timing.clock]]
name = ["clk_bx"]
modes = ["func"]
period_ns = 10.152
uncertainty_ns = [0.05, 0.305]

[[timing.clock]]
name = ["clk_mem*"]
modes = ["func"]
period_ns = 20.304
uncertainty_ns = [0.05, 0.610]

[[timing.clock]]
name = ["clk_out*", "out_clk"]
modes = ["func"]
period_ns = 40.608
uncertainty_ns = [0.05, 1.219]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.600]

# Scan shift through the clk_bx pin
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.200]

# Hit port and frame sync
[[timing.port]]
name = ["hit_*", "bx_sync"]
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.1]

# Calorimeter port
[[timing.port]]
name = ["calo_*"]
modes = ["func"]
input_ns = [0.0, 5.1]

# Output bus, against the forwarded clock at its pin
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 22.0]
against = "pin"

# AHB-Lite
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Test ports while in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Sustained workload: hits per 1,000 clk_bx cycles with a hit in every crossing
[[goal]]
figure = "bench_hits_per_kcycle"
min = 1000

# Worst hit latency in clk_bx cycles, without back-pressure
[[goal]]
figure = "bench_latency_max_cycles"
max = 3620

# Eight 512x32 and two 256x32 macros
[[goal]]
figure = "macro_area_um2"
min = 2657000

# Outline at RTL freeze: the bounding box of the L, 3,100 x 2,900 um, at 45% utilization of the L core
[[goal]]
figure = "die_area_um2"
max = 8990000
