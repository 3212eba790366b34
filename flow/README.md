# DFTX physical design flow

DFTX is built as one flat level in IHP SG13G2, with eight two-port SRAMs (RM_IHPSG13_2P_512x16_c2_bm_bist) for the symbol FIFOs. ORFS synthesizes the RTL, and our own OpenROAD stages take the netlist through floorplan, scan flop replacement, power grid, placement, clock trees, routing, two repair rounds on the routed database and the spare cells to the GDS. Every stage reads the previous database in `build/flow` and writes its own.

| Stage | Script | Database |
|---|---|---|
| Synthesis (ORFS) | `flow/config.mk` | `1_synth.v` |
| Floorplan, SRAMs, pins, tracks | `flow/floorplan.tcl` | `2_1_floorplan.odb` |
| Scan flop replacement | `flow/scan.tcl` | `2_2_scan.odb` |
| Power grid | `flow/pdn.tcl` | `2_3_pdn.odb` |
| Global placement, scan chains | `flow/global_place.tcl`, `flow/stitch.tcl` | `3_1_global_place.odb` |
| Repair and detailed placement | `flow/place.tcl` | `3_2_place.odb` |
| Clock trees, forwarded clock, repair | `flow/cts.tcl` | `4_1_cts.odb` |
| SRAM antenna diodes, global route, repair, antennas | `flow/global_route.tcl` | `5_1_grt.odb` |
| Detailed route (8 threads), antennas, fill | `flow/route.tcl` | `5_2_route.odb` |
| Two repair rounds on extracted wires, rerouting of the touched nets | `flow/eco.tcl`, `flow/eco_route.tcl` | `5_3_eco.odb`, `5_4_eco.odb` |
| Spare cells, their tie nets routed, antennas, fill | `flow/spares.tcl`, `flow/eco_route.tcl` | `5_5_spares.odb`, `spares.txt` |
| Final database, DEF, netlist, SPEF and SDF per corner | `flow/final.tcl`, sign-off extraction, `flow/sdf.tcl` | `6_final.odb`, `6_final.v`, `6_final_slow.spef`, `6_final_fast.spef`, `6_final_typ.spef`, `6_final_slow.sdf`, `6_final_fast.sdf` |
| GDS (KLayout, ORFS `def2stream.py`) | `flow/flow.mk` | `6_final.gds` |
| Timing by mode, stages, picture | `flow/report.tcl`, `flow/image.tcl` | `reports/` |

Sizes, pins and targets are kept in `flow/settings.tcl`, which the stages and the check read alike.

## Running

All targets run from the project root and use 4 threads.

```
make -f flow/flow.mk synth       # netlist and build/flow/synth_cells.txt
make -f flow/flow.mk place       # through placement with repair
make -f flow/flow.mk spare-cells # through the routed repair rounds, then the spare cells
make -f flow/flow.mk final       # the final database, netlist, SPEF, SDF, GDS and final.png
make -f flow/flow.mk report      # timing per mode, stage slack, utilization, placed.png
make -f flow/flow.mk check       # floorplan and scan targets on the placed database
make -f flow/flow.mk check-bad   # the same check on tests/cases/flow_wrong_pin_side.tcl, must fail
make -f flow/flow.mk ci-flow     # synthesis to global placement, then the CI checks
```

A stage is redone when the content of its inputs changes. Each stage has a hash file over its scripts, settings, constraints and the hash of the stage before it, and the hash file is only rewritten when it differs, so a touched file redoes nothing. Synthesis hashes the RTL listed in `design.json`.

## Floorplan

The core is sized for 52% utilization right after synthesis, counting the cell area once the ABC buffers are removed and the tie cells repaired, plus 8 × 88,482 um² of SRAM. It is twice as wide as it is high, with the long edge south.

The SRAMs are rotated so that their pin edge (one long edge, Metal2 pins) is vertical. R90 puts the pins east and R270 west. Four columns of two sit flush with the north and east core edges:

