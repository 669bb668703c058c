# Kolwezi-DPD targets, from the specification
kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5

[timing]
max_delay_ns = 1.0

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# transmit in, the channel filter abuts
[[timing.port]]
name = ["tx_in_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# observation-receiver feedback
[[timing.port]]
name = ["fb_in_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# transmit out, to the DAC interface
[[timing.port]]
name = ["tx_out_*"]
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite slave, its reset (released on an hclk edge) and its interrupt
[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hmastlock", "hready", "hwdata*", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# tester, in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# sustained stream, one sample every fourth cycle
[[goal]]
figure = "bench_throughput_msps"
min = 250.0

# fixed input-to-output latency
[[goal]]
figure = "bench_latency_cycles"
max = 200

# coefficient update after a capture, 18,000 cycles with two taps and about 7,000 more for each added tap
[[goal]]
figure = "update_time_ratio"
value = "bench_update_cycles / (18000 + 7000 * (bench_memory_taps - 2))"
max = 1.0

# outline frozen at RTL freeze: 2:1 at 54% starting utilization, 261.36 x 130.68 um
[[goal]]
figure = "die_area_um2"
max = 34155.0
