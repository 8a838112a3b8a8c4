# puccoon-dic

puccoon-dic is a coherent sweep-to-sweep interference canceller for solid-state
marine radar, built as one flat chip in IHP SG13G2. It takes pulse-compressed
complex samples from the radar's FPGA at up to 50 Msps, keeps the last eight
sweeps in a corner-turn memory of eight 512x64 SRAMs, transforms each range cell
across slow time with an 8-point FFT, flags cells that another radar's pulse has
hit, zeroes the affected bins and returns the rebuilt newest sample with a fixed
delay of 24 core cycles. The core runs at 115 MHz inside a ring of 95 pads. An SPI
port sets the taper, the threshold scale and the sweep length.

![Routed chip](doc/routed.png)

The routed chip: four columns of turned SRAMs, the datapath between them, the
output FIFO below the northeast keep-out (dark), and the 95-pad ring.

## Targets and results

Unless a row says otherwise, the figures come from run 09 in `runs/`: `make
signoff` on a clean clone of commit 5d5fa3c, which rebuilt the chip from the RTL
to the GDS and ran `signoff run signoff/puccoon_dic.toml` at the slow, typical
and fast corners in both modes, with parasitics extracted from the layout, and
then the own checks. The sign-off command gave SIGNOFF PASS, and every own check
passed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns), slow corner, 5% OCV, 250 ps uncertainty | +1.003 ns in `func`, +0.864 ns in `shift` | run 09 |
| Hold | slow and fast corners, 50 ps uncertainty | +0.046 ns (fast), +0.220 ns (slow) | run 09 |
| Input bus | valid 2.5 ns before to 1.5 ns after `smp_clk` | the chip needs 0.94 ns of setup and 0.83 ns of hold (slow) | run 09, board timing |
| Output bus to `smp_clk_out` | 3.0 ns setup, 1.0 ns hold at the FPGA, 10 pF | 8.66 ns setup, 9.18 ns hold (slow, worst pins) | run 09, board timing |
| MISO | valid 20 ns after the falling edge | 15.89 ns (from `spi_cs_n`), 8.38 ns (from the register), slow | run 09, board timing |
| Throughput | at most 2.0 core cycles per cell | 2.0 (`FIGURE cycles_per_cell`) | run 09 |
| Latency | at most 24 cycles, fixed | exactly 24 for every entry | run 09, latency check |
| Cells | about 32,000, ceiling 64,000 | 41,829 synthesized (40,674 logic cells), 50,989 placed after the clock trees and repair | run 09 |
| SRAMs, pads | eight 512x64, 95 pads | 8 (`SWEEPS` = 8), 95 in the specified order | run 09, floorplan check |
| Utilization | at most 53% | 50.2% | run 09 |
| Outline | square, pad ring, seal ring | core 2,086.56 um, die 2,767 um, set by utilization | run 09 |
| Keep-out | S/5 at the northeast core corner | no cells, no signal wires | run 09, floorplan check |
| Signal layers | Metal2 to Metal5 | met, ports on Metal5 of their bond pads | run 09 |
| Static drop | at most 3% per rail | 0.84% (VDD), 0.56% (VSS) | run 09 |
| Electromigration | the technology LEF's DC limits | worst 0.35 of the limit (a VDD Metal1 rail), vias 0.14 | run 09, EM check |
| DRC, LVS, antennas, routing | clean | clean | run 09 |
| Power | reported | 126.5 mW on the 50 MHz workload | run 09 |
| Testbench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs; 99.3% lines, 98.8% branches; 29 of 30, 18 of 20 | run 09 |
| Equivalence, RTL match, crossings, gate simulation | pass | pass | run 09 |
| Scan | full scan, chains by domain | 34 chains, 9,226 flops, every chain shifts in the final netlist | run 09, scan check |

## Status

The chip is signed off at commit 5d5fa3c: run 09 gave SIGNOFF PASS and every
own check passed. The pinout and the timing at the pins are in
`doc/board_timing.rst`, which `make board-timing` generates from the sign-off
run.

The RTL is frozen at commit a225967 (tag `rtl-freeze`). Since then an RTL change
needs a reason from a report, a review finding or a failing test. The frozen
outline is a die of 2,767 um and a core of 2,086.56 um, at 50.2% utilization;
the utilization rule sets the core side (see the specification, Outline). The
sign-off configuration holds the outline as goals.

Not covered by that run: the kit's extra DRC rules (`decks.extra_rules =
false`), the 1,182 Pad.fR markers where each bond pad meets its I/O cell, which
the command does not count, the antennas of the pads' inputs, which have no
antenna data in their LEF, and the IOVDD and IOVSS rails in the drop analysis.
The valid-sweep mask is not built yet.

The design is flat, so flat timing across a hierarchy does not apply. The
tools that synthesize, place and route, simulate and check equivalence are
described, with their versions, in `tools/README.rst`. The sign-off command
`signoff` is required, and only its SIGNOFF PASS signs the design off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Bit-accurate reference model and the generator of `tests/cases/` |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Generated test cases, the latency check, the scan shift simulation |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Floorplan, scan, power grid, placement and later layout stages |
| `scripts/` | The project's own checks of the layout |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `runs/` | Table and records of the runs that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs
the sign-off command's lock, design, bench, coverage and mutants checks, the
latency check, synthesis and the layout
through placement, the equivalence check of the placed netlist, the early
sign-off run on the placed DEF, the floorplan, placed-design, output path,
scan and four-state checks.

| Target | Does |
|---|---|
| `make synth` | Synthesis at the slow corner |
| `make place` | Floorplan, scan flops, power grid and placement |
| `make check-floorplan` | Utilization, keep-out, pad sides, macro orientation, layers, scan |
| `make check-placed` | Constraints that match nothing, unconstrained endpoints, macros, supply pins |
| `make check-output-paths` | A setup and a hold path on every sample output |
| `make scan-check` | Shifts a pattern through every scan chain of the placed netlist |
| `make equiv` | Equivalence of the placed netlist with the RTL |
| `make latency` | Fixed latency of every entry at the core |
| `make signoff-bench` | The sign-off command's lock, design, bench, coverage and mutants checks |
| `make signoff-early` | The sign-off command's early run on the placed DEF |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make route finish gds` | Clock trees, routing, fill cells, seal ring, metal fill and the merged GDS |
| `make views` | Abstract LEF, netlists, SDC of both modes, and Liberty and SPEF at each corner |
| `make scan-check-final`, `make xprop-final` | The scan and four-state checks on the final netlist |
| `make em` | Electromigration of every supply segment and via, from a sign-off run's currents |
| `make board-timing` | Regenerates `doc/board_timing.rst` from a sign-off run |
| `make readme-picture` | Redraws `doc/routed.png` from the routed DEF |
| `make ci` | The checks up to placement, as CI runs them |
| `make signoff` | Everything from the RTL to the GDS, the sign-off command and the own checks; adds its time and result to `runs/make_signoff.csv` |

The project needs the `signoff` command, OpenROAD, Yosys, Verilator, KLayout and
the IHP SG13G2 PDK in `$PDK_ROOT`, and the tools listed in `tools/README.rst`.