| Item | Size |
|---|---|
| Rotated SRAM | 219.77 × 402.61 um |
| Cluster width | 4 × 219.77 + 2 × 80 (pin channels) + 20 (back to back) = 1,059.08 um |
| Cluster height | 2 × 402.61 + 20 = 825.22 um |
| Keep-out | 10 um around each SRAM, as placement blockages |
| Band south of the cluster | core height − 825.22 um, at least 200 um |

Columns run R90, R270, R90, R270 from west to east, so each pair faces across a pin channel and the middle pair stands back to back. The instances are found by their master and ordered by the channel number in their names, two to a column, north row first. The pin channels open south onto the band, where the framer, the FIFO read side and the line clock mux are placed.

| Edge | Ports, in order (west to east, south to north) | Span |
|---|---|---|
| South | `smp_i`, `smp_q`, `smp_slot`, `smp_valid`, `smp_cfg` | 6% to 44% of the width |
| South | `line_ref_a`, `line_ref_b`, `line_clk_out` | 10 to 40 um past the cluster's west edge |
| South | `frm_data[31:0]`, `frm_start`, `frm_strobe` | from 60 um past the cluster's west edge to 40 um short of the east edge |
| North | `core_clk`, `rst_n` | from x = 600 um, 20 um apart |
| West | `scan_clk`, `scan_en`, `test_mode`, `scan_in[7:0]`, `scan_out[7:0]` | 10% to 90% of the height |

Signal pins are on Metal2 (north and south) and Metal3 (east and west). Tracks on Metal1 to Metal5 are made at 0.48 um in x and 0.42 um in y, on the cell grid.

## Power grid

| Layer | Shapes | Joins |
|---|---|---|
| Metal1 | rails, 0.44 um | TopMetal1 rail straps |
| Metal5 | 2.2 um every 37.8 um, mid-row | every TopMetal1 strap |
| TopMetal1 | 2.2 um every 75.6 um, the supply pins | Metal1 rails |
| TopMetal1 | 2.2 um every 15.12 um | Metal5 and the SRAM bars |

The rails and the Metal5 straps run the same way, so both are joined through TopMetal1. The Metal5 straps sit between two rails to keep clear of the rails' via stacks, and they are in a grid of their own to avoid a rail via stack under every 15.12 um strap. The 15.12 um straps include the 75.6 um ones. They cross each SRAM's VDD!, VDDARRAY! and VSS! bars (Metal4, running across once rotated) at least twice, the 47 um VDD! bars included, and a macro grid over the SRAM pins drops a via stack at each crossing. TopMetal2 is left to the chip.

## Scan

Every register clocked from the two test muxes (`u_core_clock_mux.u_mux` and `u_line_clock_mux.u_test_mux`, traced through buffers, inverters and clock gates) is replaced by its scan twin right after the floorplan, ahead of the power grid. The line clock mux's own flops and the reference-domain flops are on neither tree and stay plain.

After global placement each tree is ordered in vertical strips, serpentine, and cut into eight pieces. Chain c runs from `scan_in[c]` through piece c of the core tree, a lockup latch (`scan_lockup_c`, sg13g2_dllrq_1 opened by the core clock), piece c of the line tree and on to `gen_scan[c].u_scan_out`. A synchronizer's two stages are kept together, so a first stage only ever feeds its own second stage. The registers of each tree are taken in name order. An earlier version sorted them by their database handles, which change from run to run, so the scan netlist and everything placed after it differed between two runs of the same commit.

## Constraints

| File | Mode | Case analysis |
|---|---|---|
| `dftx_line_a.sdc` | line A | `test_mode` 0, `scan_en` 0, side B enable and gate latch (`u_line_clock_mux.u_sync_b2/Q`, `u_latch_b/Q`) 0 |
| `dftx_line_b.sdc` | line B | `test_mode` 0, `scan_en` 0, side A enable and gate latch (`u_line_clock_mux.u_sync_a2/Q`, `u_latch_a/Q`) 0 |
| `dftx_shift.sdc` | shift | `test_mode` 1, `scan_en` 1, `rst_n` 1 |
| `dftx_flow.sdc` | flow | side B enable 0, `test_mode` and `scan_en` free |

