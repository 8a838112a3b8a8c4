# puccoon-dic

puccoon-dic is a coherent sweep-to-sweep interference canceller for solid-state
marine radar, built as one flat chip in IHP SG13G2. It takes pulse-compressed
complex samples from the radar's FPGA at up to 50 Msps, keeps the last eight
sweeps in a corner-turn memory of eight 512x64 SRAMs, transforms each range cell
across slow time with an 8-point FFT, flags cells that another radar's pulse has
hit, zeroes the affected bins and returns the rebuilt newest sample with a fixed
delay of 24 core cycles. The core runs at 115 MHz inside a ring of 95 pads. An SPI
port sets the taper, the threshold scale and the sweep length. A six-sweep
derivative, `puccoon_dic_s6`, keeps six sweeps in six SRAMs with a DFT filter
bank in place of the FFT, in the 2,560 um die that the pad ring sets.

![Routed chip](doc/routed.png)

The routed eight-sweep chip (2,677 um die), the same in runs 24 and 27: four columns of turned SRAMs, the
datapath between them, the output FIFO below the northeast keep-out (dark), and
the 95-pad ring. The ECO's
cells, highlighted in `doc/eco_cells.png`, lie in a column beside the bank
controller's SRAMs and do not change the picture at this scale.

![Routed six-sweep derivative](doc/routed_s6.png)

The six-sweep derivative of runs 26 and 27 (2,560 um die): three columns of turned
SRAMs, the west pair facing across its 140 um channel and the east column
facing the datapath, with the output side below the keep-out.

## Targets and results

The chip that ships is the closed layout with the valid-sweep mask added as an
ECO (`eco/README.rst`). The figures come from run 27 in `runs/`: `make release`
on a clean clone of commit 9047735, release 3.0, which rebuilt the closed chip,
the ECO and the six-sweep derivative from the RTL to the GDS, ran `signoff run
--release` on the three configurations at the slow, typical and fast corners in
both modes, with parasitics extracted from the layout, and every own check.
The three runs gave SIGNOFF PASS and every own check passed. The eight-sweep
GDS files are byte for byte those of release 2.0 (run 24), so its figures are
unchanged. Run 28, `make signoff` of commit 193d3dd on a clean clone, which adds
the short sweep bench to the own checks and changes no source of the chips, gave
the three SIGNOFF PASS verdicts and the same figures again, with the eight-sweep
GDS files byte for byte. Rows that name release 1.0 come from its runs 15 and 16.

