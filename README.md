# Spondee-SCU

Spondee-SCU is the ordered scatter-store commit unit that sits between a vector core and its four L2 cache
slices. It accepts up to four indexed-store elements a cycle from the load-store unit, steers each by address
bits [7:6] to one of four bank partitions, holds it until the reorder buffer commits its instruction, and
retires it to its slice oldest-first per word. Loads probe the banks and are answered no-match, forward with
data, or retry. Watermark ring stops carry the committed watermark to the banks and their drained watermarks
back, and an AXI4-Lite port holds control, status and counters.

The block is built in ASAP7 as three levels: the top `spondee_scu`, four `scu_bank` partitions with two
`fakeregfile_128x64` SRAMs each, and one `scu_dist` partition. It is signed off at 870 MHz (SS, 0.63 V,
100 C); a timing ECO raises it to 900 MHz, and a 1.0 GHz grade is made from the routed 900 MHz layouts in the
same floorplan. Stepping B adds spare cells to the grade (B0) and then changes the AXI4-Lite write response in
metal alone (B1). A compact derivative carries stepping B at 900 MHz in partitions a fifth smaller, with a
floorplan and layout of its own (223 x 229 um), and a split-memory derivative builds each 128-word array from two
64-word register files, sixteen in the block, in a 256 x 256 um die.

![Routed top level](runs/images/spondee_scu.png)

The picture shows the routed top level (238 x 258 um): the distribution partition on the west edge, the four
banks in a column on the east edge, the top's own logic north of the distribution partition and in the
channel, and the M7 stripes kept free for the cluster's refill buses.

## Targets and results

Every figure below was measured in the release 1.3 run (`runs/2026-12-22-release-1.3.rst`), unless its row
names another run; the release 1.4 run (`runs/2026-12-22-release-1.4.rst`) gave the same sign-off figures for those
layouts and the split-memory derivative's rows, but for mutant counts, which its record gives. That run was `make signoff` and `make handoff check-handoff-sdc` in a fresh clone of commit
28b7dd3, with an empty build folder and an empty home folder; its sign-off figures of the thirteen configurations
of release 1.2 equal those of release 1.2's run (commit 3e9d43a), but for the distribution partition's mutant
counts. Stepping A's RTL is that of the RTL freeze at
commit 3f347bd; stepping B adds the define-selected logic of commit 14652f6. The 870 MHz base layouts are those
of the flow at commit 9054ad3 for the partitions and b471d6c for the top. The 900 MHz rows come from the ECO
rounds of commits 7ab8c25 (partitions) and 201b18f (top), run on those layouts (records
`runs/2026-12-21-eco-*.rst`), the 1.0 GHz rows from the grade's rounds of commit 44fa3f3 on the 900 MHz layouts
(records `runs/2026-12-21-grade-1000-*.rst`), and stepping B's rows from the spare and metal-change stages of
commit 984097b on the grade's layouts (records `runs/2026-12-21-stepping-b0.rst` and `-b1.rst`). The release run
rebuilt every layout: the five layouts of release 1.2 are bit for bit release 1.2's (`runs/release-1.2.sha256`),
and the compact derivative's equal an independent build at the same commit (`runs/release-1.3.sha256`). Timing is at 870 MHz unless a row says otherwise. Setup is the worst slack at SS and
hold the worst at FF, with extracted parasitics and 5% OCV. SRAM timing and power rest on the kit's typical-only
view, so those figures are estimates.

