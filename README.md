# puccoon-dic

puccoon-dic is a coherent sweep-to-sweep interference canceller for solid-state
marine radar, built as one flat chip in IHP SG13G2. It takes pulse-compressed
complex samples from the radar's FPGA at up to 50 Msps, keeps the last eight
sweeps in a corner-turn memory of eight 512x64 SRAMs, transforms each range cell
across slow time with an 8-point FFT, flags cells that another radar's pulse has
hit, zeroes the affected bins and returns the rebuilt newest sample with a fixed
delay of 24 core cycles. The core runs at 115 MHz inside a ring of 95 pads. An SPI
port sets the taper, the threshold scale and the sweep length.

![Placed design](doc/placed.png)

The placed chip: four columns of turned SRAMs, the datapath between them, the
output FIFO below the northeast keep-out, and the 95-pad ring.

## Targets and results

Figures come from the runs in `runs/`, at commit 2292970 (RTL, constraints
and flow) unless a row says otherwise. The design is placed, not yet routed, so
it is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns) | +0.735 ns worst setup slack after placement, slow corner, 5% OCV, 250 ps uncertainty | run 04 |
| Sample clock paths | 20 ns | +0.656 ns after placement | run 04 |
| Output bus to `smp_clk_out` | 3.0 ns setup, 1.0 ns hold, 10 pF | all 34 outputs have a setup and a hold path; +0.758 ns after placement | run 04, output path check |
| Throughput | at most 2.0 core cycles per cell | 2.0 (`FIGURE cycles_per_cell`) | bench, commit 0800d5b |
| Latency | at most 24 cycles, fixed | exactly 24 for every entry | latency check, commit 0800d5b |
| Cells | about 32,000, ceiling 64,000 | 42,017 (40,555 logic cells), 9,226 flops | run 01, run 04 |
| SRAMs | eight 512x64 | 8 (`SWEEPS` = 8) | run 01 |
| Pads | 95 | 95, in the specified order | floorplan check, run 04 |
| Utilization | at most 53% | 51.6% of the core less the keep-out | run 04 |
| Outline | square, pad ring, seal ring | core 2,086.56 um, die 2,767 um, set by utilization | run 04 |
| Keep-out | S/5 at the northeast core corner | empty of cells | floorplan check, run 04 |
| Testbench | all runs pass | 12 of 12, 6 s of simulation | bench, commit 0800d5b |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; survivors in `doc/verification.rst` | mutants, commit 630cffc |
| Equivalence | placed netlist equal to the RTL | proved, with `scan_en` and `test_mode` at 0 | run 04 |
| Scan | full scan, chains by domain | 34 chains, 9,226 flops, every chain shifts | run 04 |
| Hold, IR drop, DRC, LVS, antenna, density | as the limits | not run yet | |

## Status

Closed: the specification and interface, the design review table, the
reference model and its cases, the full RTL, the testbench with its mutants,
the fixed-latency check, the constraints of both modes, synthesis, and the
floorplan, power grid, scan and placement stages with their own checks.

Open: clock trees, routing, fill, the seal ring, the merged GDS and a whole
sign-off run in both modes at every corner; coverage in CI; the RTL freeze and
the valid-sweep mask ECO. `signoff/pending` lists the known misses. The design
is flat, so flat timing across a hierarchy does not apply.

The tools that synthesize, place and route, simulate and check equivalence are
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
| `make readme-picture` | Redraws `doc/placed.png` from the placed DEF |
| `make ci` | Everything above, as CI runs it |

The project needs the `signoff` command, OpenROAD, Yosys, Verilator, KLayout and
the IHP SG13G2 PDK in `$PDK_ROOT`, and the tools listed in `tools/README.rst`.