| Target | Limit | Closed chip | With the ECO |
|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns), slow corner, 5% OCV, 250 ps uncertainty | +0.726 ns in `func`; in `shift` (40 ns), +1.886 ns on the 8 ns bound of the clock crossings, from `u_spi.wr_addr[5]` to `u_regfile.active_taper[37]` | +0.609 ns in `func`; +1.860 ns in `shift` on the same bound |
| Hold | slow and fast corners, 50 ps uncertainty | +0.076 ns (fast), +0.233 ns (slow) | +0.032 ns (fast), +0.214 ns (slow) |
| Board timing at the pins | input 2.5/1.5 ns, outputs 3.0/1.0 ns into 10 pF, MISO 20 ns | met at every corner (`doc/board_timing.rst` is the shipping chip's page) | met at every corner |
| Throughput | at most 2.0 core cycles per cell | 2.0 (`FIGURE cycles_per_cell`) | 2.0 |
| Latency | at most 24 cycles, fixed | exactly 24 for every entry | exactly 24 on the patched RTL |
| Cells | about 32,000, ceiling 64,000 | 39,970 synthesized, 48,365 placed | 40,713 synthesized, 49,060 placed |
| ECO size | under 3% of the instances | n/a | 729 added, 34 removed (1.56%) |
| ECO outline | die, pads, macros and keep-out unchanged | n/a | every cell of the closed chip in place, pins and outline unchanged (frozen check) |
| SRAMs, pads | eight 512x64, 95 pads | 8 (`SWEEPS` = 8), 95 in the specified order | unchanged |
| Utilization | starting utilization at most 53% | 52.5% at the start, 54.5% after the clock trees and repair | 54.9% final |
| Outline | square and pad-limited, seal ring | **not met** (pending `outline_pad_limited`): die 2,677 um (core 1,995.84 um, pad pitch 84.88 um), set by the 53% rule; the pad ring would set 2,560 um, whose 1,874.88 um core holds 0.587 mm2 of starting cells against 0.806 mm2 after three area attempts (release 1.0: 2,767 um) | unchanged |
| Keep-out | S/5 at the northeast core corner | no cells, no signal wires | unchanged |
| Signal layers | Metal1 to Metal5 for signals | routes on Metal2 to Metal5, Metal1 only inside the cells and at their pins, ports on Metal5 of their bond pads | the same |
| Static drop, core | at most 3% per rail | 0.93% (worst rail) | 0.94% |
| Static drop, I/O ring (own estimate) | at most 3% per rail | IOVDD 0.034%, IOVSS 0.027% on the workload; 0.076% and 0.059% with every output at 25 MHz | the same |
| Electromigration | the technology LEF's DC limits | worst 0.350 of the limit (a VDD Metal1 rail) | worst 0.356 |
| DRC, LVS, antennas, routing | clean | clean | clean |
| Antennas at the pads' inputs | the kit's deck, stricter form | 0 markers (`make antenna-gds`) | 0 markers |
| The kit's extra DRC rules | clean | 0 markers of 863 rules (`make extra-rules` on the release GDS, beside the Pad.fR markers below) | 0 markers of 863 rules |
| Power | reported | 124.0 mW on the 50 MHz workload | 125.1 mW |
| Testbench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs; 100% of lines, 99.6% of branches; 29 of 30, 18 of 20 | 12 of 12 runs with `mask`; 100%, 99.6%; 29 of 30, 18 of 20 |
| Pins against release 1.0 | the function unchanged | 5 of 5 cases with no pin difference (`make flow-sim`) | n/a |
| `SWEEPS` 6 and 7 | simulated | 10 of 10 runs at each (`make sweeps-sim`); 6 is laid out as the derivative below | n/a |
| Equivalence, RTL match, crossings, gate simulation | pass | pass | pass |
| Scan | full scan, chains by domain | 34 chains, 7,779 flops, every chain shifts | 34 chains, 7,900 flops, every chain shifts |

### Six-sweep derivative

`puccoon_dic_s6` is the shipping chip's function at `SWEEPS` = 6, synthesized
whole from the ECO's patched sources (specification, "Six-sweep derivative").
Its figures come from run 27, the release run of release 3.0, and equal those
of run 26, `make signoff` of bcc153e, and of run 28, `make signoff` of 193d3dd
with the short sweep bench.

| Target | Limit | Six-sweep derivative |
|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns), slow corner, 5% OCV, 250 ps uncertainty | +0.778 ns in `func`; in `shift`, +2.517 ns on the 8 ns bound of the clock crossings (`u_spi.wr_addr[1]` to `u_regfile.active_taper[71]`) |
| Hold | slow and fast corners, 50 ps uncertainty | +0.078 ns (fast), +0.249 ns (slow) |
| Board timing at the pins | as the eight-sweep chip | met at every corner (`doc/board_timing_s6.rst`, pads at 80 um) |
| Throughput, latency | 2.0 cycles per cell, fixed 24 cycles | 2.0; exactly 24 for every entry (`make s6-latency`) |
| Cells | ceiling 64,000 | 36,963 synthesized (7,426 flip-flops), 44,067 placed |
| SRAMs, pads | six 512x64, 95 pads | 6, 95 in the specified order |
| Utilization | starting utilization at most 53% | 49.1% at the start (0.757 mm2 of cells, 0.901 mm2 of SRAMs) |
| Outline | square and pad-limited: die at most 2,560 um | **met**: die 2,560 um, core 1,874.88 um, pads abutting at 80 um |
| Keep-out | S/5 at the northeast core corner | no cells; no wire or via of 734,732 inside it (`make s6-check-floorplan-final`); `irq` and `smp_out_i[15]` face it and reach the core through the ring gap |
| Signal layers | Metal1 to Metal5 for signals | routes on Metal2 to Metal5 |
| Global routing | no overflow before detailed routing | 0 tracks |
| Static drop, core and I/O ring | at most 3% per rail | 0.79% (worst core rail); IOVDD 0.032%, IOVSS 0.026% on the workload, 0.072% and 0.057% with every output at 25 MHz |
| Electromigration | the technology LEF's DC limits | worst 0.520 of the limit (a Metal1 pin segment) |
| DRC, LVS, antennas, routing | clean | clean; stricter antenna deck 0 markers |
| The kit's extra DRC rules | clean | 0 markers of 863 rules (`make s6-extra-rules` on the same GDS, 59 min at 2 threads) |
| Power | reported | 112.6 mW on the 50 MHz workload |
| Testbench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs and the sweep start and reset-phase benches (the short sweep bench too in run 28); 100% of lines, 99.6% of branches; 29 of 30, 17 of 20; seed draws 27/18, 27/18 and **25**/19 (seed 3 misses by one) |
| Equivalence, RTL match, crossings, gate simulation | pass | pass |
| Scan | full scan | 34 chains, 7,426 flops, every chain shifts |