| Target | Specification | Measured | Source | State |
|---|---|---|---|---|
| Core clock, base revision | 870 MHz at SS, every level | bank +59.0 ps, distribution +15.3 ps, top +121.7 ps; flat +58.9 ps | sign-off `slack`, all modes and corners; `make flat-timing` | met |
| Hold | at FF, 8 ps uncertainty | bank +11.6 ps, distribution +11.4 ps, top +11.5 ps; flat across the hierarchy +11.3 ps | sign-off `slack` on its own extraction, the same in every mode; `make flat-timing` | met |
| Core clock, ECO revision | 900 MHz at SS by a timing ECO, every level | bank +38.2 ps, distribution +21.1 ps, top +99.6 ps; flat +34.2 ps; hold +11.6, +11.4, +11.5 ps, flat +11.3 ps | sign-off `slack` of the `_900` configurations; `make own-checks-eco` | met |
| ECO changes | at most 4% of instances per level | bank 10 (0.03%), distribution 54 (0.20%), top 20 (0.17%); none moved or removed | ECO round logs, sign-off `frozen` | met |
| SLVT share, ECO revision | at most 25% of cells across the block | 0.03% (54 of 157,661) | `make own-checks-eco` | met |
| Core clock, 1.0 GHz grade | 1.000 ns at SS, every level, setup uncertainty 30 ps | bank +27.1 ps, distribution +14.8 ps, top +26.8 ps; flat +22.2 ps; hold +10.9, +7.6, +11.5 ps, flat +7.6 ps | sign-off `slack` of the `_1000` configurations; `make own-checks-1000` | met |
| Grade changes | no bound; counted and proved equal to the RTL | bank 465 (1.57%), distribution 319 (1.16%, 7 added), top 35 (0.29%, 10 added); each one scripted round on the routed 900 MHz layout, `equiv` and `rtl` passed | grade round logs, sign-off `frozen`, `equiv`, `rtl` | met |
| Port budgets, 1.0 GHz grade | the same shares of the period: lanes and retires 400 ps, probes in 450 ps, responses 500 ps, watermark 550 ps, AXI4-Lite 1.0 ns | held at the top; the distribution's `elem_valid` re-split to 60% outside (`doc/integration.rst` section 5.1) | sign-off `slack` and port budgets | met |
| SLVT share, 1.0 GHz grade | at most 25% of cells across the block | 0.61% (956 of 157,678) | `make own-checks-1000` | met |
| Static IR drop, 1.0 GHz grade | at most 3% per rail, shared | bank 0.45%, distribution 0.13%, top 1.96% (share 2%); worst sum 2.41% (bank VSS) | sign-off `ir`, `make own-checks-1000` | met |
| Spare cells, stepping B0 | 1% to 2% of each level's cells; every cell within 30 um of a cluster | bank 324 (1.10%, farthest cell 19.1 um), distribution 324 (1.18%, 17.7 um), top 492 (4.14%, 26.6 um); twelve spares and a tie cell a cluster; no cell of the grade moved | `make spares` in `own-checks-b0` | bank and distribution met; top share open (`signoff/pending`) |
| Timing, stepping B0 | 1.0 GHz at every level; a change over 1 ps from the grade named | bank +27.3/+10.8 ps, distribution +16.5/+7.6 ps, top +26.8/+11.5 ps; flat +22.3/+7.6 ps; the distribution's +1.76 ps is another reference register for its input budget (`runs/2026-12-21-stepping-b0.rst`) | sign-off `slack` of the `_b0` configurations; `own-checks-b0` | met |
| Top drop, stepping B0 | the top's 2% share | 1.877% / 1.959% (VDD / VSS), as in the grade; worst sum 2.409% | sign-off `ir` of `spondee_scu_b0`; `own-checks-b0` | met |
| Stepping B1, metal-only change | SLVERR on every read-only register in stepping B; only metal and via layers changed | every bench run passes in stepping B and the stuck response bit is caught; `frozen` keeps base layers, pins, outline, and M6 to M9 with V5 to V8; 6 spares, 18 nets; `equiv` and `rtl` proved against stepping B; top +26.7/+11.5 ps; scan chain 21 takes the new flop and turns from inverted to true | sign-off of `spondee_scu_b1` with `--release`; `own-checks-b1` | met |
| Power | no target; reported | bank 19.65, 20.11, 21.67 mW; distribution 4.37, 4.52, 5.03 mW; top with its partitions 85.42, 87.48, 94.52 mW (870 MHz, 900 MHz, 1.0 GHz; TT, workload, 3 mW added to each SRAM) | sign-off `power` of the recorded runs (`runs/signoff.csv`) | estimate |
| Elements accepted | at least 3.95 a cycle, addresses spread over the banks (Interface Specification, section 5.2) | 4.00 | bench `workload` | met |
| Retires | at least 3.95 a cycle, addresses spread over the banks (Interface Specification, section 5.2) | 4.00 | bench `workload` | met |
| Probes answered | at least 3.95 a cycle | 4.00 | bench `workload` | met |
| Probe latency | at most 11 cycles | 8 in every run | bench, every run | met |
| Drained watermark | equals a stopped `wm_commit` W from edge max(t0, t1) + 32 on, where W is sampled from edge t0 on and t1 is the edge of the last retire at or below W (Interface Specification, section 8.2) | W on `wm_drained` at edge max(t0 + 12, t1 + 8) at the latest, at most 12 edges after max(t0, t1), derived from the stage counts of section 8.2 and not measured; the bound of 32 held in every bench run | stage counts read in the RTL (`runs/2026-12-23-drain-figure.rst`); bench, every run (`runs/2026-12-21-testbench-rules.rst`, `runs/2026-12-23-port-rules.rst`) | met |
| Pending elements per bank | 96 to 128 | 128 | trial synthesis | met |
| Cells | about 121,000 | 115,692 synthesized logic cells (4 x 22,763 + 19,759 + 4,881 own), 157,641 placed with scan, clock tree and repair | sign-off `size`, `levels`, `placement`; `make targets` | as planned |
| SLVT share | at most 25% of cells across the block | 0.0% in the base | `make targets` | met |
| Starting utilization | bank 48%, distribution 50% | 48.1%, 50.1% | `make targets` | met |
| Outline | frozen at RTL freeze: bank 175 x 58 um, distribution 45 x 166 um, top 238 x 258 um | 10,150, 7,470 and 61,404 um2, each at its goal | sign-off `goals` | met |
| Channels between partitions | at most 12 um | 10.0 um (distribution to banks), 6.0 um (between banks) | `check-floorplan-spondee_scu` | met |
| M7 reservation | one third of the tracks, evenly spread | 17 stripes, 4.8 um on a 14.4 um pitch, 34.3% | `check-floorplan-spondee_scu` | met |
| Static IR drop | at most 3% per rail, shared | bank 0.41%, distribution 0.12%, top 1.78%; worst sum 2.19% (bank VSS), 2.24% in the ECO revision | sign-off `ir`, `make targets` | met |
| Layers | partitions M1 to M6, top M1 to M7 | held | sign-off `routing` | met |
| Slew, capacitance | Liberty's limits | clean at every level of the three revisions; worst top slew 311 ps (294 ps in the ECO revision, 216 ps in the grade, whose distribution outputs are held to 250 ps) against 320 ps | sign-off `electrical`; grade: `make grade-slews` | met |
| Clock tree across the hierarchy | no target; handed to integration | insertion to registers at SS: top 371.3 ps, banks 357.6 to 376.4 ps, distribution 391.0 ps (FF: 217.9, 207.8 to 218.3, 232.4 ps); spread of the means 33.5 ps at SS, 24.6 ps at FF; the same tree in the three revisions, the grade's figures within 0.2 ps | top clock report of the finish stage and of the ECO and grade rounds (`doc/integration.rst` section 2.1) | reported |
| Standalone hand-off constraints | same worst setup and hold slack as the source constraints, within 1 ps | 52 of 52 level, revision, mode and corner rows of the five layouts within 0.001 ps, every FF hold equal to sign-off's, with corrected clock-gate views and sign-off's parasitics; release 1.1's 36 rows agreed to 0.006 ps but left the registers behind clock gates untimed in scan shift (below) | `make check-handoff-sdc` | met; release 1.1's shift files superseded |
| Scan | every flop on a chain, 24 chains at the ports | 33,975 scan flops on 24 chains, each shifted end to end; B1 33,976, the new register in chain 21; the 352 spare flops of B0 (351 after B1) on no chain, by name | `make scan-sim`; `own-checks-b0`, `own-checks-b1` | met |
| No unknown control output after reset | four-state simulation | all ten control outputs known from edge 8 of reset | `make four-state` | met |
| DRC, LVS | no class of error beyond a stock block's | 0 markers, LVS clean at every level | sign-off `drc`, `lvs` | met |
| Coverage | 90% of lines and branches | 100% and 100% at every level | sign-off `coverage` | met |
| Mutants | 26 of 30, and 14 of 20 in control | 27 of 30 and 20 of 20 in control in every bank and top configuration, B1's stepping B draw included; distribution 27 and 19 in the base and at 900 MHz, 27 and 20 in the grade and the compact derivative, 28 and 20 in B0; these counts move between runs, as the command's 20 s proof limit decides whether survivors 5 and 97 are proved equal and replaced by another draw (`runs/2026-12-22-release-1.3.rst`; release 1.2's run read 28 and 19 at 900 MHz, 28 and 20 in the grade) | sign-off `mutants` of all sixteen configurations | met |

| Compact derivative, outline | bank at most 8,120 um2, distribution 5,976 um2, top 51,100 um2 | 160 x 50.75 um (8,120 um2), 45 x 132.8 um (5,976 um2), 223 x 229 um (51,067 um2) | sign-off `goals` of the `_compact` configurations (`runs/2026-12-22-compact-derivative.rst`; release 1.3 run) | met |
| Compact derivative, starting utilization | about 60% bank, 62% distribution | 60.3%, 62.6%; 63.3% and 66.1% after placement | `make own-checks-compact`; run record | met |
| Compact derivative, bank congestion | no overflow at detailed routing | 44 gcell edges at placement (428 with the released SRAM places, 398 with the SRAMs turned); detailed route with no violation | bank trials in the run record; sign-off `routing`, `drc` | met |
| Compact derivative, timing | 900 MHz at SS, hold at FF, every level, both modes | bank +63.7/+9.95 ps, distribution +21.8/+10.4 ps, top +103.1/+15.6 ps; the distribution's `probe_valid` budget re-split to 60% outside; flat +62.5 ps setup, +9.9 ps hold at FF | sign-off `slack` of the `_compact` configurations, recorded runs at commit 0e973f8, `--release` at 1af1966 and in the release 1.3 run; `make own-checks-compact` | met |
| Compact derivative, ECO rounds | counted | bank 0, distribution 39 (0.14%, threshold swaps), top 104 (1.08%, 90 hold buffers) | ECO round logs; sign-off `frozen` (distribution, top) | met |
| Compact derivative, static IR drop | at most 3% per rail: top 2.3%, each partition 0.7% | bank 0.399%/0.447%, distribution 0.170%/0.175%, top 0.949%/0.366% (VDD/VSS); worst sum 1.348% | sign-off `ir`; `make own-checks-compact` | met |
| Compact derivative, spare cells | 1% to 2% of each level's cells; every cell within 30 um, clusters placed before the tree | bank 1.11% (17.1 um), distribution 1.19% (15.7 um), top 3.06% (26.2 um) | `make spares-compact` | partitions met; top share open (`signoff/pending`) |
| Compact derivative, clock tree | no target; handed to integration | top 324.0 ps at SS, 184.4 ps at FF; the means of the top and its partitions within 8.2 ps (SS) and 8.1 ps (FF), against 33.4 and 24.6 ps in the 900 MHz revision | top clock report of its ECO round (`doc/integration.rst` section 12.3) | reported |
| Compact derivative, power | no target; reported | bank 20.08 mW, distribution 4.39 mW, top with its partitions 86.88 mW (TT, workload) | sign-off `power` of the recorded runs | estimate |
| Compact derivative, scan and four-state | every flop on a chain, 24 chains; no control output unknown after reset | 33,976 scan flops on 24 chains, each shifted end to end, the top's chains 20 to 23 stitched by place (290, 289, 289, 289); 318 spare flops on no chain; every control output known from edge 8 of reset | `make own-checks-compact` | met |
| Compact derivative, standalone constraints | within 1 ps of the source constraints | 12 rows within 0.001 ps | `make check-handoff-sdc` | met |
| Split-memory derivative, netlists | every released level's synthesized netlist unchanged; the wrapper equal to the released one | the four released netlists equal their hashes, the derivative's distribution partition and top equal the released netlists; 107,460 reads compared in 200,000 lockstep cycles, both bad wrappers caught | `make check-rf64-netlists`, `make check-rf64-wrapper` (`runs/2026-12-22-split-memory-derivative.rst`) | met |
| Split-memory derivative, outline | bank at most 11,100 um2, distribution 7,470 um2, top 66,100 um2, near square | 193 x 57.5 um (11,098 um2), 45 x 166 um (7,470 um2, B0's layout), 256 x 256 um (65,536 um2) | sign-off `goals` of the `_rf64` configurations; top floorplan check `near-square` | met |
| Split-memory derivative, starting utilization | bank 48%, distribution 50% | 47.6%, 50.1%; 49.5% and 52.5% after placement | `make own-checks-rf64` | met |
| Split-memory derivative, bank floorplan | three arrangements judged at placement and global route | row 25, back-to-back pairs 34, turned 49 gcell edges of overflow, all in the entry logic; the row kept | bank trials in the run record | met |
| Split-memory derivative, timing | 900 MHz at SS, hold at FF, every level, both modes | bank +61.6/+11.8 ps, distribution +23.0/+7.6 ps, top +112.3/+14.7 ps; flat +68.0 ps setup, +7.6 ps hold at FF; worst SRAM path +113.8 ps, every macro gate's enable 358 ps or more | sign-off `slack` of the recorded `_rf64` runs; `make own-checks-rf64`; `make rf64-sram-paths` | met |
| Split-memory derivative, ECO rounds | counted | bank 0, top 62 (0.64%, hold buffers); distribution is B0's layout | ECO round logs; sign-off `frozen` (top) | met |
| Split-memory derivative, static IR drop | at most 3% per rail: top 2%, each partition 1% | bank 0.479%/0.511%, distribution 0.120%/0.120%, top 0.382%/0.380% (VDD/VSS); worst sum 0.891% | sign-off `ir`; `make own-checks-rf64` | met |
| Split-memory derivative, spare cells | 1% to 2% of each level's cells; every cell within 30 um | bank 1.21% (19.1 um), distribution 1.18% (17.7 um, B0's), top 3.71% (26.4 um) | `make own-checks-rf64` | partitions met; top share open (`signoff/pending`) |
| Split-memory derivative, power | no target; reported | bank 21.51 mW with macro clocks gated (36.21 mW with them running, estimate), distribution 4.53 mW, top with its partitions 92.94 mW (151.7 mW ungated, estimate) | sign-off `power`; `make rf64-gating-power` | estimate |
| Split-memory derivative, scan and four-state | every flop on a chain; macro clocks running in shift; no control output unknown after reset | 33,984 scan flops on 24 chains, each shifted end to end; every macro clock pin pulses on each shift edge; every control output known from edge 8 of reset | `make own-checks-rf64` | met |
| Split-memory derivative, standalone constraints | within 1 ps of the source constraints | 12 rows within 0.001 ps | `make check-handoff-sdc HANDOFF_SDC_REVISIONS=rf64` | met |

**Hold figures.** Every hold figure of this README is the sign-off command's, timed on its own extraction with
via resistance and with every clock gate passing the clock. Release 1.1's standalone scan-shift constraints were
written in a timer that stopped the rising clock edge at each clock gate that `test_mode` holds open, so their
port budgets counted from the ungated registers alone: 6.1 ps early in the banks and 12.3 ps at the top. Timed
with those files, a bank's element-lane inputs keep +6.5 ps of hold at FF in scan shift (+6.4 ps in the grade),
and that lower figure binds where a chip uses them. The comparison's scan-shift rows of release 1.1 (bank +6.9
ps, distribution +16.7 ps, top +14.5 ps) left out every register behind a clock gate and are no hold figures
of the block. The constraint writer and the comparison now read corrected views and sign-off's parasitics, and
a comparison row fails when a register clock pin misses an edge (`doc/integration.rst` sections 9.1 and 9.2).

