kind = "block"
kit = "sky130hd"

# The size check allows 1.5 times this figure, which is twice the planned 39,000 cells.
cells = 52000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# Each active SRAM draws 5 mW for the drop analysis.
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# CLOCKS
[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 10.851
uncertainty_ns = [0.05, 0.3255]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 10.851
uncertainty_ns = [0.05, 0.3255]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORT BUDGETS
[[timing.port]]
name = ["rx_tdata", "rx_tvalid"]
modes = ["func"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = ["cor_tdata", "cor_tvalid"]
modes = ["func"]
output_ns = [0.0, 4.3]

# Carrier sources sit across the die.
[[timing.port]]
name = ["car0_*", "car1_*", "car2_*", "car3_*"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 10.0]

# THROUGHPUT, LATENCY AND UPDATE TIME
# From FIGURE lines of the workload run.
[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 11

[[goal]]
figure = "bench_update_cycles"
max = 36000

# OUTLINE
# Fixed at RTL freeze: 46% starting utilization at an aspect of 1.1 gives a die of 2,254.0 x 2,053.6 um.
[[goal]]
figure = "die_area_um2"
max = 4630000
