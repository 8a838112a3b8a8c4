include = ["signoff/puccoon_dic_s6.limits.toml", "signoff/puccoon_dic.common.toml"]
name = "puccoon_dic_s6"
design = "build/s6/design.json"

# The six-sweep chip synthesized whole from the patched copy, and its layout
[files]
synth = "build/s6/flow/synth/puccoon_dic.v"
def = "build/s6/flow/final/puccoon_dic.def"
gds = "build/s6/flow/final/puccoon_dic.gds"

# The workload run reads the copy's own cases
[power]
workload = "+test=workload +cases=build/s6/src/tests/cases/"

# The bench of a sweep that starts with an entry of its own, which catches a
# stale start of the detector's running sums that the main bench leaves
[[extra_bench]]
top = "sweep_start_tb"
files = ["tests/bench/sweep_start_tb.sv"]
plusargs = ["+test=sweep_start"]

# Core of the pad-limited die: the largest on the 30.24 um grid inside the pad ring
[[goal]]
figure = "core_width_um"
min = 1874.88
max = 1874.88

[[goal]]
figure = "core_height_um"
min = 1874.88
max = 1874.88
