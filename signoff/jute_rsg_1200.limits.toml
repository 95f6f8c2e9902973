# Jute-RSG sign-off limits of the 1.2 GHz speed grade, from the specification
# The layout of jute_rsg, signed off at 0.833 ns; every limit but the period is jute_rsg's
kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells; this is a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for IR analysis: the kit's SRAM Liberty charges each macro about 3.2 mW at
# 1.125 GHz and 3.4 mW at 1.2 GHz, which covers the specification's 3 mW, so none is added

# Clock: 1.2 GHz in func, scan shift at 100 MHz through the same pin
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

# Clock pin, driven from the transmit clock spine
[[timing.port]]
name = ["clk"]
driver = "BUFx8_ASAP7_75t_L"

# Scan ports in shift
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# East edge: the resource-element mapper sits farther away
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
load_ff = 10.0

# West edge and every other port in func
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every other port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: a 1,620-point pilot from its request packet to its last beat
[[goal]]
figure = "bench_pilot_cycles_1620"
max = 8000

# Outline of jute_rsg, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 33163
