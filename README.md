# DFTX: 8-channel QAM demodulator and fiber framer

DFTX demodulates eight broadcast QAM channels (64- or 256-QAM, up to 7.15 Msym/s each) from a time-multiplexed sample bus and frames the decided symbols for the optical serializer of a cable headend's digital-forward chip. It is one flat block in IHP SG13G2 with a 115 MHz core, about 44,100 logic cells and eight two-port 512x16 SRAMs, and one layout serves line mode A (78.125 MHz line clock), line mode B (61.44 MHz) and scan shift.

**Release 1.3.** This is release 1.3 of the DFTX block: a new run of the whole flow from the RTL of commit a86e750, not an ECO, built in the working build (run 47) and finished there with the antenna diode stage of commit 2c9158c (run 48). Run 48's `make signoff` ended with `make signoff: every step passed`: its sign-off gave `SIGNOFF PASS dftx: 31 passed; not applicable: frozen, rebuilt, levels`, with the kit's extra DRC rules, four faults planted and caught and the record check against run 47's figures, and every own check passed, each bad input failing as it must. Run 50, `signoff run signoff/dftx.toml --release` on the same database, had passed drc without the kit's extra rules (`this is a release of over 10,000 cells`), lvs and every other check up to its faults, which were still running. Its RTL is release 1.2's with release 1.1's patches merged into `rtl/` and the testbench, with the mends of design review R8.1 to R8.4 (Design review, Open items of release 1.2), and with two mends of the timing loop:

- R8.1: each side of the line clock multiplexer reaches its clock gate through a latch that is open in that reference's low phase, so a side clear can no longer cut a phase, and a new `LINE_MODE` reaches the multiplexer only once the previous switch has finished. Bench tests `ref_return` and `pending_return` (run `stopped_references`).
- R8.2: the timing loop takes the Gardner error as 0 for a symbol whose own, mid-point or previous interpolant was formed over a repeated sample. Bench test `slot_words` (run `configuration`).
- R8.3 and R7.1: a carrier hand-over stage over symbols 513 to 1,024, in which the outer ring keeps steering against its corner, doubtful decisions leave `f` and `theta` alone, and a 256-QAM symbol outside the grid leaves the gain alone. Bench test `handover_draw` (run `acquisition`).
- R8.4: the settled timing loop narrows in two steps, from symbols 1,025 and 2,049. Bench test `settled_draw` (run `acquisition`).
- The half-symbol slip of early acquisition needs a margin of 1/32 of the block's operand magnitudes, so that a block of random data can no longer slip strobes that already lie within about 0.2 symbol of the symbols, late in the window, and leave a channel at the reset gains unlocked past symbol 1,500 (DFTX interface, Timing recovery). Bench test `late_slip` (run `acquisition`), model targets `model-slip` and `model-slip-replay`.
- Once a channel has formed 385 symbol interpolants, a write of `INCREMENT` moves `s` by the opposite of the change, so a trim no longer moves the timing of a locked channel (DFTX interface, Configuration words). Bench test `trims` (run `rates`), model target `model-trims`.

The first four bench tests fail on release 1.2's RTL (commit 9917087), and `late_slip` and `trims` fail on release 1.3's first RTL (commit b00a6e9, 73 and 303 errors). All pass on the RTL of a86e750. The layout of runs 44 and 45, built from b00a6e9, is superseded. The flow ends with the spare cells of the specification, after the two repair rounds on the routed database, and then with a diode beside each of the two inputs that the project's stricter antenna reading marked on run 47's GDS (`flow/diodes.tcl`). The own checks' scripts changed with this layout: the line modes' view sessions hold the selected side's gate latch open, so that the views and the flat analysis time `line_clk_out`'s fall from the reference itself, and the netlist switchover sweep gives each pulse to the reference whose two edges both lead it, as the interface's rules need (runs/, Release 1.3, the layout with the timing loop mends). In a clean clone with an empty build folder, `make final` at commit 0fbb628 and then at 8d7ca3e, whose flow inputs are those of 2c9158c, rebuilt the synthesized netlist, the final database, netlist and DEF byte for byte as the working build has them after run 48 (run 49). The ECO scripts, patches and configurations of releases 1.1 and 1.2 (`eco/`, `signoff/dftx_eco1.toml`, `signoff/dftx_eco2.toml`, `signoff/dftx_metal_trial.toml`) stay in the tree outside the build and CI. They run at commit 52cd4a6, where `make signoff` rebuilds releases 1.0, 1.1 and 1.2 as described below.

![Routed layout of run 48, release 1.3: cell density in grey, SRAMs in green, spare cells in blue, drawn by flow/image.tcl](runs/images/final_run48.png)

Release 1.3 against release 1.2 (run 47 the working build with `signoff run --record`, run 48 its `make signoff` after the diode stage; release 1.2 from runs 36 to 39):

