# Grunion-VRU: limits of the specification (one flat level)
kind = "block"
kit = "asap7"
cells = 95000                      # planned size at BATCH 16; sign-off allows 1.5 times it at synthesis (142,500)

[limits]
ir_drop_pct = 2.4                  # 3 % at 1.25 times full-load power; static drop scales with current

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power only

# A macro clocked every cycle draws 3.0 mW from its Liberty clock energy alone. The
# 64x256 is counted at 5 mW when accessed every cycle, so 2 mW is added to it; the
# 128x64 and 256x32 (2 mW) are already covered by their Liberty figure.
[power]
macro_mw.fakeram7_64x256 = 2.0

# CLOCKS: functional mode
[[timing.clock]]
name = "gclk"
modes = ["func"]
period_ns = 0.889                  # 1.125 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                    # 400 MHz, asynchronous to gclk
uncertainty_ns = [0.008, 0.075]

# CLOCKS: scan shift mode
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # 100 MHz shift on both clock pins
uncertainty_ns = [0.008, 0.075]

# PORTS: functional mode, by interface
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.44]             # L2 sits across the GPU
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "vd_*"
modes = ["func"]
input_ns = [0.0, 0.32]             # shader front end is adjacent
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "pa_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PORTS: scan shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]              # tester strobe, 20 % of the shift period
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PORTS: clocks, resets and test controls in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# GOALS
[[goal]]
figure = "bench_batches_per_kcycle"   # FIGURE batches_per_kcycle, full-load workload run
min = 950

[[goal]]
figure = "bench_latency_cycles"       # FIGURE latency_cycles, worst run
max = 24

# OUTLINE: frozen with the RTL (die 281.3 x 190.1 um, 3:2 core at 48 % starting utilization)
[[goal]]
figure = "die_area_um2"
min = 53400
max = 53500
