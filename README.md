# puccoon-dic

puccoon-dic is a coherent sweep-to-sweep interference canceller for solid-state
marine radar, built as one flat chip in IHP SG13G2. It takes pulse-compressed
complex samples from the radar's FPGA at up to 50 Msps, keeps the last six
sweeps in a corner-turn memory of six 512x64 SRAMs, transforms each range cell
across slow time with a six-point DFT filter bank, flags cells that another
radar's pulse has hit, zeroes the affected bins and returns the rebuilt newest
sample with a fixed delay of 24 core cycles. The core runs at 115 MHz inside a
ring of 95 pads in the 2,560 um die that the pad ring sets. An SPI port sets the
taper, the threshold scale and the sweep length. The chip that ships is the
closed layout with the valid-sweep mask added as an ECO (`eco/README.rst`).

![Routed shipping chip](doc/routed.png)

The routed shipping chip: three columns of turned SRAMs (the west pair facing
across its channel, the east column facing the datapath), the datapath between
them, the output side below the northeast keep-out (dark) and the 95-pad ring.
The ECO's cells are highlighted in `doc/eco_cells.png`.

## Targets and results

The figures come from run 42 in `runs/`: `make signoff` on a clean clone of
commit 51d3062 with an empty build folder, which rebuilt the closed chip and the
ECO on it from the RTL to the GDS, ran the sign-off command on both at the
slow, typical and fast corners in both modes, with parasitics extracted from
the layout, and every own check. Both gave SIGNOFF PASS, and the pad ring check
failed on both on the kit's recommended rule Pad.d1R alone. The mutant draws
with seeds come from runs on the same RTL and testbench at commit 8cf3fbd
(verification page, Mutants), and the extra DRC rules from runs on the same GDS
files (run 42's record).

| Target | Limit | Closed chip (`puccoon_dic`) | Shipping chip (`puccoon_dic_eco`) |
|---|---|---|---|
| Core clock, setup | 115 MHz (8.695 ns), slow corner, 5% OCV, 250 ps uncertainty | +0.869 ns in `func`, from SRAM bank 1's read data to `u_bank.g_bank[1].read_word[3]`; +2.100 ns in `shift` (40 ns) on the 8 ns bound of the clock crossings, from `u_spi.wr_addr[1]` to `u_regfile.count_sweep[6]` | +0.528 ns in `func`, from `u_bank.cell_count[2]` to `u_bank.bank_holds[0]`; +2.039 ns in `shift` |
| Hold | slow and fast corners, 50 ps uncertainty | +0.079 ns (fast), +0.269 ns (slow) | +0.066 ns (fast), +0.222 ns (slow) |
| Board timing at the pins | input 2.5/1.5 ns, outputs 3.0/1.0 ns into 10 pF, MISO 20 ns | met at every corner | met at every corner (`doc/board_timing.rst`) |
| Throughput | at most 2.0 core cycles per cell | 2.0 (`FIGURE cycles_per_cell`) | 2.0 |
| Latency | at most 24 cycles, fixed | exactly 24 for every entry | exactly 24 on the patched RTL |
| Cells | about 32,000, ceiling 64,000 | 36,380 synthesized (7,337 flip-flops), 43,821 placed | 36,789 synthesized, 44,453 placed |
| ECO size | under 3% of the instances | n/a | 594 added and 24 removed by the edit, with the setup and hold repair's cells 1.53% of the closed chip's placed cells |
| ECO outline | die, pads, macros and keep-out unchanged | n/a | 0 changes of ports, pins, pin order, outline and placement (frozen check) |
| SRAMs, pads | one 512x64 per sweep, 95 pads | 6 (`SWEEPS` = 6), 95 in the specified order | unchanged |
| Utilization | starting utilization at most 53% | 48.7% at the start | 49.0% final, sign-off's figure |
| Outline | square and pad-limited, seal ring | **met**: die 2,560 um, core 1,874.88 um, pads at 80 um with a 1 um I/O filler on each side of every VDD and IOVDD pad | unchanged |
| Keep-out | S/5 at the northeast core corner | no cells; none of 727,241 signal wire segments and vias inside it; `irq` and `smp_out_i[15]` face it and reach the core through the ring gap (`make check-floorplan-final`) | unchanged |
| Signal layers | Metal1 to Metal5 for signals | routes on Metal2 to Metal5, Metal1 only inside the cells and at their pins | the same |
| Global routing | no overflow before detailed routing | **met**: 0 tracks after the repair and antenna steps | 0 tracks on the ECO's incremental routes |
| Static drop, core | at most 3% per rail | 0.73% (worst rail) | 0.74% |
| Static drop, I/O ring (own estimate) | at most 3% per rail | IOVDD 0.032%, IOVSS 0.026% on the workload; 0.072% and 0.057% with every output at 25 MHz | the same |
| Electromigration | the technology LEF's DC limits | worst 0.338 of the limit | worst 0.344 |
| DRC, LVS, antennas, routing | clean | clean | clean |
| Antennas at the pads' inputs | the kit's deck, stricter form | 0 markers (`make antenna-gds`) | 0 markers |
| The kit's extra DRC rules | clean | 0 markers of 863 rules (`make extra-rules` on run 41's GDS, which run 42 rebuilt byte for byte, beside the Pad.fR markers below) | 0 markers of 863 rules (`make eco-extra-rules` on run 42's GDS) |
| Pad ring, the kit's main and maximal decks (own check, standing in for the sign-off command) | clean | **main deck met**: 0 markers at the pad cells; **maximal deck not met**: 157 Pad.d1R (recommended) where the bond pads abut their I/O cells (`make pad-ring-drc`, `pad_ring_drc` in `signoff/pending`) | the same (`make eco-pad-ring-drc`) |
| Power | reported | 111.6 mW on the 50 MHz workload | 112.5 mW |
| Testbench, coverage, mutants | pass, 90%, 26 of 30 and 14 of 20 | 12 of 12 runs; 100% of lines, 99.6% of branches; 29 of 30, 17 of 20 | 12 of 12 runs with `mask`; 100%, 99.6%; 29 of 30, 17 of 20 |
| Mutant draws with seeds 1 to 3 (own check) | 26 of 30 and 14 of 20 | 29/19, 26/16, **25**/19 (seed 3 misses by one) | 28/19, 26/17, 26/20 |
| Pin-level benches | pass | sweep start, reset phase, short sweep, back to back, first frame | the same on the patched RTL |
| Pins against release 1.0 | the function unchanged | 5 of 5 cases pass with `GAIN` written (`make flow-sim`); after the soft reset `CNT_DROP` reads one more, the sample that release 1.0 loses uncounted | n/a |
| `SWEEPS` 7 and 8 | simulated | 10 of 10 runs at each (`make sweeps-sim`) | n/a |
| Equivalence, RTL match, crossings, gate simulation | pass | pass | pass |
| Scan | full scan, chains by domain | 34 chains, 7,337 flops, every chain shifts | 34 chains, 7,436 flops, every chain shifts |

## Status

**Both chips of commit 51d3062 give SIGNOFF PASS, but the pad ring check fails
on the kit's recommended rule Pad.d1R, so the design is not signed off.** Run
42, `make signoff` on a clean clone of that commit with an empty build folder,
gave SIGNOFF PASS for the closed chip (`puccoon_dic`) and for the shipping chip
with the ECO (`puccoon_dic_eco`), both in the 2,560 um die that the pad ring
sets, in 79 minutes. Every own check passed but `make pad-ring-drc` and `make
eco-pad-ring-drc`. The ECO's maximal deck crashed in KLayout at eight threads,
and the check now runs on one (commit 362b851). Run on the same GDS files with
it, on both chips the kit's main deck finds no marker at the pad cells, and the
maximal deck finds 157 Pad.d1R markers where the bond pads abut their I/O cells
(run 42's record). `make extra-rules` and `make
eco-extra-rules` ran on the same GDS files. `make handoff` was not run on this
build. Three items stay open in `signoff/pending`: the closed chip's seed-3
mutant draw, the sign-off command's blindness to cuts inside the pads, and the
Pad.d1R markers (open items).

Since run 40, a 1 um I/O filler stands on each side of every VDD and IOVDD
pad. With the pads abutting, the contacts of each IOVDD cell broke Cnt.b
against the pad beside it (328 markers on the closed chip of c282fc1, design
review P6), and the sign-off command did not see it. Release 3.0's derivative
and release 4.0 pack their pads the same way (`doc/releases.rst`). The ECO
repairs setup on its own cells and nets before its hold repair.

Against release 4.0, the RTL counts as dropped the sample that the input side
writes as it sees a soft reset, and a FIFO side keeps its pointer until its peer
has closed (commit 70b5ab8, design review P3 and P4). It is otherwise the RTL
frozen at 918ac50 (tag `rtl-freeze-4`). The shift constraints time the SPI
inputs at their functional 10 ns (P5). The testbench, the pin comparison and the
ECO's hold repair and frozen list changed with them (runs 37 to 40). The ECO is
the same mask, applied to the new closed layout by the same scripts, with its
patches refreshed for the moved lines. The part reads `WINDOW` = 6 at 0x06 and
resets `GAIN` to 0x1555 (`doc/interface.rst`, `doc/integration.rst`).

**Release 4.0 is commit 788d670** (run 32, `make release`, rebuilt byte for byte
by run 36). Its chips lose one or two samples uncounted at a soft reset, and its
ECO's patches and scripts run at that commit.

Releases 1.0 (aea31c8), 2.0 (8ab94f7) and 3.0 (9047735) hold the eight-sweep
chips and the six-sweep derivative. Each rebuilds with `make release` in a
clean clone of its commit, outside the project folder and with an empty build
folder (`doc/releases.rst`). After release 4.0, runs 33, 34 and 35 rebuilt
releases 3.0, 1.0 and 2.0 that way, each with SIGNOFF PASS on every chip and
GDS files byte for byte those of its release run.

Open items:

| Item | Status |
|---|---|
| Seed-3 mutant draw (`mutants_seed3` in `signoff/pending`) | 25 of 30 against the bar of 26 on the closed chip (26 on the ECO); the default draw, which the sign-off command judges, catches 28 of 30. The survivors are unreachable or equivalent at the pins, the DFT bank's clock gate survivor is proved equivalent (`make gate-proof`), and no pin-level test was found for the others (verification page, Mutants) |
| Cuts inside the pads (`pad_cuts` in `signoff/pending`) | tool: the sign-off command takes the kit's I/O cells as black boxes and reads no contact or via inside them, so it passed layouts whose IOVDD cells broke Cnt.b against the abutting pad. `make pad-ring-drc` and `make eco-pad-ring-drc` stand in (verification page, Pad ring DRC) |
| Pad ring, recommended rules (`pad_ring_drc` in `signoff/pending`) | Each 70 um bond pad abuts its I/O cell, whose Activ lies 8.14 um from the pad opening, against the kit's recommended 11.2 um (Pad.d1R, 157 markers on each chip). Moving the bond pads out and bridging them to the I/O cells was not tried |
| ECO timing | The ECO places its cells at the mean of their pins, and its setup repair keeps 0.8 ns of margin because sign-off's extraction found the masked count's incrementer 0.56 ns slower than the layout's own timing; setup is +0.528 ns and hold +0.066 ns |
| I/O supply rails | Not analysed by the sign-off command; the own estimate (`make io-rails`) gives average currents only, without peak switching current, simultaneous switching noise, bond wire, package and board inductance |
| SRAM view in the layout | The layout stages read a copy of the SRAM's LEF whose pins' gate areas carry no layer, so that the router's antenna repair judges them as the sign-off antenna check does; the GDS and the sign-off command use the kit's files |
| Pad.fR markers | 1,182 markers where each bond pad meets its I/O cell, inside the kit's cells; the sign-off command and the pad ring check count none |
| Static crossing of the SPI registers | The assertion holds each source from the 2nd to the 24th `spi_sck` rise of a frame, not from the 1st rise to `spi_cs_n` rising (verification page) |
| `rst_n` | Its two schemes rely on the board releasing `rst_n` with `spi_cs_n` high and `spi_sck` still (integration notes, Start-up) |
| First frame after `rst_n` | The SPI frame clear acts on the rise of `rst_n`, so at power-up and after a frame during the reset the board keeps `spi_cs_n` high for 10 ns after the rise (interface, Resets); a frame at the instant of the rise then read `WINDOW` as 0x0000 (`make first-read`). Clearing the frame while `rst_n` is low as well would remove the rule; the SPI slave is unchanged |
| Power grid layers | The ring and straps are on TopMetal1 and TopMetal2, and Metal5 carries supply only in via stacks; Metal5 straps over the rows were dropped because they walled off Metal2 to Metal4 (specification, Power) |
| `SWEEPS` 7 and 8 | Simulated on the RTL only (file-driven runs, `make sweeps-sim`); not laid out |
| Hand-off views | Timing models in `func` only, one extraction scaled to the corners, and the bounds that the models leave out (integration notes, Known limits of the views) |

The sign-off command `signoff` is required, and only its SIGNOFF PASS signs the
design off. The tools that synthesize, place and route, simulate and check
equivalence are described, with their versions, in `tools/README.rst`. The
design is flat, so flat timing across a hierarchy does not apply.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs
the sign-off command's lock, design, bench, coverage and mutants checks on both
chips' sources, the crossing check runs, the runs at `SWEEPS` 7 and 8, the
latency, four-state and pin comparison checks, the sweep start, reset-phase,
short sweep, back-to-back and first frame benches on both chips, synthesis and
the layout through placement, equivalence of the synthesized netlists of both
chips and of the placed netlist, the early sign-off run, and the floorplan,
placed-design, output path and scan checks. Only `make signoff` routes the
chips and runs the full sign-off command, the gate-level runs and the checks of
the final layouts.

| Target | Does |
|---|---|
| `make place` | Synthesis, floorplan, scan flops, power grid and placement, with the floorplan check |
| `make gds` | Clock trees, routing, fill, seal ring and the merged GDS of the closed chip |
| `make eco-src eco-gds` | The ECO's patched sources, and the ECO on the closed database to its GDS |
| `make signoff` | Both chips from the RTL to the GDS, the sign-off command and every own check; adds its time and results to `runs/make_signoff.csv` and its figures to `runs/signoff.csv` |
| `make release` | `make signoff` with `signoff run --release`, compared with `runs/signoff.csv`; its row and the board timing page go to `build/release/` (`make release-record` copies them in) |
| `make handoff` | After `make signoff` or `make release`: the packages of both chips in `build/handoff/`, each with a manifest of sizes, SHA-256 and the sign-off run (integration notes, Hand-off package) |
| `make ci` | The checks up to placement, as CI runs them |
| `make signoff-bench`, `make eco-bench` | The sign-off command's source checks on each chip |
| `make crossing-sim`, `make sweeps-sim`, `make flow-sim`, `make latency` | The bench with the crossing assertion, the runs at 7 and 8 sweeps, the pins against release 1.0's RTL, the fixed latency |
| `make sweep-start`, `make reset-phase`, `make short-sweep`, `make back-to-back`, `make first-read` (and `eco-`) | The pin-level benches on each chip's RTL |
| `make gate-proof` | The proof that the seed-3 clock gate survivor of the DFT filter bank is equivalent |
| `make check-floorplan`, `make check-placed`, `make check-output-paths`, `make scan-check`, `make equiv`, `make xprop` | The own checks of the placed design |
| `make equiv-synth`, `make eco-equiv-synth` | Each chip's synthesized netlist proved equal to its RTL, which with the sign-off command's equiv check covers the final netlist |
| `make check-floorplan-final`, `make scan-check-final`, `make xprop-final`, `make em`, `make io-rails`, `make board-timing` | The own checks of the final layout |
| `make antenna-gds`, `make extra-rules`, `make pad-ring-drc` (and `eco-`) | The kit's antenna deck in its stricter form, the drc check with the kit's extra rules, and the kit's main and maximal decks on the pad ring, on each GDS |
| `make readme-picture`, `make eco-cells-picture` | The pictures of the shipping chip in `doc/` |
| `make cases`, `make area-by-unit` | The test cases from the reference model, and the starting area by unit |

The packages land in `build/handoff/puccoon_dic_eco` (the shipping chip) and
`build/handoff/puccoon_dic`; `doc/integration.rst` says which file is which.

The project needs the `signoff` command, OpenROAD, Yosys, Verilator, KLayout and
the IHP SG13G2 PDK in `$PDK_ROOT`, and the tools listed in `tools/README.rst`.

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, integration notes, verification, design review, release history, board timing |
| `rtl/`, `tb/`, `model/`, `tests/` | RTL, testbench, reference model, test cases and own tests |
| `constraints/`, `flow/`, `scripts/` | SDC by mode, layout stages, own checks of the layout |
| `eco/` | The valid-sweep mask ECO: RTL and test patches and the cells it adds |
| `signoff/`, `runs/`, `tools/` | Sign-off configurations and locked limits, run records, tool-specific files |