| Target | Limit | Release 1.2 (runs 36 to 39) | Release 1.3 (runs 47 and 48) |
|---|---|---|---|
| Setup, worst | 0, goal +0.15 ns | +0.492 ns (a reset recovery path) | 0.000 ns in the sign-off, which is the gate latches' borrowing in every mode; worst path to a flip-flop or SRAM +0.511 ns (`make paths`, line_a and line_b, slow corner) |
| Hold, worst | 0, goal +0.05 ns | +0.098 ns | +0.100 ns (sign-off) |
| Logic cells, synthesis | about 32,000 planned, 64,000 ceiling | 43,535 | 44,637 (`DSP_WIDTH` 10) |
| Cell area, wire length | (reported) | 908,780 um2, 2,119.2 mm | 925,020 um2, 2,135.7 mm (run 47, before the two diodes) |
| Power | (reported) | 79.64 mW | 81.25 mW (run 47) |
| Spares | about 1 to 2% of the logic cells, within about 100 um | 99 clusters, 1,091 cells | 102 clusters, 1,124 cells, 2.1% of the logic cells, every logic cell within 104.7 um of a cluster |
| Bench, coverage, mutants | every run; 90% lines and branches; 26 of 30, 14 of 20 | 12 runs; 100%, 99.18%; 27 of 30, 16 of 20 | 12 runs with the six new tests, within the 40 s after which the sign-off notes slow runs in run 48, 44 and 54 s in two checks of run 47 under more load; 100%, 98.49%; 27 of 30, 18 of 20 (run 47) |
| Samples per core cycle, symbols per 1,000 core cycles | 1.0, 495 | 1.0000, 497.44 | 1.0000, 497.44 |
| Clock insertion / skew, core | 2.7 / 0.6 ns | 2.169 / 0.314 ns (release 1.1) | 2.112 / 0.321 ns (own clock tree check, run 48) |
| Clock insertion / skew, line | 2.7 / 0.6 ns | 2.192 / 0.324 ns (release 1.1) | 2.210 / 0.295 ns (line_a), 2.178 / 0.295 ns (line_b) |
| Clock gating at the multiplexer cells, outline | positive in every mode; 2:1 die, 52% | pass | pass; die 2,351.16 x 1,175.58 um, 52.1% at the floorplan, 60.8% routed |
| Static IR drop | 3% per rail | (release 1.0: 0.187%) | 0.23% on VDD, 0.18% on VSS (sign-off, run 48) |
| DRC and LVS | no marker | pass, with the kit's extra rules | pass, with the kit's extra rules (sign-off, run 48) |
| Antennas, kit deck made stricter | no marker | none | none: `make antenna` finds no marker on run 48's GDS, after the diode stage put diodes on the two inputs that it marked on run 47's GDS (18 layers of two nets); the kit's deck and the sign-off's antenna check pass |
| Scan shift, reset | pass | pass | pass (run 48): the 8 chains shift, reset passes, and `sim-bad`'s broken chain fails as it must |
| Switchover on the routed netlist | no phase under 6.0 ns, no frame corrupted | 6.310 / 6.290 ns, 37 frames | pass (run 48): 37 frames, none corrupted; the sweeps of returning references pass 138 of 138 and 91 of 91 steps at the slow and the fast corner; shortest high / low phase 6.280 / 6.520 ns slow, 6.360 / 6.440 ns fast |
| Seeded bench runs | every run | 24 of 24 | 24 of 24 (`make bench-seeds`, run 48) |
| Spares check | every logic cell within 110 um, ties, open outputs, dont_touch | passes | passes, 0.200 uW of leakage, 1.4% of the leakage at the typical corner (`make spares` and `spares-bad`, run 48) |
| Views and hand-off package | ports, arcs and pin antenna data agree; every table as flat timing | passes | the views check and views-edges pass (474 tables), views-bad fails on its faults (run 48); hand-off package collected from run 48's results by `make handoff RUN=run48`, 23 files with `spares.txt`, 521.7 MB, its checks pass (the views check, the manifest and the pin table) |
| Mutants, faults | each fault caught | 27 of 30, 16 of 20; 7 of 7 at the release | 27 of 30, 18 of 20 (run 47); 4 of 4 faults (run 48); the release run's faults had not finished at this record (run 50) |

**Release 1.0.** This is release 1.0 of the DFTX block, at commit bdc92d4. Its figures come from run 20 in `runs/`, `make signoff` from a clean clone of commit bdc92d4, which gave `SIGNOFF PASS dftx: 31 passed` (four faults planted and caught) with every own check passing, and from run 21, `signoff run signoff/dftx.toml --release` on run 20's build, which gave `SIGNOFF PASS dftx: 31 passed`, with all eight faults planted and caught. The commits after bdc92d4 change only the documents, the run records, the layout picture and this file, so a clean clone of any of them builds the same layout and gives the recorded figures (runs/, Release 1.0, runs 20 and 21). The hand-off package was collected from run 20's results by `make handoff RUN=run20` in the same clone, and its checks pass (22 files, 508.8 MB, commit 09f36a4, tree clean).

