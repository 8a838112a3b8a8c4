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
# The eight bank valid flops and the 26 cells of their logic, which the ECO removes
except = [
    "u_core.u_bank.bank_valid*",
    "_64863_", "_59461_", "_59462_", "_59463_", "_59464_", "rebuffer5436", "_59465_",
    "_59466_", "_59467_", "_59468_", "_64855_", "rebuffer4559", "_64850_", "_64862_",
    "rebuffer5927", "_64851_", "_64852_", "_64853_", "_64854_", "_64860_", "_64861_",
    "_59460_", "_64856_", "_64857_", "_64858_", "_64859_"
]
reason = "the valid-sweep mask replaces the bank valid bits with valid lengths"

# The change stays under 3% of the placed cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100 / placed_cells"
max = 3