## Stepping B

Stepping B answers an AXI4-Lite write to a read-only register with SLVERR, where stepping A answers OKAY
(`doc/interface.rst` sections 1 and 10). It is made in two layouts on the routed 1.0 GHz grade. B0 adds spare
clusters to every level in free sites, with no cell of the grade moved and the function unchanged, so B0 is
still stepping A. B1 joins six of the top's spares in metal alone to give `axi_bresp` bit 1 a register of its
own, so B0 and B1 share every base layer.

**Both steppings in one RTL.** The define `SCU_STEPPING_B` selects stepping B in `rtl/top/scu_axi_slave.sv`,
`rtl/top/scu_csr.sv` and `rtl/top/spondee_scu.sv`. Without it the source reads as stepping A did, so every
stepping A netlist and every released layout is unchanged, which `make signoff` checks against release 1.1's
hashes (`runs/release-1.1.sha256`). A define keeps one copy of each module, and each sign-off configuration's
design file chooses the stepping for the RTL and the testbench alike: only `designs/spondee_scu_b1.json` sets it.
The 870 MHz, 900 MHz and 1.0 GHz revisions and B0 are stepping A, and B1 is stepping B.

**B0** (`make b0`, `flow/lib/spares.tcl`) places clusters of two NAND2, two NOR2, two inverters, a buffer, an
AO22, an OA22, an XOR2 and two scan flops, inputs tied low, outputs open, flops off the chains, on a 9 x 3 grid
in the bank, 3 x 9 in the distribution partition, and at the top at the fewest lattice points that bring every
top cell within 30 um. `make spares` checks the clusters, their reach and their share. **B1** (`make b1`,
`flow/lib/metal_eco.tcl` with the settings `flow/spondee_scu/b1_slverr.tcl`) connects six spares and the input
of the existing port buffer, puts the new flop into chain 21 on `b_error`'s clock net, and routes only the 18
changed nets. Its sign-off holds every cell and the fill in place (`base_layers`) and M6 to M9 and V5 to V8
unchanged, so the change lies in M1 to M5 and V1 to V4. `doc/integration.rst` section 11 gives the spares of
each level, those left after B1, the register map of both steppings and how to make the next metal change.
The run records are `runs/2026-12-21-stepping-b0.rst` and `runs/2026-12-21-stepping-b1.rst`.