Each sources `dftx_common.sdc` for the clocks, derates, drivers, loads and crossings. The line tree is clocked by `line_clock`, a combinational generated clock on the open side's gate, because OpenSTA otherwise traces the reference through the enable register into the tree. `line_clk_out` is generated from it. The flow file leaves the scan controls free so that placement repairs hold on the shift paths, and it makes the functional clocks and `scan_clk` physically exclusive, since they share both trees there.

Every crossing is bounded with `set_max_delay -ignore_clock_latency` of the sampling clock's period and has no hold check. The synchronizers are found by their first stage (`*.u_stage1`), reset synchronizers by their bypass mux.

## Checks

`flow/check.tcl` holds the placed database to `flow/settings.tcl` (or another settings file named in `CHECK_SETTINGS`): outline ratio, utilization, SRAM count, orientation, grid, overlaps, flush edges, keep-outs and supply bar vias, pin edges, layers and order, signal layers Metal2 to Metal5 with nothing on TopMetal2, scan flops on both trees, chain lengths within 10% and chain ends. It fails on any miss and on a missing file.

`flow/ci_check.tcl` runs once per constraint file on the globally placed database. It fails on an unconstrained endpoint that no written false path accounts for, on another `check_setup` warning, on illegal placement after a trial legalization and on an unconnected supply. The `ci-flow` target also fails when any log holds an STA warning about a name that matches nothing.

## Clock trees

The trees are built below the two test muxes with `sg13g2_buf_4`, `_8` and `_16`, clusters of 8 sinks (the Liberty fanout limit of 8 binds the leaves too), a cluster diameter of 60 um and trunk buffers every 200 um. Trunk buffers every 100 um gave about 0.45 ns more insertion. Four steps come before tree synthesis:

- The line test mux is moved beside the merge gate of the line multiplexer and fixed there. Global placement had pulled it to the middle of its 900 sinks, and the merge gate (an `or2_1`) then drove about 0.15 pF of bare wire, which cost 0.7 ns of line insertion.
- Each clock gate is moved to the centroid of the registers that it clocks. A gate (`sg13g2_slgcp_1`) drives the root of its own tree, and the held-clock gate had stood 225 um from it, so the gated branch was the slowest, and the tree builder pads every other branch to the slowest.
- The loads of each test mux are split by region, and each region gets its own tap, an `sg13g2_buf_16`: west of the SRAM cluster, the band south of it, and each of the two pin channels. A channel's tap stands at the channel's mouth. The band and channel taps hang on one more tap in the band, so that the root net runs to two taps only (three for the line mux, whose forwarded clock buffer stays on the root).
- `scan_clk` is deleted for the tree build. It reaches both trees through the test muxes, and the builder would otherwise balance the core and line trees against each other with about 150 delay buffers. The chains cross between the trees only at lockup latches. The SDC read after the tree brings `scan_clk` back for repair.

The region taps answer the SRAM columns, which block Metal1 to Metal4. The tree builder moves a buffer that lands on a column to the column's edge, so without the taps one tree net could join sinks on both sides of a column, and the router took such nets round the cluster: a line tree net of 2,827 um routed against 840 um estimated added 0.6 ns, and run 14 missed both limits (core 2.899 ns and 0.955 ns of skew, line 3.384 ns and 1.360 ns). The builder skips a net that carries a buffer inserted for timing (CTS-0105). The region taps are therefore marked as netlist cells so that each gets a tree, while the tap that joins the band and the channels keeps its timing mark, so that the root net and that tap's own net are left as drawn, unbuffered and clear of the columns. The builder's latency balancing still pads the branches against each other. Clock tree synthesis moves the core test mux itself, from (597, 212) um after placement to (1,248, 412) um in run 15.

Once the trees stand, the `core_clk` port and both test muxes get an `sg13g2_buf_16` beside them. The mux2_2 cells and a `buf_4` port buffer had driven the roots' long wires themselves, up to 0.59 ns a stage with maximum RC. After that, a chain of `sg13g2_buf_4` ahead of the `line_clk_out` port buffer is added until the forwarded clock reaches the line registers' mean arrival within 0.10 ns at the slow corner (eight buffers in run 15). The loop brings timing up to date before it reads each arrival, since the path iterator reads stale arrivals after an inserted buffer. Runs 12 to 14 needed no buffer there and never reached that case. The SDC is then read again with `clock_tree_built` set and setup and hold are repaired.

