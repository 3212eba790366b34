# DFTX: 8-channel QAM demodulator and fiber framer

DFTX demodulates eight broadcast QAM channels (64- or 256-QAM, up to 7.15 Msym/s each) from a time-multiplexed sample bus and frames the decided symbols for the optical serializer of a cable headend's digital-forward chip. It is one flat block in IHP SG13G2 with a 115 MHz core, about 43,000 logic cells and eight two-port 512x16 SRAMs, and one layout serves line mode A (78.125 MHz line clock), line mode B (61.44 MHz) and scan shift.

![Routed layout: cell density in grey, demodulator in the west half, SRAM cluster in the north-east](runs/images/final_2026-12-23.png)

The block has been taken from RTL to GDS by `make signoff` in one piece, from a clean clone of commit 8289c55 (run 10 in `runs/`), and the whole sign-off ran on the result in line_a, line_b and shift. Every check passed apart from `record`, whose recorded figures were still those of the first full pass: `SIGNOFF FAIL dftx (not signed off): 29 passed; failed: record`. The record was then renewed from run 10's database with `signoff run --only slack,routing --record`, which is how the sign-off notes say it is renewed, and a whole run after that has not been made, so the block is **not signed off** yet. Of the project's own checks, all passed and each failed on its bad input, except the seeded bench runs (6 of 24 fail, see below). The picture above is drawn by `flow/image.tcl` from run 9's final database, which is byte-identical to run 10's.

RTL freeze is declared at commit a0da56f, and the RTL is unchanged since. Later RTL changes need a reason from a report, a review or a failing test. One such reason is open: six of the 24 seeded runs of `make bench-seeds` fail (see below).

## Targets and measured results

Routed figures come from run 10 in `runs/`, which is `make signoff` from a clean clone of commit 8289c55, on the sign-off's extracted parasitics (maximum RC at the slow corner, minimum RC at the fast one), unless the row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 115 MHz (8.696 ns) | met in every mode at every corner | sign-off, run 10 |
| Line clocks | 78.125 / 61.44 MHz | met in line_a and line_b | sign-off, run 10 |
| Setup, worst | 0 | +0.582 ns (line_a and line_b, slow corner), shift +5.521 ns | sign-off, run 10 |
| Hold, worst | 0 | +0.008 ns (fast corner, every mode) | sign-off, run 10 |
| Frame bus and sample bus budgets | against the pin edge | met, the sdc check passes | sign-off, run 10 |
| Clock insertion, core and line, from the pins | 2.7 ns | core 2.374 ns (mean 2.101), line 2.338 ns in line_a and 2.350 ns in line_b, slow corner, maximum RC | own clock tree check, run 10 |
| Clock skew, core and line (line_clk_out included) | 0.6 ns | core 0.534 ns, line 0.320 ns | own clock tree check, run 10 |
| Clock-gating checks at the mux and gate cells | positive in every mode | every gate cell has a check in every mode where its select or enable can change, all positive | own clock gating check, run 10 |
| Utilization and outline | 52% at synthesis, 2:1 | 59.5% of the core routed (cells and SRAMs), width over height 2.000 | own outline check, run 10 |
| Chain lengths | within 10% | 8 chains of 755 to 757 flops, one lockup latch each | own scan shift simulation, run 10 |
| Scan shift | a pattern through every chain | passes on all 8 chains | own scan shift simulation, run 10 |
| No unknown control output after reset | four-state, Icarus | passes: `line_clk_out`, `frm_*` and `scan_out` known from 50 ns into reset to 600 line cycles after it | own reset simulation, run 10 |
| Switchover on the routed netlist with delays | 8 switches within 50,000 cycles, no phase under 6.0 ns, no frame corrupted outside a switch | passes at both corners: shortest phase 6.300 ns (slow SDF) and 6.330 ns (fast SDF), 37 frames, none corrupted | own switchover simulations, run 10 |
| Static IR drop | 3% per rail | 0.20% (2.4 mV) | sign-off, run 10 |
| Power | (reported) | 76.8 mW, 24.6 mW of it in the clock network | sign-off, run 10 (workload run) |
| DRC and LVS | no marker | DRC passes with the kit's main and extra rules (density not checked), LVS passes | sign-off, run 10 |
| Slew, load and fanout | Liberty and SDC limits | met | sign-off, run 10 |
| Samples per core cycle | 1.0 | 1.0000 | testbench workload on the RTL, sign-off bench check |
| Symbols per 1,000 core cycles | 495 | 497.30 | testbench workload on the RTL, sign-off bench check |
| Logic cells | about 32,000 planned, 64,000 ceiling | 43,038 at `DSP_WIDTH` 10 | synthesis |
| Coverage | 90% of lines and branches | 100% of lines, 99.686% of branches, with 6 reasoned exclusions | sign-off coverage check, run 10 |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 16 of 20 | sign-off mutant check, run 10 |
| Seeded bench runs | every run passes | 18 of 24 (`make bench-seeds`) | run 10 |

Each run is recorded in `runs/`.

## Open items

- The seeded bench runs (`make bench-seeds`) fail at 6 of 24 runs, and stand in `signoff/pending` as an own row. `reset` at seeds 6, 10 and 11 leaves one channel unaligned 1,533 symbols after the last reset, which breaks the interface's 1,500-symbol lock rule. The reference model shows the same at some reset phases, so the cause is the acquisition scheme (512 blind symbols, then the decision-directed carrier loop starting from zero phase), not an RTL fault. Of the `config` failures, seed 9 is thin tracking margin after a packet, which the model shares, and seeds 2 and 12 judge symbols of a channel sliced for 64-QAM with 256-QAM input, which the bench should not judge. An acquisition change that passes all 24 runs was tried on the model and the RTL, but it breaks the `reset` run's tone check and lowers the mutant count, so it is not in this RTL (DFTX testbench, Seeded runs).
- The mutant check catches 26 of 30 in its general draw, exactly at its bar, so one more survivor in a changed draw fails it. The DFTX testbench note gives the reason for each survivor.
- The kit's antenna deck made stricter (a diode excuses only a net that it protects) found no marker on the final GDS, but it was not run on a bad input. The density rules were not run, since the block carries no metal fill.
- The logic cell count at the chosen width of 10 is 34% above the planned 32,000, because the six-sample interpolator that 256-QAM needs is larger than the planned four-sample one.
- The flow lets global routing go on with up to 50 overflowing gcells over the SRAMs, which the detailed router then clears. The placements so far had 16 to 28 at the first route and none after the first repair.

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

The project needs the installed `signoff` command, which is the sign-off: `signoff run signoff/dftx.toml` judges every check, and only `SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout, the IHP SG13G2 PDK (`$PDK_ROOT`), and Python 3 with numpy for the reference model.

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
make final         # clock trees, routing, the routed repair round, final views and GDS
make signoff       # the whole flow to GDS, signoff run signoff/dftx.toml and the own checks
make check-physical check-physical-bad   # clock tree, clock gating and outline checks, and their failing cases
make sims sim-bad  # scan shift, four-state reset and switchover (slow and fast SDF) simulations on the final netlist, and their failing cases
make bench-seeds   # reset and configuration bench runs at seeds 1 to 12
make bench-bad     # the bench's weak-channel check on a gain that wraps, which must fail
make check         # floorplan and scan targets on the placed database
make early         # signoff --early on the placed database
make cases         # regenerate tests/cases from the reference model
make model-check   # run the reference demodulator on the cases
```

`build/` holds all results. It can be a link to a cache folder.