## Compact derivative

The compact derivative is stepping B at 900 MHz for a chip with less room per core: the same function, final
targets and pins by interface, with partitions a fifth smaller (bank 160 x 50.75 um, distribution 45 x 132.8 um)
and a die of 223 x 229 um. It is a new floorplan and layout from release 1.2's synthesized partition netlists and
stepping B's top synthesis, made by the same flow scripts driven by its own settings (`flow/LEVEL/compact.tcl`,
`make compact`) and constraints (`constraints/compact`). Each level's routed database then takes one round of the
timing ECO script. The spare clusters of B0 are placed with the standard cells before the clock tree. The bank's
SRAM pair stands next to its retire region, 80% of the way east, chosen from four floorplans tried at placement
and global route; the banks' clock, reset and scan pins stand at the west end of their south edges, and bank
halos keep the top's cells out of the channels between banks. The derivative's specification is
`doc/specification.rst` section 17, its integration notes `doc/integration.rst` section 12, its review rows K1 to
K7 in `doc/design_review.rst`, and its run record `runs/2026-12-22-compact-derivative.rst` with a picture of each
level (`runs/images/compact_*.png`).

**State.** The derivative is released in release 1.3 (below): in that run the sign-off command gave SIGNOFF PASS
with `--release` on `scu_bank_compact`, `scu_dist_compact` and `spondee_scu_compact`, and `make own-checks-compact`
passed with the top's spare share open. Its recorded runs are those of commit 0e973f8. The derivative's top stitches its own scan chains 20 to 23 by place, so the
chip's patterns for them are its own (`doc/integration.rst` section 12.1).