## Routing

Global routing uses Metal2 to Metal5 with capacity adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above. The first route leaves gcells over the SRAMs and at the channel mouths with a track of overflow (16 to 28 on the frozen RTL, 118 on the changed RTL), and stops above 250. The incremental routes after the repairs leave more on the changed RTL: 318 after `repair_design`, and 333 after the last repair of run 12, 313 of them in gcells of zero capacity over the SRAMs. The detailed router routes round them, and ended with no violation in 17 minutes in run 12, so up to 400 go on after a repair. Since the trees are split by region (runs 15 and 16), no route has left a gcell over capacity. The gcells are counted from the router's congestion markers in the database, which are cleared before each route. An incremental route writes no congestion report, and an earlier count from the reports therefore saw none after a repair in every run, the frozen RTL's included, whose figures after the repairs are not known. The SRAM LEF has no antenna data, so an `sg13g2_antennanp` is placed beside every SRAM input and every gate that an SRAM output drives before global routing (1,584 diodes). Antennas are repaired only after detailed routing, for up to four rounds. On one placement `repair_antennas` after global routing spent over 25 minutes in the global router's maze stage rerouting the nets of its 51 new diodes, where another placement had taken seconds. Plain fill cells (`sg13g2_fill_1`, `sg13g2_fill_2`) are placed last, since the kit's decap cells break M1.b.

The repair round in `flow/eco.tcl` reads the routed database with the sign-off's own extraction of it (`signoff run --only parasitics` on a folder that holds only `5_2_route.odb`), so the slow corner sees maximum RC and the fast corner minimum RC, with via resistance. A first version extracted nominal parasitics itself, and paths that it had repaired to -0.04 ns then failed sign-off by 0.56 ns (first full pass, run 4). On those parasitics the round makes these changes, in order:

- Clock nets over the fanout limit of 8 are split by position behind new tree buffers. The tree builder had left the held-clock branch of the configuration registers driving 32 cluster buffers.
- A register whose clock pin sees more than 0.15 ns of slew at the slow corner gets an `sg13g2_buf_16` beside it. The tree builder had hung one FIFO flop straight on a trunk net 520 um away across the SRAMs, at 283 ps of clock slew at the typical corner against 150 ps.
- Every port that meets logic directly gets a buffer. The scan outputs leave from their test-mode gates.
- Each net on which a load sees more than 1.5 ns of slew, or which loads its driver beyond 80% of the driver's limit, gets an `sg13g2_buf_8` beside the driver. repair_design judges a net that it has changed without wires (EST-0027), and it had left a 440 um net at 3.6 ns of slew.
- Each SRAM input with more than 0.45 ns of slew gets a buffer beside it, against the SRAM's 0.6 ns limit.
- On each failing path, loads more than 100 um from their driver and off the path get a buffer at the driver. This shortens the Gray-to-binary chains whose pointer flops stand in the SRAM pin channels.
- Slew, load, setup and hold are repaired, setup with 0.1 ns of margin and hold with 0.1 ns, for the rerouted wires.
- Each SRAM input whose driver is new or resized in the round, and more than 100 um away, gets a buffer beside the pin. Such a net has no extracted wires, and in the second round on the changed RTL `repair_design` had put an `sg13g2_buf_1` 336 um from an SRAM address pin on the far side of its macro, which the rerouted net reached at 0.69 ns against the 0.6 ns limit.

Cells that were neither added nor resized are locked while the new ones are legalized, so no untouched net is routed again. In the first version a 2 um shift of one gate had its 360 um net rerouted through the SRAM channel at three times the load, which cost 1.9 ns on an SRAM read path. Each net whose cells were added, moved or resized loses its wires and is routed again. Each round ends with an incremental global route of the touched nets. On the changed RTL, the first round's 400 new cells (242 of them hold buffers) left 35 gcells over capacity over the SRAMs, where the macro grid leaves no track. Up to 50 go on, counted from the global router's congestion markers, which are cleared before the route because the router leaves old ones in place after a route without congestion. In the session that built them, the detailed router refuses such guides (DRT-0352, 'Input route guides are congested') even with `-allow_congestion`, so the guides are written with the database and `flow/eco_route.tcl` routes them in a session of its own, with up to three rounds of antenna repair, and places the fill again.

