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
# The eight bank valid flops and the 28 cells of their logic, which the ECO removes
except = [
    "u_core.u_bank.bank_valid*", "_48798_", "_59237_", "_59238_", "_59239_", "_59240_",
    "_59241_", "_59242_", "_59243_", "_59244_", "_59245_", "_59246_", "_59247_",
    "_65599_", "_65600_", "_65601_", "_65602_", "_65603_", "_65604_", "_65605_",
    "_65606_", "_65607_", "_65608_", "_65609_", "_65610_", "_65611_", "fanout9511",
    "rebuffer6133", "rebuffer6863"
]
reason = "the valid-sweep mask replaces the bank valid bits with valid lengths"

# The change stays under 3% of the placed cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100 / placed_cells"
max = 3
