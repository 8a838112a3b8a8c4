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
    "_64414_", "_60068_", "_60069_", "_60070_", "_60071_", "_60072_", "_60073_", "_60074_",
    "_60075_", "_64407_", "_64412_", "_64402_", "_64413_", "rebuffer5708", "_60067_", "_64403_",
    "_64404_", "_64405_", "_64406_", "_64408_", "_64409_", "_64410_", "_64411_", "_60066_"
]
reason = "the valid-sweep mask replaces the bank valid bits with valid lengths"

# The change stays under 3% of the placed cells
[[goal]]
figure = "eco_changed_cells_pct"
value = "(cells_added + cells_removed + cells_resized + cells_moved) * 100 / placed_cells"
max = 3
