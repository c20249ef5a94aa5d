# Kloof-TL1 sign-off limits

# Both revisions are variants of one configuration and share these limits.

kind = "block"
kit = "asap7"

# Planned size was about 50,000 cells; this ceiling stays although first synthesis counted
# about 88,000 at four lookups, because the design fits under it.
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis, per instance.
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 5.0
macro_mw.fakeregfile_64x64 = 2.0

# Functional mode: clk_core at 1.06 GHz, clk_reg at 200 MHz, asynchronous.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift mode: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge: quad request.
[[timing.port]]
name = "tex_req_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# East edge: texel return.
[[timing.port]]
name = "tex_rsp_*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# North edge: L2 crossbar port.
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# North edge: load-return pass-through entry.
[[timing.port]]
name = "ldret_in*"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# South edge: load-return pass-through exit.
[[timing.port]]
name = "ldret_out*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# South edge: register port on clk_reg, 40% of its period each way.
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained conflict-free hit throughput: one quad per clock.
[[goal]]
figure = "bench_hit_quads_per_kcycle"
min = 1000

# Hit latency without contention: at most 16 cycles.
[[goal]]
figure = "bench_hit_latency_cycles"
max = 16

# Base outline: a 2:1 die sized for 45% starting utilization (380.16 x 190.08 um).
# The narrow revision is smaller, so the same bound holds for it.
[[goal]]
figure = "die_area_um2"
max = 72261