**Open.** The compact top's spares are 3.06% of its other cells against the 2% bound
(`spares/spondee_scu_compact_share` in `signoff/pending`): its cells lie in five strips that the partitions hold
more than 60 um apart, and 24 clusters are the fewest that bring every cell within 30 um, where 2% allows 15. The
top's own drop differs between VDD (0.949%) and VSS (0.366%). The cause is now traced
(`runs/2026-12-22-split-memory-derivative.rst` section 5): the sign-off's analysis draws a bank's current at the
middle of its supply pins, where the nearest VSS strap stands 0.49 um away and the nearest VDD strap 1.58 um, and
a compact bank has ten VSS and nine VDD pin strips. The compact top's grid stands as released.

## Split-memory derivative

The split-memory derivative is stepping B at 900 MHz for a chip whose memory set offers the 64-word register file
`fakeregfile_64x64` and not the 128-word one. Each 128 x 64 array is two macros, words 0 to 63 in the low one and
64 to 127 in the high one, behind a second source file of the SRAM wrapper (`rtl/bank/rf64/`) that the define
`SCU_RF64` connects; a flop loaded with read address bit 6 at each read selects the read data, and each macro's
read and write clocks are gated, the read gates enabled from registers alone. The released netlists are unchanged
byte for byte. The bank is 193 x 57.5 um with its four macros upright in a row, the distribution partition is
B0's routed layout used whole, and the die is 256 x 256 um, its M7 strap pairs moved so that one stands over the
banks' middle. It is built by `make rf64` with the settings `flow/LEVEL/rf64.tcl`. Its specification is
`doc/specification.rst` section 18, its integration notes `doc/integration.rst` section 13, its review rows S1 to
S7 in `doc/design_review.rst`, and its run record `runs/2026-12-22-split-memory-derivative.rst`, with pictures
(`runs/images/rf64_*.png`).

![Split-memory top](runs/images/rf64_spondee_scu.png)

**State.** The derivative is released in release 1.4 (below): in that run the sign-off command gave SIGNOFF PASS
with `--release` on `scu_bank_rf64`, `scu_dist_rf64` and `spondee_scu_rf64`, and `make own-checks-rf64` passed with
the top's spare share open. Its recorded runs are those of the main build at commits a2c0398 (partitions) and
91300d3 (top). CI (`.ci/run`) passed on a fresh clone of commit efa2ec0 with an empty home folder, 20 steps and
none failed, among them the derivative's bench, wrapper checks, netlist comparison and placed bank.

**Open.** The top's spares are 3.71% of its other cells against 2% (`spares/spondee_scu_rf64_share`), for the
compact top's reason; a cover of the finished layout's cells at the full 30 um needs 22 clusters where 2% allows
15. The bank's control mutant 105 (the read select loaded in every cycle) survives the locked bench, being
invisible at the bank's ports; the wrapper's lockstep check catches it. The ungated power figures are estimates
from the gated run's activity.

## Release 1.4

Release 1.4 is commit efa2ec0, with its release run in `runs/2026-12-22-release-1.4.rst`. Seven layouts are
**signed off**: the six of release 1.3 (870 MHz base, 900 MHz ECO revision, 1.0 GHz grade, B0, B1 and the compact
derivative) and the split-memory derivative, stepping B at 900 MHz with each 128-word array built from two 64-word
register files. The run was made from a fresh clone of efa2ec0 beside the locked limits, with an empty build folder,
an empty home folder and `THREADS=4 SIGNOFF_JOBS=5 SIGNOFF_PARALLEL=3`; it started 1 h 49 min into its session, once
the derivative was signed off in the main build. `make signoff` ran for 156 minutes and ended with exit 0: it rebuilt
every layout, found the 26 DEF and GDS files of release 1.2 and the six of release 1.3 equal to their hashes and the
released netlists equal to theirs, gave SIGNOFF PASS with `--release` on all nineteen configurations (the sixteen of
release 1.3, `scu_bank_rf64`, `scu_dist_rf64` and `spondee_scu_rf64`), and passed the own checks of all seven
layouts. The derivative's six DEF and GDS files equal those of the main build (`runs/release-1.4.sha256`).
`make handoff check-handoff-sdc check-handoff-sdc-bad` then ended with exit 0, with 76 of 76 standalone-constraint
rows passing, the derivative gathered in `build/handoff/rf64`. CI (`.ci/run`) passed on a fresh clone of efa2ec0
with an empty home folder: 20 steps, none failed.
`signoff` is a tool that the project needs, and only its SIGNOFF PASS counts as signed off.

