include = ["signoff/puccoon_dic.limits.toml", "signoff/puccoon_dic.common.toml", "signoff/puccoon_dic.outline.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/puccoon_dic.v"
def = "build/flow/final/puccoon_dic.def"
gds = "build/flow/final/puccoon_dic.gds"

[power]
workload = "test=workload"
