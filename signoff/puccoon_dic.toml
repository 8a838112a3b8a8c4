include = ["signoff/puccoon_dic.limits.toml", "signoff/puccoon_dic.common.toml", "signoff/puccoon_dic.outline.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/puccoon_dic.v"
def = "build/flow/final/puccoon_dic.def"
gds = "build/flow/final/puccoon_dic.gds"

[power]
workload = "test=workload"

# The bench of a sweep that starts with an entry of its own, which catches a
# stale start of the detector's running sums that the main bench leaves
[[extra_bench]]
top = "sweep_start_tb"
files = ["tests/bench/sweep_start_tb.sv"]
plusargs = ["+test=sweep_start"]