Closed: everything closed in release 1.3; the split-memory derivative's RTL with the released netlists unchanged byte
for byte and its wrapper equal to the released one in lockstep simulation, its outlines within their goals (bank
11,098 um2, distribution 7,470 um2 as B0's layout, a 256 x 256 um die against 66,100 um2), its starting utilization
(47.6% and 50.1%), three bank floorplans judged at placement and global route, timing at 900 MHz in both modes at
every level and flat, the macro read-clock gates enabled from registers alone (S1) and held open by `test_mode` in
shift (S2), the drop shared as 2% and 1% (worst sum 0.891%), spares placed before the clock tree in the new layouts,
the compact top's VDD/VSS drop asymmetry traced, and its standalone constraints.

Open:
- Spare shares at the top: B0's 4.14%, the compact top's 3.06% and the split-memory top's 3.71% against the 2%
  bound, the three rows of `signoff/pending`. The tops' cells lie in strips that the partitions hold apart, and a
  cover of the split-memory top's finished cells at 30 um needs 22 clusters where 2% allows 15.
- Up to three mutants of each level's draw of 30 survive, each argued in `runs/2026-12-21-mutant-survivors.rst`; the
  split-memory bank's control survivor (the read select loaded in every cycle) is invisible at the bank's ports and
  caught by the wrapper's lockstep check, and a bench test for it needs a bench that the locked one cannot take now.
  The distribution partition's counts move between runs with the command's 20 s proof limit.
- Every SRAM figure rests on the kit's typical-only view and is an estimate; the ungated power of the split-memory
  derivative is an estimate from the gated run's activity.
- The compact top's grid stands as released, with its traced 0.949% / 0.366% drop.

## Release 1.3

Release 1.3 is commit 28b7dd3, with its release run in `runs/2026-12-22-release-1.3.rst`. Six layouts are
**signed off**: the five of release 1.2 (870 MHz base, 900 MHz ECO revision, 1.0 GHz grade, B0 and B1) and the
compact derivative, stepping B at 900 MHz in partitions a fifth smaller. The run was made from a fresh clone of
28b7dd3 beside the locked limits, with an empty build folder, an empty home folder and `THREADS=4 SIGNOFF_JOBS=8`,
at the start of a session. `make signoff` ran for 203 minutes and ended with exit 0: it rebuilt every layout,
found the 26 DEF and GDS files of release 1.2 equal to their hashes, gave SIGNOFF PASS with `--release` on all
sixteen configurations (the thirteen of release 1.2, `scu_bank_compact`, `scu_dist_compact` and
`spondee_scu_compact`), and passed the own checks of all six layouts. The derivative's six DEF and GDS files are
bit for bit those of an independent build at the same commit (`runs/release-1.3.sha256`). CI (`.ci/run`) passed
on a second fresh clone of 28b7dd3 with an empty home folder: 14 steps, none failed, in 17 minutes. `make handoff check-handoff-sdc check-handoff-sdc-bad`
then ended with exit 0, with 64 of 64 standalone-constraint rows passing.
`signoff` is a tool that the project needs, and only its SIGNOFF PASS counts as signed off.

Closed: everything closed in release 1.2; the compact derivative's outlines within their area goals (bank
8,120 um2, distribution 5,976 um2, top 51,067 um2 against 51,100), its starting utilization (60.3% and 62.6%), the
bank's congestion (from 428 gcell edges of overflow at placement with the released SRAM places to 44, and a
detailed route with no violation), timing at 900 MHz in both modes at every level and flat, the drop shared as
2.3% at the top and 0.7% in each partition (worst sum 1.348%), spares placed before the clock tree with every cell
within 30 um of a cluster, and its standalone constraints.

Open:
- Spare shares at the top: B0's 4.14% and the compact top's 3.06% against the 2% bound, the two rows of
  `signoff/pending`. In the derivative, 24 clusters are the fewest that bring every top cell within 30 um, where
  2% allows 15: the top's cells lie in five strips that the partitions hold more than 60 um apart.
- The compact top's own drop differs between VDD (0.949%) and VSS (0.366%); the banks' nine VDD and ten VSS
  supply straps explain part of it, and the rest was not traced.
- Up to three mutants of each level's draw of 30 survive, as in release 1.2, each argued in
  `runs/2026-12-21-mutant-survivors.rst`; the bank's survivor 20 stays listed as a weakness of the testbench, and
  the distribution partition's counts move between runs with the command's 20 s proof limit.
- Every SRAM figure rests on the kit's typical-only view and is an estimate (`doc/integration.rst` section 10).
- The derivative's top stitches its own scan chains 20 to 23 by place, so a chip's patterns for them differ from
  B1's (`doc/integration.rst` section 12.1).

## Release 1.2

Release 1.2 is commit 3e9d43a, with its release run in `runs/2026-12-21-release-1.2.rst`, and the figures above
are those of that run. Five layouts are **signed off**: stepping A's 870 MHz base, 900 MHz ECO revision and
1.0 GHz grade, and stepping B's B0 (spare cells on the grade) and B1 (SLVERR for writes to read-only registers,
made in metal alone on B0). In that run the sign-off command, with its release bars (`--release`), gave SIGNOFF
PASS on all thirteen configurations: the nine of release 1.1, `scu_bank_b0`, `scu_dist_b0`, `spondee_scu_b0` and
`spondee_scu_b1`. B1's `frozen` check found no change in the base layers (every cell and the fill), the pins,
their order, the outline, or M6 to M9 and V5 to V8, so its change lies in the metal and via layers M1 to M5 and V1
to V4; its `equiv` and `rtl` checks proved it equal to stepping B's synthesis and RTL, and its planted fault (the
new response bit stuck at 0) failed the bench. The own checks of the five layouts passed. `make signoff` took 154
minutes from an empty build folder; the nine layouts of stepping A are bit for bit release 1.1's, and B0 and B1
equal the recorded ones. The hand-off of the five layouts then passed its comparison of standalone and source
constraints in all 52 rows, within 0.001 ps. CI (`.ci/run`) passed on a fresh clone of commit 3e9d43a with an empty
home folder: 12 steps, none failed, in 11 minutes. `signoff` is a tool that the project needs, and only its
SIGNOFF PASS counts as signed off.

Closed: everything closed in release 1.1; stepping B in the specification, interface, testbench and RTL, with
each configuration's bench expecting its own stepping's answers; the spare clusters of every level with their
check; the metal-only change with its record of spares, nets, mask layers, timing, clock leaf and scan chain;
the hand-off of B0 and B1 with standalone constraints; and the finding on the bank's scan-shift hold, whose two
figures are named above (Hold figures) and in `doc/integration.rst` sections 9.1 and 9.2.