The round runs twice, the second time on the first one's result with a new extraction. After the first round on the changed RTL, the router's detours round the congested gcells left 13 SRAM inputs over their 0.6 ns slew limit (up to 2.17 ns) and three scan hold paths 5 ps short, which the second round repaired with 72 more cells and no congestion (run 12 in `runs/`).

The final database is extracted the same way, and the three SPEF files of that extraction are the hand-off parasitics, from which the SDF of each corner is written.

## Spare cells

`flow/spares.tcl` adds the spare clusters of the block specification (DFTX block specification, Spare cells) to the database of the last repair round, so that no repair sizes, buffers or removes them. The clusters stand on a staggered grid over the core, with a cluster added at each logic cell beyond the grid's reach and one more at the centre of the timing loop filter's registers (`u_timing.u_filter`). The filter cluster is found by the instance name alone, so a change inside the filter does not break the stage. Every other cell is locked while the spares are legalized. A flip-flop that finds no free site near its point pulls its cluster's centre away (one landed 342 um from its point in the west SRAM channel), so a logic cell that is then more than 105 um from the centre of every placed cluster gets one more cluster. The spares' inputs go to their cluster's tie cell, their outputs stay open, and they are set `dont_touch` after `global_connect`, which skips `dont_touch` cells. `flow/eco_route.tcl` then routes the tie nets in a session of its own, repairs antennas and places the fill again. `build/flow/spares.txt` lists each spare with its cluster, master and place, and goes into the hand-off package.

| Target | Checks | Failing case |
|---|---|---|
| `make spares` | cluster contents, ties, open outputs, `dont_touch`, every logic cell within 110 um of a cluster, leakage of the spares | `make spares-bad`, one input of `spare_c00r00_nand2_1` moved onto a logic net and `spare_c00r00_inv_2` no longer `dont_touch` (`tests/cases/spares_disturbed.tcl`) |
| `make antenna` | no marker of the kit's antenna deck made stricter on `6_final.gds`, where only a diode on the net itself excuses a gate (design review R5.7) | `make antenna-bad`, one inverter whose input meets 400 um of Metal1 (`tests/cases/flow_antenna_bad.py`) |

## ECO scripts of releases 1.1 and 1.2

Releases 1.1 and 1.2 were ECOs on the routed database of release 1.0. Their scripts, patches and configurations stay in `eco/` and `signoff/` but are outside the build. They run at commit 52cd4a6, whose Makefile includes `eco/eco.mk` and `eco/eco2.mk`. The sections below describe them as they stand there.

### Functional ECO

Release 1.0's RTL, constraints and flow stay as they are, so `make final` rebuilds its routed database. Release 1.1 is a functional ECO on that database, driven by `eco/eco.mk`:

