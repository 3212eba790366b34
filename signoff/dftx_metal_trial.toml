# Trial of a metal-only change on release 1.2's layout: a spare inverter pair
# bound into one net by eco/metal_change.tcl. Not a release. It is run for the
# checks that a metal-only change must pass: frozen, equiv, routing, antenna,
# drc and lvs.
include = ["signoff/dftx.limits.toml"]
name = "dftx_metal_trial"
design = "build/eco2/src/design.json"
patience = 4

[vars]
flow = "build/metal_trial"

[files]
synth = "build/eco1/1_synth.v"  # release 1.1's patched synthesis, since the function is unchanged
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[mode]]
name = "line_a"
sdc = ["constraints/dftx_line_a.sdc"]

[[mode]]
name = "line_b"
sdc = ["constraints/dftx_line_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dftx_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; functional mode holds scan_en and test_mode low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the core tree to the line tree"

# Only wires and vias may change. The pair is two of the spares, and its nets
# are the one new net and the split net's two halves.
[frozen]
start = "build/eco2/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers", "logic"]
reason = "a metal-only change: every cell, spares and fill included, keeps its master and place, and only an inverter pair is added to the logic"