Open:
- The top's spares come to 4.14% of its cells against the 1% to 2% bound, the one row of `signoff/pending`. The
  top's cells lie in strips around the partitions, so bringing every one within 30 um of a cluster takes 41
  clusters of twelve spares; the reach was kept over the share. The bank and the distribution partition meet
  both (1.10% and 1.18%).
- Up to three mutants of each level's draw of 30 survive, as in release 1.1, each argued in
  `runs/2026-12-21-mutant-survivors.rst` and `runs/2026-12-21-testbench-rules.rst`; the bank's survivor 20 stays
  listed as a weakness of the testbench. In the distribution partition the command's 20 s proof limit decides
  whether survivors 5 and 97 count as survivors or as proved equal, so its counts read 27 or 28 of 30 and 19 or
  20 of 20 by run; both were argued equivalent before.
- Every SRAM figure rests on the kit's typical-only view and is an estimate (`doc/integration.rst` section 10).
- The smallest margins are those of the grade, unchanged in B0 and B1: the top's own drop at 1.959% against its
  2% share and the distribution partition's hold at FF at +7.6 ps.

B1's new flop turns scan chain 21 from inverted to true, so a chip's patterns for that chain change with B1
(`doc/integration.rst` section 11.4).

## Release 1.1

Release 1.1 is commit 8bf2105, with its release run in `runs/2026-12-21-release-1.1.rst`. The three revisions are
**signed off**: the 870 MHz base, the 900 MHz ECO revision and the 1.0 GHz grade. In that run the sign-off
command, with its release bars (`--release`), gave SIGNOFF PASS at every level of each revision (`scu_bank`,
`scu_dist`, then `spondee_scu` on their views; `signoff/LEVEL_900.toml` and `signoff/LEVEL_1000.toml` each freeze
the layout that their rounds start from). The locked limits, testbench and reference model were compared in the
same runs, and the project's own checks passed on each revision. `signoff/pending` is empty. `make signoff`
took 152 minutes there, and every final DEF and GDS equals the recorded one; those of the base and the ECO revision also equal
release 1.0's.

Closed: everything closed in release 1.0, and the 1.0 GHz grade at every level with its own checks, its
standalone constraints, the two findings on the stage logs' figures and on the top's slowest transitions, and
the power of each level at the three clocks. No path needed an RTL change.

Open: the same as in release 1.0. Three mutants of each level's draw of 30 survive, and one of the distribution
partition's control draw of 20, each argued in `runs/2026-12-21-mutant-survivors.rst` and
`runs/2026-12-21-testbench-rules.rst`, with the bank's survivor 20 listed as a weakness of the testbench. Every
SRAM figure rests on the kit's typical-only view and is an estimate (`doc/integration.rst` section 10). In the
grade, the top's own drop stands at 1.959% against its 2% share, and the distribution partition's hold at FF at
+7.6 ps, the smallest margins of the grade.

**Hand-off.** `make handoff` gathers the grade into `build/handoff/1000/LEVEL/` beside the other two revisions,
with its source and standalone constraints and its scripts in `build/handoff/1000/scripts/`.
`doc/integration.rst` gives the grade's clock tree, port budgets (with the distribution's re-split) and drop.

## Release 1.0

Release 1.0 is commit 6aa3b35, with its release run in `runs/2026-12-21-release-1.0.rst`. Both revisions are
**signed off**. In that run the sign-off command, with its release bars (`--release`), gave SIGNOFF PASS at
every level (`scu_bank`, `scu_dist`, then `spondee_scu` on their views) for the 870 MHz base and for the 900 MHz
ECO revision (`signoff/LEVEL_900.toml`, each with the base layout frozen). The locked limits were compared in
the same runs, and the project's own checks passed on each revision. These checks cover scan shift through every
chain, four-state reset, flat timing across the hierarchy in both modes at SS and FF, SLVT share, utilization
and summed IR drop. `signoff/pending` is empty. `signoff` is a tool that the project needs, and only its SIGNOFF
PASS counts as signed off. `make signoff` took 158 minutes there, and every final DEF and GDS equals the
recorded one.

Closed: function and throughput, the protocol models (`make model`), the plan review and the review of later
changes (`doc/design_review.rst`), the 870 MHz base and the 900 MHz ECO revision at every level with their own
checks, the outline goals, and the standalone hand-off constraints. The interface specification now states
when `elem_ready` is high, that an ingress queue counts an entry that it sends at the same edge as free, that a
lane which is not accepted has no effect, and a 32-cycle bound for `wm_drained`. The testbench checks each of
these, and the two mutants that survived on them are now caught.

Open: three mutants of each level's draw of 30 survive, and one of the distribution partition's control draw
of 20. `runs/2026-12-21-mutant-survivors.rst` argues each of them unobservable at the ports or equivalent, and
`runs/2026-12-21-testbench-rules.rst` gives the state of each after the new checks. One stays open as a
weakness of the testbench: the bank's survivor 20, which inverts bit 5 of the drained-watermark snapshot in
the compare of the input or insertion stage. It could show only with an element at or below the snapshot's
watermark in that stage in the cycle in which the snapshot drains, and no run produces that case.
Every SRAM figure rests on the kit's typical-only view and is an estimate (`doc/integration.rst` section 10).

The 900 MHz revision is one scripted ECO round per level on the routed base database (`flow/lib/eco.tcl`,
`flow/lib/top_eco.tcl`, settings in `flow/LEVEL/eco.tcl`, constraints in `constraints/eco/`). Threshold swaps
come first, then sizing and buffering, with the clock tree held and unchanged cells locked. The round changed
10, 54 and 20 instances (at most 0.20% of a level), moved none, and needed no re-split of the port budgets.

