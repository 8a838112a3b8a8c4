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
# The six bank valid flops and the 17 cells of their logic, which the ECO removes.
# The cells carry the names that synthesis gave them in the closed chip, so the
# list is taken again from the edit's list of changes after each new synthesis.
except = [
    "u_core.u_bank.bank_valid*",
    "_57848_", "_56583_", "_56584_", "_56585_", "_56586_", "_56587_", "_56588_",
    "_57847_", "_57843_", "_56582_", "_57844_", "_57846_", "_57845_", "_35048_",
    "_57841_", "_57840_", "_57842_"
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
