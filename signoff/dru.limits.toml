kind = "block"
kit = "asap7"
cells = 100000                      # planned size about 67,000 after trial synthesis at 16 streams

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25 times full-load power

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 for power

[power]
workload = "test=full_load"
macro_mw.fakeram7_64x256 = 4.0      # single-port, every cycle
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeregfile_32x46 = 5.0    # two-port, every cycle
macro_mw.fakeregfile_64x64 = 5.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943                   # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0                     # 500 MHz
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# port budgets by interface
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "xlat_*"
modes = ["func"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "prq_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]               # tester budget
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# every other port in every mode (clocks, resets, scan ports in func, functional ports in shift):
# the same driver and load, with no budget
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# outline at 50% starting utilization, height 1.4 times width, fixed at RTL freeze (181.008 x 253.53 um)
[[goal]]
figure = "die_area_um2"
max = 45900

# cycles per 4 KB page at full load
[[goal]]
figure = "bench_page_cycles"
max = 66
