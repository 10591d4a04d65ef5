include = "signoff/kano_lane.limits.toml"
design = "designs/kano_lane.json"

[files]
synth = "build/kano_lane/synth.v"
odb = "build/kano_lane/final.odb"
gds = "build/kano_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/kano_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kano_lane.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# EXTRA BENCH RUNS
# The read arbiter's slack only orders reads, so a fault there costs cycles and no beat. The
# column time monitor and the grant monitor, which checks every bank grant and the header
# distance against a model of the rule, turn such a fault into a testbench failure.
[[extra_bench]]
top = "kano_ed_tb"
files = [
    "rtl/common/reset_sync.sv",
    "rtl/common/synchronizer.sv",
    "rtl/top/config_decoder.sv",
    "rtl/top/header_parser.sv",
    "rtl/top/ingress_fifo.sv",
    "rtl/top/lane_dispatcher.sv",
    "rtl/top/merge_buffer.sv",
    "rtl/top/merger.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/skid_stage.sv",
    "rtl/top/status_flags.sv",
    "rtl/kano_ed.sv",
    "tb/kano_ed_tb.sv",
    "tests/column_time_monitor.sv",
    "tests/read_grant_monitor.sv",
]
timescale = "1ns/1ps"
plusargs = [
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

# PORT BUDGETS
# Lane inputs arrive by 60% of the period and outputs leave a flop by 25% of it. The spine
# and the outer channels take the rest of the cycle.
[[timing.port]]
name = "in_*"
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.707]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.707]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.566]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Chains start and end at flops behind the pins, so they keep the lane budgets.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.566]
output_ns = [0.0, 0.707]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for their scan twins after the floorplan and stitched into chains after global placement"

# The lane has no reset synchronizer, so no cell reads test_mode. The port keeps the lane's test
# interface the same as the top's.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "no reset synchronizer in the lane for test_mode to release"
