# Squall-CFG sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 3.0

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "key_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "row*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "frame_cycles_per_engine"
value = "bench_frame_interval * bench_cipher_engines"
max = 384

# Outline frozen with the RTL: die 223.56 x 149.04 um (1.5 to 1)
[[goal]]
figure = "die_area_um2"
min = 33319
max = 33320
