# Outline of the eight-sweep chip and its ECO

# Frozen outline: the die and core that the utilization rule set at the RTL freeze of release 2.0
[[goal]]
figure = "die_width_um"
min = 2677
max = 2677

[[goal]]
figure = "die_height_um"
min = 2677
max = 2677

[[goal]]
figure = "core_width_um"
min = 1995.84
max = 1995.84

[[goal]]
figure = "core_height_um"
min = 1995.84
max = 1995.84
