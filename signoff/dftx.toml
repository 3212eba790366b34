include = "signoff/dftx.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"             # -D flow=FOLDER judges a copy of another run's results

[files]
synth = "$flow/1_synth.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# MODES

[[mode]]
name = "line_a"
sdc = ["constraints/dftx_line_a.sdc"]

[[mode]]
name = "line_b"
sdc = ["constraints/dftx_line_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dftx_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

# CLOCKS OF THE IMPLEMENTATION
# The line tree is timed from a combinational generated clock on the merge gate
# of the line multiplexer, with the period and uncertainty of its reference.

[[timing.clock]]
name = ["line_clock"]
modes = ["line_a"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.384]

[[timing.clock]]
name = ["line_clock"]
modes = ["line_b"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.489]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core tree to the line tree"

[[allow]]
what = "latch"
names = ["u_line_clock_mux.u_latch_a", "u_line_clock_mux.u_latch_b"]
reason = "the line clock multiplexer's gate latches, open while their reference is low, so that each side's gate changes only in its reference's low phase (DFTX block specification, Clocks and modes)"

# CROSSINGS

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_line_clock_mux.u_latch_a", "u_line_clock_mux.u_latch_b"]
modes = ["line_a", "line_b"]
reason = "rst_n resets the line multiplexer's two gate latches asynchronously, as it resets the side synchronizers that feed them, so that both gates close at once while rst_n is low; the latches leave reset closed and open only through their synchronizers. The bench's reset runs pulse rst_n with both references running, and its line_reset test holds rst_n across stopped references (DFTX interface, Reset, and DFTX block specification, Clocks and modes)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["line_a", "line_b"]
reason = "rst_n asserts asynchronously and each domain leaves reset through its own two-flop reset synchronizer, while the line multiplexer's side synchronizers take the raw pin so that both sides close at once (DFTX interface, Reset, and DFTX block specification, Crossings)"

[[crossing]]
scheme = "reset"
from = ["u_mode_control.clear_a", "u_mode_control.clear_b"]
modes = ["line_a", "line_b"]
reason = "A side whose reference has stopped while the other side is selected is held closed by a clear from the core, which resets both flops of that side's synchronizer together (DFTX interface, Line clock and mode switch, and Design review, R2.5)"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode only changes with the clocks stopped and is held by case analysis in every mode (DFTX integration notes, Test, and DFTX block specification, Clocks and modes)"

[[crossing]]
scheme = "synchroniser"
from = ["gen_channel[*].u_fifo.write_gray", "gen_channel[*].u_fifo.read_gray_line", "gen_channel[*].u_fifo.read_pointer[9]"]
reason = "FIFO write and read pointers cross in Gray code through two-flop synchronizers (DFTX block specification, Crossings). Synthesis merges the top bit of the read Gray pointer with the equal bit read_pointer[9]"

[[crossing]]
scheme = "synchroniser"
from = ["gen_channel[*].u_fifo.overflow", "u_framer.overflow_clear"]
reason = "Each overflow flag is a level that the line side clears by a toggle after a status word has carried it, and both cross through two-flop synchronizers (DFTX block specification, Crossings, and Design review, DR6)"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.set_request", "u_framer.set_acknowledge"]
reason = "Request and acknowledge toggles of the settings handshake cross through two-flop synchronizers (DFTX block specification, Crossings, and Design review, DR8)"

[[crossing]]
scheme = "qualified"
from = ["u_registers.set_symbols", "u_registers.set_threshold", "u_registers.set_mode"]
reason = "N_c, T_c and the mode bit are held while the request toggle crosses, and the framer takes them on the synchronized toggle (DFTX block specification, Crossings, and DFTX integration notes, Mode switch)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.slot_error"]
reason = "The slot-error flag is a sticky level that crosses into the line domain through a two-flop synchronizer (DFTX block specification, Crossings, and Design review, R2.3)"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_clock_mux.ref_a_toggle", "u_line_clock_mux.ref_b_toggle"]
reason = "Each reference toggles a flop that the core clock watches through a two-flop synchronizer to detect a stopped reference (DFTX block specification, Crossings, and Design review, R2.5)"

