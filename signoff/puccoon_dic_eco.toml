include = ["signoff/puccoon_dic.limits.toml", "signoff/puccoon_dic.common.toml", "signoff/puccoon_dic.outline.toml"]
name = "puccoon_dic_eco"
design = "build/eco/design.json"

# The patched chip synthesized whole, and the closed layout with the change
[files]
synth = "build/eco/synth/puccoon_dic.v"
def = "build/eco/final/puccoon_dic.def"
gds = "build/eco/final/puccoon_dic.gds"

# The workload run reads the copy's own cases
[power]
workload = "+test=workload +cases=build/eco/src/tests/cases/"

# Die, pads, pins and every placed cell of the closed chip stay where they are
[frozen]
start = "build/flow/final/puccoon_dic.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The six bank valid flops and the 18 cells of their logic, which the ECO removes.
# The cells carry the names that synthesis and the layout's repair gave them in
# the closed chip, so the list is taken again from the edit's list of changes
# after each new layout of the closed chip.
except = [
    "u_core.u_bank.bank_valid*",
    "_58149_", "_56916_", "_56917_", "_56918_", "_56919_", "_56920_", "_56921_",
    "_58148_", "_58144_", "_56915_", "_56987_", "_58146_", "_58145_", "_58147_",
    "_58142_", "_58141_", "_58143_", "fanout6995"
]
reason = "the valid-sweep mask replaces the bank valid bits with valid lengths"

# The change stays under 3% of the placed cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100 / placed_cells"
max = 3

# The bench of a sweep that starts with an entry of its own, which catches a
# stale start of the detector's running sums that the main bench leaves
[[extra_bench]]
top = "sweep_start_tb"
files = ["tests/bench/sweep_start_tb.sv"]
plusargs = ["+test=sweep_start"]
