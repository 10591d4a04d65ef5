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
# coverage and mutants only. The oversize run fails on the design and has its own CI step. The
# column time monitor is bound into the testbench and checks only the runs given +column_time.
[[extra_bench]]
top = "kano_ed_tb"
files = ["tb/kano_ed_tb.sv", "tests/column_time_monitor.sv", "tests/read_grant_monitor.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=order_interleaved",
    "+test=order_aligned",
    "+test=reconfigure",
    "+test=reconfigure_slots",
    "+test=rx_reset_columns",
    "+test=short_packets",
    "+test=core_reset_traffic",
    "+test=abort_skip",
    "+test=planes_one_lane +column_time +grant_check",
    "+test=planes_packet_starts +column_time +grant_check",
    "+test=grants_eight_groups +column_time +grant_check",
    "+test=grants_four_groups +column_time +grant_check",
    "+test=grants_count_words +column_time +grant_check",
    "+test=grants_header_slack +column_time +grant_check",
    "+test=padding_words +column_time +grant_check",
    "+test=padding_all_words +column_time +grant_check",
    "+test=padding_short_packets +column_time +grant_check",
    "+test=padding_geometry +column_time +grant_check",
    "+test=padding_four_groups +column_time +grant_check",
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

# At six lanes slices 6 and 7 of the coefficient bus carry no lane, so their data and user bits are tied
# low.
[[allow]]
what = "constant_output"
names = ["coef_data[384]", "coef_data[385]", "coef_data[386]", "coef_data[387]", "coef_data[388]", "coef_data[389]", "coef_data[390]", "coef_data[391]", "coef_data[392]", "coef_data[393]", "coef_data[394]", "coef_data[395]", "coef_data[396]", "coef_data[397]", "coef_data[398]", "coef_data[399]", "coef_data[400]", "coef_data[401]", "coef_data[402]", "coef_data[403]", "coef_data[404]", "coef_data[405]", "coef_data[406]", "coef_data[407]", "coef_data[408]", "coef_data[409]", "coef_data[410]", "coef_data[411]", "coef_data[412]", "coef_data[413]", "coef_data[414]", "coef_data[415]", "coef_data[416]", "coef_data[417]", "coef_data[418]", "coef_data[419]", "coef_data[420]", "coef_data[421]", "coef_data[422]", "coef_data[423]", "coef_data[424]", "coef_data[425]", "coef_data[426]", "coef_data[427]", "coef_data[428]", "coef_data[429]", "coef_data[430]", "coef_data[431]", "coef_data[432]", "coef_data[433]", "coef_data[434]", "coef_data[435]", "coef_data[436]", "coef_data[437]", "coef_data[438]", "coef_data[439]", "coef_data[440]", "coef_data[441]", "coef_data[442]", "coef_data[443]", "coef_data[444]", "coef_data[445]", "coef_data[446]", "coef_data[447]", "coef_data[448]", "coef_data[449]", "coef_data[450]", "coef_data[451]", "coef_data[452]", "coef_data[453]", "coef_data[454]", "coef_data[455]", "coef_data[456]", "coef_data[457]", "coef_data[458]", "coef_data[459]", "coef_data[460]", "coef_data[461]", "coef_data[462]", "coef_data[463]", "coef_data[464]", "coef_data[465]", "coef_data[466]", "coef_data[467]", "coef_data[468]", "coef_data[469]", "coef_data[470]", "coef_data[471]", "coef_data[472]", "coef_data[473]", "coef_data[474]", "coef_data[475]", "coef_data[476]", "coef_data[477]", "coef_data[478]", "coef_data[479]", "coef_data[480]", "coef_data[481]", "coef_data[482]", "coef_data[483]", "coef_data[484]", "coef_data[485]", "coef_data[486]", "coef_data[487]", "coef_data[488]", "coef_data[489]", "coef_data[490]", "coef_data[491]", "coef_data[492]", "coef_data[493]", "coef_data[494]", "coef_data[495]", "coef_data[496]", "coef_data[497]", "coef_data[498]", "coef_data[499]", "coef_data[500]", "coef_data[501]", "coef_data[502]", "coef_data[503]", "coef_data[504]", "coef_data[505]", "coef_data[506]", "coef_data[507]", "coef_data[508]", "coef_data[509]", "coef_data[510]", "coef_data[511]", "coef_user[18]", "coef_user[19]", "coef_user[20]", "coef_user[21]", "coef_user[22]", "coef_user[23]"]
reason = "slices 6 and 7 of the coefficient bus have no lane at NUM_LANES = 6 and are driven low"