[[crossing]]
scheme = "synchroniser"
from = ["u_mode_control.select_b"]
gated_by = ["u_line_clock_mux.u_sync_a2", "u_line_clock_mux.u_sync_b2", "u_line_clock_mux.u_latch_a", "u_line_clock_mux.u_latch_b", "u_mode_control.clear_a", "u_mode_control.clear_b"]
reason = "The line-mode select enters each side's two-flop synchronizer on the falling edge of that side's reference, gated by the other side's enable and gate latch in the cross-coupled form, and cleared from the core while that side's reference is stopped and not selected or being left (DFTX block specification, Clocks and modes, and Design review, DR1 and R2.5)"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_clock_mux.u_sync_a2", "u_line_clock_mux.u_sync_b2", "u_line_clock_mux.u_latch_a", "u_line_clock_mux.u_latch_b"]
gated_by = ["u_mode_control.select_b", "u_mode_control.clear_a", "u_mode_control.clear_b", "u_line_clock_mux.u_sync_a2", "u_line_clock_mux.u_sync_b2", "u_line_clock_mux.u_latch_a", "u_line_clock_mux.u_latch_b"]
reason = "Each side's enable and gate latch enter the other side's first stage in the cross-coupled form, so one side opens only after the other has closed in its own low phase. The enable and the latch of one side gate each other there: the latch takes the enable in its reference's low phase, the side's clear resets the enable and its force resets the latch two core cycles later, and rst_n resets both, so the two always move the same way and the first stage's input, the AND of their inverses, changes at most once for each change of the side (DFTX block specification, Clocks and modes, and Design review, DR1)"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_clock_mux.u_latch_a", "u_line_clock_mux.u_latch_b"]
reason = "Each side's gate latch enters the core through a two-flop synchronizer, which tells the select hold that a switch has finished (DFTX block specification, Clocks and modes)"

[[crossing]]
scheme = "other"
from = ["u_mode_control.force_a", "u_mode_control.force_b"]
reason = "The force resets a side's gate latch asynchronously two core cycles into a clear of that side, when a running reference has already closed the latch in its low phase, so it acts only on a reference that has stayed high (DFTX block specification, Clocks and modes)"

# COVERAGE

[[coverage.exclude]]
module = "channel_registers"
text = ["end else if (bank_write) begin", "end else if (set_start) begin"]
reason = "the bank and held-set clock gates open without a write only through their test enable (scan_en), which functional mode holds low"

[[coverage.exclude]]
module = "channel_registers"
text = ["default: ;"]
reason = "the configuration parser raises wr_en for channel targets only with indices 0 to 6, so no write reaches the default item"

[[coverage.exclude]]
module = "crc32"
text = ["end else if (clear) begin"]
reason = "the framer clears only in the first cycle of the header word, when the word counter already points at word 1 and enable is high, and the enabled update then starts from 0xFFFFFFFF"

[[coverage.exclude]]
module = "loop_filter"
text = ["end else if (clamp_low) begin"]
reason = "the proportional term is limited so that INCREMENT plus it stays at or above twice INCREMENT less 1.0, which is positive for every INCREMENT above 0x8000, so w falls below 0 only with an integral term below that floor, far outside the timing loop's range"

# FAULTS
# Hazards of this design that the bench must catch, each a patch of the RTL

[[fault]]
patch = "tests/cases/bench_gain_wrap.patch"
fails = "bench:run/test=reset,seed=1"

[[fault]]
patch = "tests/cases/fault_first_revolution.patch"
fails = "bench:run/test=reset,seed=1"

[[fault]]
patch = "tests/cases/fault_first_quadrant_corner.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/cases/fault_short_guard.patch"
fails = "bench:run/test=fifo"

# The bad inputs of the own checks on the layout and the routed netlist. The
# netlist edits are those of make sim-bad, applied to the copy's netlist.

[[fault]]
name = "rail_straps_unshifted"
patch = "tests/cases/fault_rail_shift_0.patch"
command = "FLOW_SDC=constraints/dftx_flow.sdc PDN_ODB=build/fault_pdn.odb openroad -no_init -threads 4 -exit flow/pdn.tcl"
says = "off the straps' lattice"
needs = ["build/flow/2_2_scan.odb"]
release = true

[[fault]]
name = "scan_enable_tied"
build = "python3 tests/cases/netsim_scan_enable_tied.py build/flow/6_final.v build/fault.v && mv build/fault.v build/flow/6_final.v"
command = "python3 sim/run_netsim.py scan_shift --netlist build/flow/6_final.v --sdf build/flow/6_final_slow.sdf --out build/netsim/fault_scan --timeout 1800"
says = "chain 3 broken"
needs = ["build/flow/6_final.v", "build/flow/6_final_slow.sdf"]
release = true

[[fault]]
name = "reset_strobe_unreset"
build = "python3 tests/cases/netsim_reset_strobe_unreset.py build/flow/6_final.v build/fault.v && mv build/fault.v build/flow/6_final.v"
command = "python3 sim/run_netsim.py reset --netlist build/flow/6_final.v --sdf build/flow/6_final_slow.sdf --out build/netsim/fault_reset --timeout 1800"
says = "frm_strobe is"
needs = ["build/flow/6_final.v", "build/flow/6_final_slow.sdf"]
release = true

[[fault]]
name = "fifo_word_skipped"
build = "python3 tests/cases/netsim_fifo_word_skipped.py build/flow/6_final.v build/fault.v && mv build/fault.v build/flow/6_final.v"
command = "python3 sim/run_netsim.py switchover --netlist build/flow/6_final.v --sdf build/flow/6_final_slow.sdf --out build/netsim/fault_switchover --timeout 7200"
says = "channel 3 payload: 2 symbols lost"
needs = ["build/flow/6_final.v", "build/flow/6_final_slow.sdf"]
release = true