Closed in this release: the design review findings R5.1 to R5.6, R5.8 and R5.10, the TopMetal1 marker of run 19 (the supply straps now stay on one lattice), the renewed sign-off record, and the bad inputs of the netlist simulations, which now plant their faults in any netlist. R5.9 is done as asked (the pin is placed from the core sinks and the insertion is recorded before and after), but the insertion did not fall. Open in release 1.0: the stricter antenna reading of R5.7 marks three nets of run 20's layout (cleared in release 1.1), and the items below.

**Release 1.1.** This is release 1.1 of the DFTX block, at commit b5ac7e5: a functional ECO on release 1.0's routed database, which `make final` at commit 52cd4a6 still rebuilds unchanged (flow README, Functional ECO). Its RTL and testbench changes are the patches in `eco/`, applied to a copy in `build/eco1`, and `signoff/dftx_eco1.toml` is its sign-off configuration, with the same limits and a `[frozen]` table whose start is release 1.0's routed database. In a clone with an empty build folder, release 1.0's flow was built at commit 31f87e2, whose release 1.0 inputs are those of b5ac7e5, and the clone was then moved to b5ac7e5, where `make signoff` found those stages current by their content hashes, built the ECO and everything else, and gave `SIGNOFF PASS dftx: 31 passed` and `SIGNOFF PASS dftx_eco1: 32 passed` with every own check passing on both (run 33). `signoff run signoff/dftx_eco1.toml --release` on the same ECO database, built byte for byte as in run 33, gave `SIGNOFF PASS dftx_eco1: 32 passed` with all seven faults planted and caught (run 32). The ECO adds 1,143 cells and removes 728 of the start database's 53,305: setup +0.026 ns, hold +0.099 ns. Release 1.1's hand-off package was collected from run 33's results by `make eco1-handoff RUN=run33` in the same clone, and its checks pass (23 files with the change list for integration, 513.7 MB, commit b5ac7e5, tree clean). Up to commit 696b9d3 the commits after b5ac7e5 change only the documents, the run records, this file and one comment in `signoff/dftx_eco1.toml` (runs/, Functional ECO 1, release 1.1). The later commits of release 1.2 leave the scripts that build release 1.1's databases as they are. They change the views' build (clock-to-output edges and output load), the netlist simulations' handling of tied inputs, the layout picture and the order of `make signoff`. Each item of release 1.0's open list stands as follows:

| Item | Failing case on release 1.0 | Status in release 1.1 |
|---|---|---|
| Reset at seed 3 | `acquisition +seed=3`, part `reset_early` (channel 1 lost after the third reset) | passes on the patched RTL, but the hand-over state that caused it (theta 4 degrees off, gain 3.5% high) is not mended, so listed open (Design review, R7.1) |
| Weak draw of the acquisition sweep | `model/weak_draw.py` (0 of 18 phases), part `weak_draw` of `acquisition +seed=3` | fixed by the timing acquisition: 18 of 18 in the model, the bench part passes (R7.2) |
| No relock after a restart | part `restart` of `acquisition +seed=3`, the `loop_gains` restart sweep | fixed by the timing acquisition: channels 3 and 5 relock, no late restart position (R7.3) |
| `INCREMENT` at the next symbol | the `increment` test of `rates +seed=1`, judged by the old note | the note now gives the RTL's rule and reasons, no silicon change (R7.4) |
| R5.1d and R5.1e | `make model-repeats`, `make model-low-level` | R5.1d does not fail. R5.1e is outside the level range, which the note now makes a condition (R7.5) |
| R5.7 antennas | `make eco1-antenna-bad` (release 1.0's GDS, 3 nets) | fixed: diodes on the two logic nets, and the third marker, traced through the SRAM's layout to SRAM 0's `A_ADDR[1]` (not its write clock, as first read from its position), cleared by a buffer beside that pin that drives it alone; `make eco1-antenna` finds no marker on the ECO's GDS (runs 31 and 33, R7.6) |

![Routed layout of run 31, release 1.1's ECO on release 1.0's layout, drawn by flow/image.tcl through eco/flow_step.tcl](runs/images/final_run31.png)

Release 1.1 against release 1.0 (run 31 built by `make eco1-final`, run 32 the release sign-off on it, run 33 the clean clone's `make signoff` with the own checks):

| Target | Limit | Release 1.0 (run 20) | Release 1.1 (runs 31 to 33) |
|---|---|---|---|
| Setup, worst | 0 | +0.631 ns | +0.026 ns (sign-off) |
| Hold, worst | 0 | +0.101 ns | +0.099 ns (sign-off) |
| Cells changed | an ECO | | 1,143 added, 728 removed, of 53,305; 765 frozen exceptions |
| Equivalence with the patched synthesis | proved | | passes (sign-off equiv and rtl), kept logic proved by ABC before the ECO |
| DRC and LVS | no marker | pass | pass, with the kit's extra rules in run 33 |
| Antennas, kit deck made stricter | no marker | 3 nets | none (`make eco1-antenna`) |
| Failing cases (`acquisition +seed=3`) | pass on 1.1 | 3 of 3 parts fail | pass; `rates +seed=1` passes |
| Clock insertion / skew, core | 2.7 / 0.6 ns | 2.168 / 0.317 ns | 2.169 / 0.314 ns |
| Clock insertion / skew, line | 2.7 / 0.6 ns | 2.192 / 0.324 ns | 2.192 / 0.324 ns (line_a), 2.183 / 0.324 ns (line_b) |
| Switchover, shortest phase | 6.0 ns | 6.290 / 6.310 ns | 6.290 / 6.310 ns (slow / fast SDF), 37 frames, none corrupted |
| Scan shift, reset | pass | pass | pass |
| Seeded bench runs | every run | 24 of 24 | 24 of 24 on the patched RTL |
| Mutants, faults | 26 of 30 and 14 of 20; each fault caught | 27 of 30, 16 of 20; 8 of 8 | 27 of 30, 16 of 20; 7 of 7 at the release |
| Power | (reported) | 79.1 mW | 79.7 mW |
| Ports and constraints for integration | none changed | | `scan_in[4]` gains its diode's diffusion area; SDC unchanged; `rst_n` setup against the line references +0.43 ns at the slow corner (`make eco1-view-changes`) |
| Hand-off package | every file as its manifest gives it | 22 files, 508.8 MB | 23 files with `view_changes.rst`, 513.7 MB, checks pass (`make eco1-handoff`, run 33) |

**Release 1.2.** This is release 1.2 of the DFTX block, at commit 52cd4a6. It prepares the base layers for tape-out without a change of function. It is built by `make eco2-final` on release 1.1's routed database into `build/eco2`, and `signoff/dftx_eco2.toml` is its sign-off configuration, with the same limits and a `[frozen]` table whose start is release 1.1's routed database. The functional ECO's 1,140 cells are placed again with every cell of release 1.0 held, which takes the worst setup slack from +0.026 to +0.492 ns. 99 clusters of spare cells (1,091 cells, 2.1% of the logic cells) are added in free sites, one of them sized for the R6.1 timing acquisition change at the timing loop filter (DFTX block specification, Spare cells). `eco/metal_change.tcl` binds a patch netlist to the spares for a later fix in the metal layers alone. `make signoff` from a clean clone of 52cd4a6 with an empty build folder rebuilt releases 1.0, 1.1 and 1.2 in one run and gave `SIGNOFF PASS dftx: 31 passed`, `SIGNOFF PASS dftx_eco1: 32 passed` and `SIGNOFF PASS dftx_eco2: 32 passed`, the kit's extra DRC rules included, with every own check passing on all three (run 39). Since the scripts that build release 1.1's databases are unchanged since b5ac7e5, this is also the single run from an empty build folder that release 1.1 lacked. Its routed databases of all three releases are byte for byte those of the working build, and its GDS of release 1.2 differs from the working build's only in the date fields. `signoff run signoff/dftx_eco2.toml --release` on the working build's release 1.2 database gave `SIGNOFF PASS dftx_eco2: 32 passed` with all seven faults planted and caught (run 38). A metal-only trial with an inverter pair on two spares passed the sign-off's frozen check with `base_layers` kept, and its equiv, routing, antenna, DRC and LVS checks (run 37). Release 1.2's hand-off package was collected from run 39's results by `make eco2-handoff RUN=run39` in the same clone, and its checks pass (24 files with the change list against release 1.1 and the list of spare cells, 516.4 MB, commit 52cd4a6, tree clean). The packages of releases 1.0 and 1.1 were collected again from run 39 in the same way (22 and 23 files), with the views' fixes below and the layouts first handed over. The commits after 52cd4a6 change only the documents, the run records, this file and the model's trace script (runs/, Release 1.2).

![Routed layout of run 36, release 1.2 (run 39 rebuilt the same database): the functional ECO's cells in orange and the spare cells in blue over the cell density, drawn by flow/image.tcl through eco/flow_step.tcl](runs/images/final_run36.png)

Release 1.2 against release 1.1 (run 39 the clean clone's `make signoff` at commit 52cd4a6, run 38 the release sign-off, run 36 the same database's first sign-off on the working build, run 37 the metal-only trial):

| Target | Limit | Release 1.1 (runs 31 to 33) | Release 1.2 (runs 36 to 39) |
|---|---|---|---|
| Setup, worst | 0, goal +0.15 ns | +0.026 ns | +0.492 ns (sign-off), a reset recovery path; worst data path +0.619 ns |
| Hold, worst | 0, goal +0.05 ns | +0.099 ns | +0.098 ns (sign-off) |
| Cells changed | no function change | 1,143 added, 728 removed | 1,131 ECO cells moved, 1,091 spares added, 0 removed; 1,131 frozen exceptions and the pattern `spare_*` |
| Spares | about 1 to 2% of the logic cells, within about 100 um | none | 99 clusters: 104 NAND2, 102 NOR2, 198 INV, 98 each of XOR2, MUX2, A21OI, O21AI, BUF4 and scan flip-flops, 99 ties; 15,916 um2; every logic cell within 104 um of a cluster (`make eco2-spares`) |
| Wire length | (reported) | 2,133.7 mm | 2,119.2 mm |
| Cell area | (reported) | 892,864 um2 | 908,780 um2 |
| Power | (reported) | 79.73 mW | 79.64 mW; the spares' leakage 0.195 uW, 1.4% of the leakage at the typical corner |
| DRC and LVS | no marker | pass | pass, with the kit's extra rules (sign-off, runs 36 and 39) |
| Antennas, kit deck made stricter | no marker | none | none (`make eco2-antenna`) |
| Equivalence with release 1.1's patched synthesis | proved | passes | passes (sign-off equiv and rtl) |
| Scan shift, reset, switchover | pass | pass | pass; switchover shortest phase 6.310 / 6.290 ns (slow / fast SDF), 37 frames, none corrupted |
| Seeded bench runs | every run | 24 of 24 | 24 of 24 |
| Views and changes for integration | no port change | 1 pin's antenna area | no port or SDC change; `rst_n` setup against `line_ref_a` 1.448 to 1.836 ns, traced to an ECO buffer that the re-placement moved (`make eco2-view-changes`, run 39) |
| Mutants, faults | each fault caught | 27 of 30, 16 of 20; 7 of 7 at the release | 27 of 30, 16 of 20; 4 of 4 in run 39, 7 of 7 at the release (run 38) |
| Hand-off package | every file as its manifest gives it | 23 files, 513.7 MB | 24 files with `view_changes.rst` and `spares.txt`, 516.4 MB, checks pass (`make eco2-handoff`, run 39) |
| Metal-only change trial | frozen `base_layers`, equiv, routing, antenna, DRC, LVS | | passes: 0 cells added, moved or removed, 4 nets routed again; frozen, equiv, routing, antenna, DRC (extra rules included), LVS and slack pass (run 37) |

RTL freeze of releases 1.0 to 1.2 stands at commit 9263373, whose RTL runs 19 to 21 use, with release 1.1's patches on top. The RTL of release 1.3 is frozen at commit a86e750, whose RTL runs 47 and 48 use. Each of its changes has a bench test that fails without it, on release 1.2's RTL or, for the slip margin and the trim of `s`, on release 1.3's first RTL (b00a6e9), whose layout (runs 44 and 45) is superseded.

## Targets and measured results of release 1.0

Release 1.3's figures are in its table above and in `runs/`. The table below is release 1.0's. Routed figures come from run 20 in `runs/`, `make signoff` from a clean clone at commit bdc92d4 (RTL of 9263373), on the sign-off's extracted parasitics (maximum RC at the slow corner, minimum RC at the fast one).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.696 ns) | met in every mode at every corner | sign-off, run 20 |
| Line clocks | 78.125 / 61.44 MHz | met in line_a and line_b | sign-off, run 20 |
| Setup, worst | 0 | +0.631 ns (slow corner) | sign-off, run 20 |
| Hold, worst | 0 | +0.101 ns (fast corner) | sign-off, run 20 |
| Frame bus and sample bus budgets | against the pin edge | met, the sdc check passes. Worst setup slack 1.374 ns on the frame bus (line_a) and 3.371 ns on the sample bus, worst hold slack 0.382 ns on the sample bus (`make paths`) | sign-off and path report, run 20 |
| Clock insertion, core and line, from the pins | 2.7 ns | core 2.168 ns (mean 2.056), line 2.192 ns in line_a and 2.183 ns in line_b, slow corner, maximum RC | own clock tree check, run 20 |
| Clock skew, core and line (line_clk_out included) | 0.6 ns | core 0.317 ns, line 0.324 ns | own clock tree check, run 20 |
| Clock-gating checks at the mux and gate cells | positive in every mode | every gate cell has a check in every mode where its select or enable can change, all positive | own clock gating check, run 20 |
| Outline | 2:1 die, long edge south, 52% starting utilization, die 2.70e6 to 2.84e6 um2 | die 2,343.60 x 1,171.80 um (2.746e6 um2), width over height 2.0000, 51.85% at the floorplan, 59.8% routed | own outline check and sign-off goals, run 20 |
| Chain lengths | within 10% | 8 chains of 777 to 779 flops, one lockup latch each | own scan shift simulation, run 20 |
| Scan shift | a pattern through every chain | passes on all 8 chains | own scan shift simulation, run 20 |
| No unknown control output after reset | four-state, Icarus | passes | own reset simulation, run 20 |
| Switchover on the routed netlist with delays | 8 switches within 50,000 cycles, no phase under 6.0 ns, no frame corrupted outside a switch, payload in order | passes at both corners with the payload check: shortest phase 6.290 ns (slow SDF) and 6.310 ns (fast SDF), 37 frames, none corrupted, 750 to 783 symbols a channel compared in order | own switchover simulations, run 20 |
| Static IR drop | 3% per rail | 0.187% on VSS, 0.144% on VDD, with ideal supplies at the TopMetal1 pins | sign-off, run 20 |
| Power | (reported) | 79.1 mW | sign-off, run 20 (workload run) |
| DRC and LVS | no marker | none, with the kit's main and extra rules, and LVS passes. The kit's density deck, which the sign-off does not run, fails for want of fill (run by hand on run 16's GDS, see Open items) | sign-off, run 20 |
| Antennas, kit deck made stricter | no marker | three nets marked (SRAM 0 write clock leaf at 249.2, as read from the marker's position; run 29's trace puts it on SRAM 0's `A_ADDR[1]`, two logic nets at 200.6 and 200.7); none in release 1.1 | by hand, run 20 |
| Slew, load and fanout | Liberty and SDC limits | met | sign-off, run 20 |
| Samples per core cycle | 1.0 | 1.0000 | testbench workload on the RTL, sign-off bench check, run 20 |
| Symbols per 1,000 core cycles | 495 | 497.44 | testbench workload on the RTL, sign-off bench check, run 20 |
| Logic cells | about 32,000 planned, 64,000 ceiling | 43,535 at `DSP_WIDTH` 10 | synthesis, run 20 |
| Coverage | 90% of lines and branches | 100% of lines, 99.18% of branches, with 5 reasoned exclusions | sign-off coverage check, run 20 |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | sign-off mutant check, run 20 |
| Faults planted by the sign-off | each caught | 4 of 4 in every full run, 8 of 8 at the release | sign-off faults check, runs 20 and 21 |
| Seeded bench runs | every run passes | 24 of 24 (`make bench-seeds`) | run 20 |
| Hand-off views and package | ports, arcs and pin antenna data agree, every file as its manifest gives it | passes, 22 files, 508.8 MB | `make views` and `make handoff`, run 20 |

Each run is recorded in `runs/`.

## Open items

- `write_timing_model` writes tables for clock-to-output edges that no path reaches and fills them from values that it never set. This stands in `signoff/pending` as a row of the own views check whose reason starts with 'tool:'. The views build drops those tables, and `make views-edges` checks every remaining table against flat timing.
- The spare clusters are sized for the R6.1 timing acquisition change from a module-level synthesis estimate of about 18 cells. The change itself was not written as a patch netlist or tried on the spares. In the west SRAM channel the legalizer put the flip-flops of five clusters 64 to 166 um from their cluster's centre, where free sites are short.
- Three mutants of the general draw survive, within the bar of four: the timing ring's loaded flag without reset and one bit of a FIFO drop-age count, equivalent by reasoning but not proved so by the sign-off, and the scan output gate, equivalent until the chains are stitched. Two of the control draw survive in release 1.3 (run 47), 104 and 105, as in release 1.2 (DFTX testbench, Mutants not caught). Mutant 91, the timing ring's slip block end inverted, which survived on release 1.3's first RTL, is caught by `late_slip`.
- Carrier acquisition from any start phase: with the release 1.1 timing acquisition the reference model locks all 20,304 swept channels (release 1.0: 20,282). The sweep takes the timing start phase from the draw, and a sweep of timing start phases (`make model-timing-phase`) still loses 14 to 137 of 1,152 channels at a written timing `kp` of 5 to 7 at 7.15 Msym/s and up to 57 at 4.0 Msym/s, 286 in all, none at the reset gains (release 1.3's first model: 249, release 1.0: 743 to 1,027 at 7.15 Msym/s), because the integrator takes the pull-in's leftover offset as a rate when it is released at symbol 385 (Design review, R6.1 and R6.2). A model trial of a changed acquisition schedule, `ki + 2` held to symbol 1,024 while `kp` steps up every 128 symbols, loses 5 of the sweep's 9,216 channels against 249, none of them new. The form first proposed, `ki + 2` only to symbol 512, added new losses. The five channels still lost are 0.08 to 0.10 symbol off at symbol 384 and reach symbol 1,025 with the integrator wound up the other way, so the loop at a `kp` of 6 or 7 rings past symbol 1,500. With `kp` held at 4 to symbol 1,024 the model locks all 9,216, but loses one other draw of R6.1 (seed 28, start phase 4) by a carrier loss that was not traced. The review's 40 draws of R6.1 could not be produced by a committed script (the trial used seeds 1 to 40 at start phase 15 instead), and the RTL is not changed (runs/, Model trial of R6.1). The slip's margin adds 37 of those losses: starts 0.25 to 0.38 symbol off that slipped in the first block before now reach symbol 384 0.02 to 0.12 symbol off, and the integrator winds up. A model trial with a margin of 1/64 in place of 1/32 lost 238 there, locked both slip replays and lost none of `model-slip` (no slip closer than 0.21 symbol), but was run on no other sweep and is not in the RTL (runs/, Release 1.3, the layout with the timing loop mends).
- The bench's `phases` run does not see a steering fault that pulls toward no corner (all steering toward the first quadrant's corner): its channels still lock within 1,500 symbols. The `workload` run catches it, and the sign-off plants it with that run as the catch (DFTX testbench, Limits).
- Releases 1.0 to 1.2 lose about one channel in 6,000 drawn within the input conditions at the hand-over from acquisition to tracking (Design review, R7.1 and R8.3). Release 1.3's hand-over stage locks all of seeds 1 to 40,000 of the reference model's drawn channels at `DSP_WIDTH` 10 and all of seeds 1 to 10,000 at 14. Its first RTL (b00a6e9) lost seed 46,224 of seeds 40,001 to 80,000 (256-QAM, 7.06 Msym/s, `theta` 4.9 degrees off at symbol 513), which release 1.2 locks. With the slip's margin that draw slips at symbol 192 instead of 64, reaches symbol 513 with `theta` 3.7 degrees off and locks, so `make model-replay` passes, but the hand-over weakness that lost it is not mended. Seeds 40,001 to 80,000 on the mended model lose none (`python3 model/drawn_sweep.py --first 40001 --count 40000`, lock 99.9th percentile 628, latest 1,152), so no drawn channel of 80,000 at `DSP_WIDTH` 10 is now lost (reference model note, Drawn channels).
- A new `INCREMENT` reaches a channel's step only at its next symbol interpolant, where the interface note first said from its next slot on. The note gives the RTL's behaviour and its reasons, and the bench's `increment` run judges it on idle channels after reset (DFTX interface, Configuration words). Once a channel has formed 385 symbol interpolants a write moves `s` by the opposite amount and leaves `w` as it is, which the `trims` test judges on locked channels.
- `core_clk` moves along the north edge over the core sinks, but the tree stage puts the core test multiplexer back between its region taps, so the root wire fell from about 1.4 to about 1.1 mm and the largest core insertion did not fall (2.168 ns in run 20, set by the SRAM write clocks of the east channel).
- The release sign-off of release 1.2 (run 38) did not run the kit's extra DRC rules (`note: the kit's extra rules were not run: this is a release of over 10,000 cells`). They ran and passed in run 36 on the same files, and in run 39 on a GDS that differs from them only in its date fields.
- The project's stricter antenna reading marked two inputs of hold delay cells on run 47's GDS, which check_antennas and the kit's deck pass. `flow/diodes.tcl` names the two pins, so a later layout from changed RTL must be read again with `make antenna` and the list written anew. The stage stops when a listed pin is missing, but it cannot see a new marker.
- The block carries no fill, so the kit's density deck, run by hand on run 16's GDS, finds Activ and Metal1 to Metal5 under their 35% minimum (DFTX integration notes, Supplies). It was not run on run 20's GDS.
- The switchover simulation does not judge the symbols inside frames that span a switch, and no overflow happens in it, so its rule for reported drops is not exercised.
- The hand-off packages of releases 1.0 and 1.1 first handed over (runs 20 and 33) carry `line_clk_out` tables for edges that no path reaches (the fall table of the `rising_edge` arc in every mode, and in `shift` the rise table of the `falling_edge` arc), which `write_timing_model` fills with values it never set, so the shift arc's typical value lay above its slow one in release 1.0 and moved by up to 2.3 ns between builds. Their clock-to-output tables also keep the constraints' 20 fF output load, which a chip's timer counts again, so they are pessimistic by up to 0.11 ns on the frame bus, 25 ps on `scan_out` and 12 ps on `line_clk_out` at the slow corner. `make views` now keeps only the tables of edges that the flat analysis reaches, writes the tables with the outputs unloaded, and checks every clock-to-output table against the flat analysis at the port's own capacitance (DFTX integration notes, Liberty timing views). Packages of both releases with these views were collected from run 39 at commit 52cd4a6, with the same layouts. A chip that took the first packages must take their views again (runs/, Hand-off views, clock-to-output edges, 2026-12-25).
- The testbench's twelve runs stayed within 40 s in run 48's bench check, where the sign-off gives no note, but took 44 s and 54 s in two checks of run 47 on a more loaded machine, over the 40 s after which the sign-off notes that gatesim and mutants run slowly. `late_slip` adds 40,035 cycles to `acquisition` and `trims` 65,979 to `rates` (DFTX testbench, Run times).
- The netlist switchover simulation judges a change of reference by the interface's floor of 1.5 periods of the new reference. The interface's 2.5 periods, which the old side's closing delay can exceed by about 1.2 ns at the slow corner (one step of a short netlist run stayed low 41.600 ns against 40.690 ns), and its floor of half a period less the tree's duty-cycle distortion are not judged on the netlist. The RTL bench's `ref_return` and `pending_return` still ask for one period of the new reference at a change.
- `make model-low-level` (694 LSB, outside the input conditions) loses 381 of 2,808 channels on release 1.3's model, against 594 on release 1.2's. `make model-pullin`, which sets `theta` and the gain off at symbol 513, loses 51 of 1,400 against 45 without the slip's margin, among them seed 200023 at the settled gain.
- The reference model note's table of repeated samples in acquisition (7 channels not locked, median 466) and its figure for words every 200 symbols (locks within 527) do not match the model of release 1.2 or later, which gives 477 for the latter. They were not corrected.
- The logic cell count at the chosen width of 10 is 36% above the 32,000 first planned, because the six-sample interpolator that 256-QAM needs is larger than the planned four-sample one. The specification gives the synthesized count.

## Documents

The engineering notes are in `doc/`, in reStructuredText:

- DFTX block specification: architecture, clocking, floorplan and budgets
- DFTX interface: ports, registers, frame format, reset and mode-switch behaviour
- DFTX reference model: the model and the test cases
- DFTX testbench: the runs and their checks
- Design review: findings and what covers each
- DFTX integration notes: notes for chip integration

The physical flow and its floorplan are described beside the flow scripts, and each run that decided something has a record in `runs/`.

## Tools

The project needs the installed `signoff` command, which is the sign-off: `signoff run signoff/dftx.toml` judges every check, and only `SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys (with its ABC, `yosys-abc`, which proves the ECO's kept logic), Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), and Python 3 with numpy for the reference model.

## Running

The test command, as run on every landing by `.ci/run`:

```
make ci
```

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis through placement with the flow's own checks (unconstrained endpoints, constraints that match nothing, macro legality, supplies), `signoff run --early` on the placed database, and the floorplan and scan target check with its failing case.

Other targets:

```
make bench         # signoff lock, design and bench checks
make place report  # synthesis to placement, then timing per mode and the layout picture
make final         # clock trees, routing, the two repair rounds on the routed database, the spare cells, the antenna diodes, final netlist, parasitics and GDS
make signoff       # the flow to GDS, then signoff run on signoff/dftx.toml beside the own checks in lanes (physical, paths, bench, antenna, spares, netlist simulations and views, each with its failing case)
make spares spares-bad   # the spare cells against their plan (contents, ties, open outputs, dont_touch, reach, leakage), and the check's failing case
make antenna antenna-bad   # the stricter antenna reading of design review R5.7 on the GDS, and on a constructed antenna, which must fail
make model-timing-phase model-repeats model-low-level   # model sweeps of timing start phases and of design review R5.1d and R5.1e
make model-settled   # replays of settled 256-QAM channels, every decision from symbol 1,501 on
make model-drawn model-replay   # single channels drawn within the input conditions, and replays of the draws lost at the hand-over
make model-slip model-slip-replay   # drawn channels with configuration words in their first slots, judged on the lock after the half-symbol slip, and replays of the draws that the slip without its margin loses
make model-trims   # drawn channels whose INCREMENT is trimmed 80 to 100 ppm off the sent rate after lock, every decision judged
make model-pullin  # theta and the gain set off at symbol 513 of 40 drawn 256-QAM channels
make bench-record  # the testbench with the bus record bound in, for replaying a run in the reference model
make check-physical check-physical-bad   # clock tree, clock gating and outline checks, and their failing cases (with the supply stage on unshifted rail straps)
make sims sim-bad  # scan shift, four-state reset and switchover (slow and fast SDF) simulations on the final netlist, and their failing cases
make bench-seeds   # reset and configuration bench runs at seeds 1 to 12
make views views-bad   # hand-off views (LEF, Liberty per mode and corner, netlist, GDS, SPEF, SDC) with their checks, and the checks' failing cases
make views-edges   # each clock-to-output table of the built views against the flat analysis of its session
make handoff handoff-bad   # the hand-off package (with the list of spares) with its manifest and check, and the check's failing cases
make pin-table     # regenerate the pin table of the integration notes from the routed database
make scan-table    # regenerate the scan chain table of the integration notes from the final netlist
make boundary-table boundary-table-check boundary-table-bad   # the boundary timing tables of the integration notes, their comparison with the database, and its failing case
make paths         # worst setup and hold path of each mode, sample bus and frame bus slack, for the run record
make bench-bad     # the bench's weak-channel check on a gain that wraps, which must fail
make check check-bad   # floorplan and scan targets on the placed database, and the check's failing cases (a pin on the wrong edge, a square die, a floorplan at 60%)
make early         # signoff --early on the placed database
make cases         # regenerate tests/cases from the reference model
make model-check   # run the reference demodulator on the cases
python3 checks/views_arcs.py build/views line_a   # the main arcs of the Liberty views, as tabled in the integration notes
```

`build/` holds all results. It can be a link to a cache folder. The ECO scripts of releases 1.1 and 1.2 stay in `eco/`, outside the build, and run at commit 52cd4a6.
