include = "signoff/kano_ed.limits.toml"
design = "designs/kano_ed.json"

[files]
synth = "build/kano_ed/synth.v"
odb = "build/kano_ed/final.odb"
gds = "build/kano_ed/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kano_ed.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kano_ed.shift.sdc"]

# The lane is hardened on its own and used here through its views.
[[macro]]
name = "kano_lane"
lef = "build/kano_lane/results/asap7/kano_lane/eco/kano_lane.lef"
gds = "build/kano_lane/final.gds"
lib = { slow = "build/kano_lane/results/asap7/kano_lane/eco/kano_lane_slow.lib", typical = "build/kano_lane/results/asap7/kano_lane/eco/kano_lane_typical.lib", fast = "build/kano_lane/results/asap7/kano_lane/eco/kano_lane_fast.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# EXTRA BENCH RUNS
# The sign-off bench holds twelve runs, so these runs of the same testbench count for
# coverage and mutants only. The oversize run fails on the design and has its own CI step.
[[extra_bench]]
top = "kano_ed_tb"
files = ["tb/kano_ed_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=order_interleaved",
    "+test=order_aligned",
    "+test=reconfigure",
    "+test=rx_reset_columns",
    "+test=short_packets",
    "+test=core_reset_traffic",
    "+test=abort_skip",
]

# GOALS
# The workload holds the rate on small slots. The full geometry with eight packets a column is
# the tightest legal load at six lanes, so it is held to the same demand.
[[goal]]
figure = "bench_full_geometry_coefficients_per_cycle"
min = 22.65

# PORT BUDGETS
# In shift the ingress and coefficient ports keep their functional budgets.
[[timing.port]]
name = "rx_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.576]
output_ns = [0.0, 0.576]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "coef_*"
modes = ["shift"]
input_ns = [0.0, 0.613]
output_ns = [0.0, 0.613]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Status is registered on both sides, so each side takes half the period.
[[timing.port]]
name = "stat_*"
input_ns = [0.0, 0.472]
output_ns = [0.0, 0.472]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Chains reach lanes through the spine, which leaves 20% of the period outside.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.189]
output_ns = [0.0, 0.189]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.read_gray", "u_ingress_fifo.write_gray", "u_reset_control.read_running"]
reason = "the FIFO's Gray pointers and the read side's release, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "core_rst_n"]
reason = "the asynchronous reset pins reach only reset synchronizers; rx_rst_n reaches u_rx_reset on rx_clk and u_read_capture on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.g_entry[*].word"]
to = ["u_ingress_fifo.beat"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and stitched into chains after global placement"
