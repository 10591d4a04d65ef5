include = "signoff/kano_ed.limits.toml"
design = "designs/kano_ed.json"

[files]
synth = "build/kano_ed/synth.v"
odb = "build/kano_ed/final.odb"
gds = "build/kano_ed/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# GOALS
# The workload holds the rate on small slots. The full geometry with eight packets a column is
# the tightest legal load at six lanes, so it is held to the same demand.
[[goal]]
figure = "bench_full_geometry_coefficients_per_cycle"
min = 22.65
