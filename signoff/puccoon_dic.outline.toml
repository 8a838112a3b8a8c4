# Core of the pad-limited die, shared by the closed chip and its ECO

# The largest core on the 30.24 um grid inside the 2,560 um pad ring
[[goal]]
figure = "core_width_um"
min = 1874.88
max = 1874.88

[[goal]]
figure = "core_height_um"
min = 1874.88
max = 1874.88