- `eco/tests.patch` (the ECO's testbench in twelve runs) and `eco/rtl.patch` (the timing acquisition of release 1.1) are applied to a copy in `build/eco1/src`. `build/eco1/before` carries the test patch alone, for the failing cases on release 1.0's RTL (`make eco1-cases-before`, `make eco1-cases-after`).
- The copy is synthesized with the flow's settings, and `eco/compare_netlists.py` compares it with the frozen netlist. Flat ABC maps unchanged logic differently from run to run, so a gate-by-gate comparison finds almost everything changed. The script first simulates both netlists with the same random words at every register, port and macro output and takes the register inputs whose responses differ. It then proves every other register input and output port equal with ABC's combinational equivalence check (`cec`), both netlists cut at their registers, which are matched by name. A sink that the check finds different joins the changed ones and the check runs again until the rest is proved; a time-out or an unparsed answer stops the script. The changed sinks take their new fan-in cones down to registers and ports, and the old gates that only they used go. A new register takes the net of its sibling's pin wherever the two pins' logic is the same gates on the same leaves, as for the reset. The sign-off's equivalence check then proves the ECO netlist against the patched synthesis.
- `eco/functional.tcl` puts the cones into release 1.0's routed database, places each new cell at the mean of the cells it joins and legalizes only new and resized cells, repairs with every untouched cell and net held (setup with a margin of 0.6 ns, since placement estimates read the copied cones about that much better than the sign-off's extraction of their routed wires; release 1.0's hold buffers keep their size), and routes the touched nets globally. A new register takes the scan twin of its master and the place after its nearest-named register in that register's chain. The same session repairs what the stricter antenna reading of the start GDS marks (`eco/antenna_markers.py`): a marked gate of a standard cell gets a diode on its net beside its pin, and a marked gate inside an SRAM, traced through the macro's layout to the pin that it hangs on, gets a buffer beside that pin outside the halo that drives the pin alone.
- `eco/route.tcl` routes in a session of its own and repairs antennas. Two repair rounds follow (`eco/repair.tcl`): each has the sign-off extract the routed ECO, sizes the ECO's cells on that extraction with every other cell and net held, and routes what it touched; the second round writes the final database. The resizer's buffering is left out of these rounds, since it builds its trees from global routes that the rerouted nets lack (RSZ-0075, RSZ-0074). Instead, a combinational ECO gate whose output is under the round's setup margin (0.15 ns) and slower than 0.4 ns at the slow corner gets an `sg13g2_buf_4` beside it that takes all its loads, for gates that the library has in one size only (run 31). The sign-off's extraction of the final database gives the SPEF, and the flow's own scripts the SDF and GDS.
- `make eco1-frozen-except` writes the removed and moved start cells into `signoff/dftx_eco1.frozen.toml` for the sign-off's frozen check.

### Release 1.2

Release 1.2 starts from release 1.1's routed database and changes no function. `eco/eco2.mk` drives it into `build/eco2`, with the same patched RTL copied to `build/eco2/src` for its checks:

- `eco/replace.tcl` places the functional ECO's cells again. The antenna repairs stay beside their pins, and every cell of release 1.0 is an anchor that does not move. The cells go to the minimum of a quadratic wire model, solved by Gauss-Seidel steps. Each net is a clique of weight 1 / (pins - 1), raised up to fivefold by its driver's slack under 0.5 ns on release 1.1's extraction. Nets of more than 30 pins are left out, and a register's clock net counts only its leaf driver. Legalization then moves only these cells, and their nets are routed again.
- Two repair rounds follow, as in release 1.1 (`eco/repair.tcl`, with release 1.0's cell list telling the ECO's cells apart).
- `eco/spares.tcl` adds the spare clusters last, so that no repair sees them: a staggered grid over the core, clusters at logic cells beyond the grid's reach, and one cluster at the timing loop filter (DFTX block specification, Spare cells). Every other cell is locked while they are legalized. Their inputs go to the cluster's tie cell and they are set `dont_touch`. `eco/route.tcl` then routes the tie nets, repairs antennas and places the fill again.
- `make eco2-spares` checks the spares against the plan (cluster contents, ties, open outputs, `dont_touch`, reach) and reports their leakage. `make eco2-spares-bad` must fail on a copy with one input moved and one `dont_touch` cleared.
- `make eco2-frozen-except` writes the re-placed cells and the spares' pattern into `signoff/dftx_eco2.frozen.toml`.

A later fix that fits in the spares is made with `eco/metal_change.tcl` on a copy of the routed database. It reads a patch netlist, which is one Verilog module of kit cells connected by name to the database's nets, and binds each new cell to the nearest free spare of its master. An existing cell given under its own name has the listed pins moved. The stage takes the bound spares' inputs off the tie, removes the wires of the touched nets and routes them again. It stops if any cell or fill cell was added, moved, resized or removed, or if the new routes break the antenna rule, since a diode would change the base layers. `make metal-trial` runs it on `tests/cases/metal_trial_inverter_pair.v`, and `make metal-trial-signoff` runs the sign-off's frozen (keeping `base_layers`), equiv, routing, antenna, drc, lvs and slack checks on the result.