## Status

**Release 3.0 is commit 9047735.** Run 27, `make release` on a clean clone of
that commit with an empty build folder, gave SIGNOFF PASS with `--release` for
the closed chip (`puccoon_dic`), the shipping chip with the ECO
(`puccoon_dic_eco`) and the six-sweep derivative (`puccoon_dic_s6`), and every
own check passed, in 78 minutes; `make handoff` built the three packages from
it. The derivative is signed off in the 2,560 um die that the pad ring sets,
the outline target that the eight-sweep chip does not reach. Its pads stand
at 80 um in the same order (`doc/board_timing_s6.rst`). The eight-sweep chips
are those of release 2.0, byte for byte.

**Release 2.0 is commit 8ab94f7.** Run 24, `make release` on a clean clone of
that commit, gave SIGNOFF PASS for the closed chip (`puccoon_dic`) and for the
shipping chip with the ECO (`puccoon_dic_eco`), with `--release`, and every own
check passed. Three area attempts (runs 17 to 19, specification, "Area
recovery") brought the starting cells of the eight-sweep chip from 0.902 to
0.806 mm2 with the function at the pins unchanged (the locked testbench, the
latency check and a cycle-by-cycle comparison with release 1.0's RTL, `make
flow-sim`). The die is 2,677 um (core 1,995.84 um, pad pitch 84.88 um), 6.4%
less area than release 1.0. It is still not signed off at the outline target
of the requirements: the 53% utilization rule sets the die, and the pad ring
would set it only at 0.587 mm2 of starting cells. The pads keep their order;
their positions are in `doc/board_timing.rst`, which comes from run 24.

**Release 1.0 is commit aea31c8** (die 2,767 um, runs 15 and 16). Releases
1.0 and 2.0 rebuild from clean clones of their commits outside the project
folder (`git clone`, `git checkout aea31c8` or `8ab94f7`, then `make release`),
as runs 16 and 24 did. Checked out in place, beside the locked copy of the
limits, a commit older than the six-sweep derivative's limits reports that file
missing in the lock check.

What stays open:

| Item | Status |
|---|---|
| `outline_pad_limited` (`signoff/pending`) | Eight-sweep chip only, since the derivative meets it. Not met: the die is 2,677 um in release 2.0 (2,767 um in release 1.0), set by the 53% starting utilization, against 2,560 um where the pad ring would set it; 0.806 mm2 of starting cells against the 0.587 mm2 that its 1,874.88 um core holds at 53%, after three area attempts (runs 17 to 19); the rest is storage that the function sets and the pipeline registers of the fixed latency |
| SRAM view in the layout | The layout stages read a copy of the SRAM's LEF whose pins' gate areas carry no layer, so that the router's antenna repair judges three address pins as the sign-off command's check does (run 22); the kit's view, which puts their gate area on Metal3, would let the router leave a net that the sign-off check fails. The GDS and the sign-off command use the kit's files |
| Pad.fR markers | 1,182 markers of `Pad.fR_M2` to `Pad.fR_TM2` where each bond pad meets its I/O cell, inside the kit's cells; the sign-off command counts none, and the project's drawing adds none |
| The kit's extra DRC rules | Not part of a release above 10,000 cells; run apart on release 2.0's GDS files (run 24) and on the derivative's (run 26), which release 3.0 rebuilt byte for byte: 0 markers of 863 rules in each, beside the Pad.fR markers above |
| I/O supply rails | Not analysed by the sign-off command; the own estimate (`make io-rails`) gives average currents only: it leaves out peak switching current and simultaneous switching noise, the bond wire, package and board inductance, the pads' wiring below Metal3, and the pads' VDD current, which the core grid carries |
| Static crossing of the SPI registers | The assertion holds each source from the 2nd to the 24th `spi_sck` rise of a frame, which covers every MISO load, not from the 1st rise to `spi_cs_n` rising: the snapshot can land just after the 1st rise and a frame's own write after the 24th; it runs beside the bench, outside the sign-off command, which refuses a bench that reads inside the design (verification page) |
| `rst_n` | Its two schemes rely on the board releasing `rst_n` with `spi_cs_n` high and `spi_sck` still (integration notes, Start-up); the bench checks its own drive |
| Mutant survivors | Listed with their draws and reasons in the verification page |
| `SWEEPS` 7 | Simulated on the RTL only (file-driven runs); not laid out |
| Six-sweep bench | The derivative's copy of the locked bench carries `s6/port_sweeps.patch`, since three parts of its `port` run expect eight-sweep outcomes; the locked bench fails `port` at six sweeps (run 25). The sweep start bench counts for coverage and mutants in working runs only, not at a release |
| Six-sweep mutant draw, seed 3 (`signoff/pending`) | 25 of 30 against the bar of 26; the survivors are equivalent by reasoning or not reachable at the pins (verification page) |
| Six-sweep `ID` and `GAIN` | The derivative reads the same `ID` (0x0D1C) as the eight-sweep chip, since the locked cases at six sweeps read it; its reset `GAIN` returns cancelled cells at 0.75 of the input's scale (integration notes) |
| Hand-off views | Timing models in `func` only, the SRAM's fast view at -55 C, one extraction scaled to the corners, and the bounds that the models leave out (integration notes, Known limits of the views) |

The RTL of release 1.0 was frozen at commit a225967 (tag `rtl-freeze`), and
the RTL of release 2.0 at commit 4e02797 with its outline; after that freeze,
commit 6b05f09 removed one clock gate of the taper that drove nothing. The
valid-sweep mask changes it only through the patches in `eco/`, which make
applies to a copy, so the closed chip still rebuilds from `rtl/`. The design is flat, so flat timing
across a hierarchy does not apply. The tools that synthesize, place and route,
simulate and check equivalence are described, with their versions, in
`tools/README.rst`. The sign-off command `signoff` is required, and only its
SIGNOFF PASS signs the design off.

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
| `eco/` | The valid-sweep mask ECO: RTL and test patches, the cells it adds, and how make applies them |
| `s6/` | Patches that turn the ECO's copy of the sources into the six-sweep derivative's |
| `signoff/` | Sign-off configurations of the closed chip, the ECO and the derivative, and the locked limits |
| `tools/` | Everything specific to the synthesis, layout, simulation and equivalence tools, with their versions |
| `runs/` | Table and records of the runs that decided something |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs
the sign-off command's lock, design, bench, coverage and mutants checks, the
same checks on the ECO's patched sources, the static crossing assertion on both
benches, the runs at `SWEEPS` 6 and 7, the latency check, synthesis and the layout
through placement, the equivalence check of the placed netlist, the early
sign-off run on the placed DEF, the floorplan, placed-design, output path,
scan and four-state checks, the sweep start, reset-phase and short sweep benches, and for
the six-sweep derivative its sign-off bench checks, crossing runs, own benches,
latency, placement, placed checks, scan, four-state check on the RTL,
equivalence and early sign-off run. Only `make signoff` routes the chips and
runs the full sign-off command, the gate-level runs and the checks of the
final layouts.

| Target | Does |
|---|---|
| `make synth` | Synthesis at the slow corner |
| `make place` | Floorplan, scan flops, power grid and placement |
| `make check-floorplan` | Starting utilization, keep-out, pad sides, macro orientation, layers, scan |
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
| `make io-rails`, `make eco-io-rails` | Static drop and electromigration of IOVDD and IOVSS around the pad ring, from a sign-off run's activity, for the closed chip and the ECO |
| `make board-timing` | Regenerates `doc/board_timing.rst` from a sign-off run |
| `make readme-picture` | Redraws `doc/routed.png` from the routed DEF |
| `make eco-src`, `make eco-bench` | The ECO's patched sources and their bench, coverage and mutants checks |
| `make eco-final eco-gds eco-views` | The ECO on the closed database, its GDS and hand-off views |
| `make eco-signoff-run` | The sign-off command on the ECO |
| `make eco-latency`, `make eco-scan-check`, `make eco-xprop` | The latency check on the patched RTL, the scan check on the ECO's netlist, and the four-state check on both |
| `make sweep-start`, `make reset-phase`, `make short-sweep` (and `eco-`, `s6-`) | The sweep start, reset-phase and short sweep benches on each chip's RTL |
| `make s6-src`, `make s6-bench` | The derivative's sources and their bench, coverage and mutants checks |
| `make s6-TARGET` | Any target of the flow above for the derivative, in `build/s6` (`s6-place`, `s6-gds`, `s6-check-floorplan-final`, `s6-board-timing` ...) |
| `make s6-signoff-run`, `make s6-extra-rules` | The sign-off command on the derivative, and its drc check with the kit's extra rules |
| `make ci` | The checks up to placement, as CI runs them |
| `make signoff` | Everything from the RTL to the GDS, the sign-off command and the own checks, for the closed chip, the ECO and the derivative; adds its time and results to `runs/make_signoff.csv` |
| `make release` | `make signoff` with `signoff run --release`, whose figures are compared with `runs/signoff.csv` and not recorded; its row of the runs table and the board timing page go to `build/release/`, so the clone stays as checked out |
| `make release-record` | Copies the release run's row and board timing pages into `runs/make_signoff.csv`, `doc/board_timing.rst` and `doc/board_timing_s6.rst` |
| `make handoff` | After `make signoff` or `make release`: the hand-off packages of the three chips in `build/handoff/`, each with a manifest of sizes, SHA-256 and the sign-off run (integration notes, Hand-off package) |
| `make crossing-sim`, `make eco-crossing-sim` | The bench with the static crossing assertion on the SPI registers |
| `make sweeps-sim` | The file-driven runs of the bench at `SWEEPS` 6 and 7 |
| `make flow-sim` | The chip's pins against release 1.0's RTL, cycle by cycle, through stops of `smp_clk`, resets and an overfill |
| `make area-by-unit` | The starting area of the synthesized netlist by unit, flip-flops counted as scan flops |
| `make place OUTLINE=rules` | Placement at the outline that the rules give instead of the frozen one, as the area attempts ran |
| `make antenna-gds`, `make eco-antenna-gds` | The kit's antenna deck in its stricter form on each merged GDS, pads and their inputs included |
| `make extra-rules`, `make eco-extra-rules` | The sign-off command's drc check with the kit's extra rules, on each GDS (32 minutes at `THREADS=4`, 78 at 2) |

To build the hand-off, run `make release THREADS=8` (or `make signoff`) and then
`make handoff`. The packages land in `build/handoff/puccoon_dic_eco` (the
shipping chip), `build/handoff/puccoon_dic` and `build/handoff/puccoon_dic_s6`
(the derivative); `doc/integration.rst` says
which file is which.

The project needs the `signoff` command, OpenROAD, Yosys, Verilator, KLayout and
the IHP SG13G2 PDK in `$PDK_ROOT`, and the tools listed in `tools/README.rst`.
