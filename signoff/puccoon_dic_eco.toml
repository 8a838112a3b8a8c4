include = ["signoff/puccoon_dic.limits.toml", "signoff/puccoon_dic.common.toml"]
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
# The eight bank valid flops and the 30 cells of their logic, which the ECO removes
except = [
    "u_core.u_bank.bank_valid*",
    "_64935_", "rebuffer10554", "_61047_", "rebuffer10556", "_61048_", "rebuffer10553", "_61049_",
    "rebuffer10555", "_61050_", "_61051_", "rebuffer5445", "_61052_", "rebuffer5465", "_61053_",
    "_61054_", "_64934_", "_64932_", "_64931_", "rebuffer6298", "_61046_", "_64933_",
    "_54392_", "_64926_", "_64930_", "_64923_", "_64924_", "_64925_", "_64927_",
    "_64928_", "_64929_"
]
reason = "the valid-sweep mask replaces the bank valid bits with valid lengths"

# The change stays under 3% of the placed cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100 / placed_cells"
max = 3
