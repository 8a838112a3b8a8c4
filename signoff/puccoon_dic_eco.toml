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
# The eight bank valid flops and the 24 cells of their logic, which the ECO removes
except = [
    "u_core.u_bank.bank_valid*",
    "_64975_", "_59554_", "_59555_", "_59556_", "_59557_", "_59558_", "_59559_", "_59560_",
    "_59561_", "_64964_", "remap10290", "_64970_", "rebuffer6558", "_64966_", "_52122_", "_64972_",
    "_64967_", "_64968_", "_64969_", "_64965_", "_59553_", "_52121_", "_64971_", "_59552_"
]
reason = "the valid-sweep mask replaces the bank valid bits with valid lengths"

# The change stays under 3% of the placed cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100 / placed_cells"
max = 3