**Hand-off.** `make handoff` gathers each level's files for each revision into `build/handoff/base/LEVEL/` and
`build/handoff/900/LEVEL/`: GDS, LEF, Liberty per corner, netlist, SPEF, the source constraints, and
standalone constraints per mode and corner, with the ECO scripts in `build/handoff/900/scripts/`. The
standalone constraints are written from the timer after the clock tree, with numeric port delays, and read
without the sign-off installation (`make handoff-sdc`). `make check-handoff-sdc` times the final layouts with
them alone and compares the result with the source constraints. The top's LEF leaves the reserved M7 stripes
open for the chip's refill buses and blocks M7 elsewhere. `doc/integration.rst` gives the files, the clock
tree figures, the port budgets, the stripes, the supply pins and the drop shares.

**RTL freeze.** The RTL is frozen at commit 3f347bd. Every figure above comes from that RTL.

The run records in `runs/` give the cause and fix of each decision, and `runs/README.rst` gives the table of runs.


## 1.0 GHz grade

The 1.0 GHz grade is the same block in the same slot of the chip: outline, pins, partitions, channels, M7
reservation, supply grids, SRAM places and the RTL of release 1.0 are unchanged, and both released revisions
still rebuild bit for bit. Timed at 1.0 GHz, the routed 900 MHz layouts missed by 85.8 ps in the bank (allocator
loop, insertion compares and SRAM paths), 39.8 ps in the distribution partition (crossbar queues and lane
ports) and 7.4 ps at the top (event counters). Every class is gate delay with short wires, so each level got
one scripted round on its routed database (`flow/lib/eco.tcl`, `flow/lib/top_eco.tcl`, settings in
`flow/LEVEL/grade_1000.tcl`, constraints in `constraints/1000/`), with the clock tree held. The distribution
partition's lane valids were re-split with the top to 60% of the period outside, since they enable clock
gates that take their enable 125 ps ahead of the registers, and its outputs are held to a 250 ps transition,
which took the top's slowest transition from 92% to 68% of the limit. The three `_1000` configurations gave
SIGNOFF PASS and `make own-checks-1000` passed, in the main build on the layouts of commit 44fa3f3. The run
records are `runs/2026-12-21-grade-1000-*.rst`, and `runs/images/spondee_scu_1000.png` is the grade's top.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file: `common/` wrappers and package, `bank/`, `dist/`, `top/` |
| `model/` | reference model (`ref/`), SRAM simulation model (`macro/`), Murphi protocol models (`murphi/`) |
| `tb/` | self-checking top-level testbench and its runs |
| `constraints/` | SDC of each level and mode (`func`, `shift`); the 900 MHz revision's in `eco/`, the 1.0 GHz grade's in `1000/`, which stepping B also reads, and the compact derivative's in `compact/` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and views, per level and shared (`lib/`); the compact derivative's settings in `LEVEL/compact.tcl` |
| `tools/` | everything that names the synthesis, place-and-route, simulation and equivalence tools; see `tools/README.rst` |
| `scripts/` | the project's own checks: floorplan and scan targets, scan shift and four-state simulation, flat timing, SLVT share and summed IR drop, and the CI script |
| `signoff/` | sign-off configuration and limits of each level, and the list of open items (`pending`) |
| `doc/` | specification, interface specification, integration notes, spare cluster places and design review |
| `runs/` | run table, run records and layout pictures |
| `tests/` | test inputs written by the project (`cases/`) and the planted faults of the sign-off configurations (`faults/`) |

## Building

The tools named in `tools/README.rst` and the sign-off command `signoff` must be installed; the flow reads the
ASAP7 platform from `$FLOW_HOME/platforms/asap7`. `make help` lists the targets. The main ones:

| Target | Result |
|---|---|
| `make ci` | what CI runs on every landing: sign-off function checks and mutants of every level, the partitions through placement with the floorplan check, equivalence of the placed bank, early constraint checks |
| `make model` | both Murphi models (outside CI; needs the Debian package `rumur`) |
| `make gds views gds-spondee_scu views-spondee_scu` | every level to GDS, and the LEF and Liberty views of every level |
| `make signoff` | the three revisions, stepping B and the compact derivative from their sources to GDS, a comparison of the five released layouts with release 1.2's hashes, then the sign-off command with its release bars on all sixteen configurations, then the own checks of each revision (`RECORD=--record` writes `runs/signoff.csv`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, source and standalone SDC of every level and revision in `build/handoff/` |
| `make handoff-sdc`, `make check-handoff-sdc` | the standalone constraints of every level, revision, mode and corner, and their comparison with the source constraints (`build/handoff-sdc/compare.txt`) |
| `make eco`, `make eco-spondee_scu` | the 900 MHz timing ECO rounds on the routed base layouts, with their GDS and views in `build/eco/` |
| `make grade` | the 1.0 GHz grade's rounds on the routed 900 MHz layouts, with their GDS and views in `build/1000/`; `make grade-before`, `grade-after` and `grade-slews` give its timing by path class and the top's slowest transitions |
| `make b0`, `make synth-b`, `make b1` | stepping B: spare cells on the grade's layouts (`build/b0/`), synthesis of stepping B's RTL, and the metal-only change on B0's top (`build/b1/`); `make spares` checks the spares and `make spare-table` writes `doc/spare_clusters.rst` |
| `make compact` | the compact derivative: every level's flow with the derivative's settings, its ECO rounds, GDS and views in `build/compact/`; `make compact-trials` places the bank's floorplan trials, `make compact-pictures` writes the run record's pictures, `make spares-compact` checks its spares |
| `make own-checks`, `make own-checks-eco`, `make own-checks-1000`, `make own-checks-b0`, `make own-checks-b1`, `make own-checks-compact` | scan shift simulation of every chain, four-state simulation, flat timing across the hierarchy, SLVT share, floorplan utilization and summed IR drop, for the base, the ECO revision, the grade, both layouts of stepping B (with the spare check in B0) and the compact derivative (with its spare and floorplan checks) |

`build/` holds every result and is never committed.
