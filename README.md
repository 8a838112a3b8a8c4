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

Unless a row says otherwise, the figures come from the whole sign-off run
`signoff run signoff/puccoon_dic.toml` of the routed chip at commit a3f27c3
(run 07 in `runs/`), at the slow, typical and fast corners in both modes, with
parasitics extracted from the layout. The chip is not signed off: the open
items are listed under Status and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns), slow corner, 5% OCV, 250 ps uncertainty | +1.011 ns in `func`, +0.715 ns in `shift` | run 07 |
| Hold | slow and fast corners, 50 ps uncertainty | +0.044 ns (fast), +0.227 ns (slow) | run 07 |
| Output bus to `smp_clk_out` | 3.0 ns setup, 1.0 ns hold, 10 pF | met at every corner, all 34 outputs timed | run 07, output path check |
| MISO | valid 20 ns after the falling edge | met | run 07 |
| Throughput | at most 2.0 core cycles per cell | 2.0 (`FIGURE cycles_per_cell`) | run 07 |
| Latency | at most 24 cycles, fixed | exactly 24 for every entry | latency check, commit a3f27c3 |
| Cells | about 32,000, ceiling 64,000 | 41,829 synthesized (40,674 logic cells), 50,921 placed after the clock trees and repair | run 07 |
| SRAMs, pads | eight 512x64, 95 pads | 8 (`SWEEPS` = 8), 95 in the specified order | run 01, floorplan check |
| Utilization | at most 53% | 50.2% | run 07 |
| Outline | square, pad ring, seal ring | core 2,086.56 um, die 2,767 um, set by utilization | run 07 |
| Keep-out | S/5 at the northeast core corner | no cells, no signal wires | floorplan check |
| Signal layers | Metal2 to Metal5 | met, ports on Metal5 of their bond pads | run 07 |
| Static drop | at most 3% | 3.03% (run 07), 2.74% after the wider straps of commit cf667da | run 07, `--only power,ir` at cf667da |
| DRC | kit deck, no marker | 36 density windows under 25% on Metal1 to Metal5; no other marker | run 07 |
| LVS, antennas, routing | clean | clean | run 07 |
| Power | reported | 126.3 mW on the 50 MHz workload | run 07 |
| Testbench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs; 99.3% lines, 98.8% branches; 28 of 30, 18 of 20 | run 07 |
| Equivalence, RTL match, crossings, gate simulation | pass | pass | run 07 |
| Scan | full scan, chains by domain | 34 chains, 9,226 flops, every chain shifts | scan check, commit a3f27c3 |

## Status

The chip is routed, and the whole sign-off run of commit a3f27c3 passed 27
checks. It is not signed off. Open:

* DRC density: 36 windows of 800 um with Metal1 to Metal5 under 25% after the
  kit's metal fill (`signoff/pending`). An own fill in tiles is not in the flow
  yet.
* Static drop: 3.03% in that run. The wider TopMetal1 straps of commit cf667da
  gave 2.74% in a `power,ir` run; the whole run has not been repeated on it.
* The kit's extra DRC rules, the electromigration check of the supply segments,
  the board timing sheet, the RTL freeze and the valid-sweep mask ECO.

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
the sign-off command's lock, design and bench checks, synthesis and the layout
through placement, the equivalence check of the placed netlist, the early
sign-off run on the placed DEF, the floorplan check and the output path check.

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
| `make signoff-bench` | The sign-off command's lock, design, bench and mutants checks |
| `make signoff-early` | The sign-off command's early run on the placed DEF |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make route finish gds` | Clock trees, routing, fill cells and the merged GDS |
| `make readme-picture` | Redraws `doc/routed.png` from the routed DEF |
| `make ci` | Everything above, as CI runs it |

The project needs the `signoff` command, OpenROAD, Yosys, Verilator, KLayout and
the IHP SG13G2 PDK in `$PDK_ROOT`, and the tools listed in `tools/README.rst`.
