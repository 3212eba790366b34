Hand-off views, clock-to-output edges, 2026-12-25
==================================================

What was open: the shift views' ``line_clk_out`` arc from ``scan_clk`` changed from one build of the views to the next, and in release 1.0's views its typical value (2.09 ns) lay above its slow one (1.13 ns). Both figures are the largest entry of the ``rising_edge`` arc's ``cell_fall`` table, as ``checks/view_changes.py`` reads it.

Cause
-----

In shift mode ``line_clk_out`` is the forwarded clock. ``scan_clk`` reaches it through the port buffer, the test input (A1) of ``u_line_clock_mux.u_test_mux``, whose select is held at 1 by ``test_mode``, the mux's root buffer and the eight delay buffers of ``u_line_clock_out``. The functional input A0 carries no path under the case analysis. With the generated clock ``line_clk_out`` in place, ``report_checks`` from ``scan_clk`` to the port finds no path. Once the views script has deleted it, the port is an unconstrained end of the clock network, and its arrivals in the slow session of release 1.0 are exactly four (``sta::report_tag_arrivals``):

::

   ^ min 2.016 / 0.000 36 slow scan_clk ^ (clock prop) clk_src scan_clk crpr_pin null
   ^ max 2.238 / 0.000 40 slow scan_clk ^ (clock prop) clk_src scan_clk crpr_pin null
   v min 21.810 / 0.000 39 slow scan_clk v (clock prop) clk_src scan_clk crpr_pin null
   v max 22.010 / 0.000 43 slow scan_clk v (clock prop) clk_src scan_clk crpr_pin null

The port rises only after a rising ``scan_clk`` edge and falls only after a falling one. ``find_timing_paths`` agrees: one path from the rising edge to a rising output, one from the falling edge to a falling output, none for the other two pairs. ``write_timing_model`` (OpenSTA's ``MakeTimingModel::findClkedOutputPaths``) still writes both output edges into each clock edge's arc. It reads the delay of each edge with ``RiseFallMinMax::value`` without asking whether the value exists, and an entry that no path set is never written, so the ``rising_edge`` arc's ``cell_fall`` and the ``falling_edge`` arc's ``cell_rise`` take whatever the memory held. From release 1.0's routed results, the fall table of the ``rising_edge`` arc read -0.0015 ns at its 1 fF point in the released slow view and 2.2865 ns in a build made here, and two fast builds made one after the other read 0.9144 and -0.0004 ns. The ``falling_edge`` arc's rise table sits 20 ns below zero. The real tables, rise after rise and fall after fall, were the same in every build. Builds with one thread instead of four gave the same kind of values, so the thread count is not the cause.

The line modes have the same fault. ``line_clk_out`` never falls after a rising ``line_ref_a`` or ``line_ref_b`` edge, yet release 1.0's ``line_a`` views carry a fall table for it that reaches 8.29 ns at the slow corner.

Fix
---

- ``checks/views_model.tcl`` lists, after the generated clocks are deleted and before the model is written, every clock edge and output edge that ``find_timing_paths`` reaches at each output, with its delay without derates at the constraints' output load (``edges_MODE_CORNER.txt`` in the work folder).
- ``checks/views_files.py liberty`` keeps only the tables of those edges. It fails when a reached edge has no table, or when an arc is left with no delay table.
- ``checks/views_edges.py``, run by ``make views`` and ``make views-edges``, fails when a table exists for an edge that no path reaches or a reached edge has no table, when a delay table does not fall from slow to typical to fast, or when the first point of a ``line_clk_out`` table (every mode) or a ``scan_out`` table (shift) lies more than 10 ps from the flat delay. ``make views-edges-bad``, run by ``make views-bad``, gives it a typical shift view with a fall table in the ``line_clk_out`` ``rising_edge`` arc, and passes only when it fails on that table.

The SDC files are unchanged.

Results
-------

The ``line_clk_out`` arc from ``scan_clk`` in the shift views, at the 1 fF point of each table, against the flat delay without derates at 20 fF (ns). Each fixed view was built twice from each release's routed results, and each pair is the same file byte for byte.

.. list-table::
   :header-rows: 1

   * - Views
     - Corner
     - Rise after rise
     - Fall after rise
     - Fall after fall
     - Flat, rise / fall
   * - release 1.0, as released
     - slow / typ / fast
     - 2.1234 / 1.3043 / 0.8708
     - -0.0015 / 1.4062 / -0.0004
     - 1.9074 / 1.2013 / 0.8006
     - 2.1250 / 1.3052 / 0.8712, 1.9089 / 1.2021 / 0.8011
   * - release 1.0, fixed
     - slow / typ / fast
     - 2.1234 / 1.3043 / 0.8708
     - none
     - 1.9074 / 1.2013 / 0.8006
     - the same
   * - release 1.1, as released
     - slow / typ / fast
     - 2.1233 / 1.3043 / 0.8707
     - 2.2822 / -0.0008 / -0.0004
     - 1.9073 / 1.2012 / 0.8006
     - 2.1249 / 1.3052 / 0.8712, 1.9088 / 1.2020 / 0.8011
   * - release 1.1, fixed
     - slow / typ / fast
     - 2.1233 / 1.3043 / 0.8707
     - none
     - 1.9073 / 1.2012 / 0.8006
     - the same

The largest entries of the fixed rise tables (at 2.4 pF) are 3.4394, 2.1474 and 1.4097 ns, in corner order. Apart from the dropped tables (8 lines in each line mode view, 16 in each shift view), the nine fixed release 1.0 views are the same as the released ones.

``views_edges.py`` passes on both fixed builds, with 480 delay tables in the nine views, 72 of them compared with flat timing and each within 2 ps. On release 1.0's released views, with the flat figures of the fixed build, it fails on the 12 dropped tables and nothing else:

::

   FAIL .../dftx_shift_typ.lib: line_clk_out falling_edge from scan_clk, cell_rise has a table, but no path reaches that edge in flat timing
   FAIL .../dftx_shift_typ.lib: line_clk_out rising_edge from scan_clk, cell_fall has a table, but no path reaches that edge in flat timing
   views_edges: FAIL, 12 problems

OpenROAD reads the fixed shift view with the arcs ``scan_clk ^ -> line_clk_out ^`` and ``v -> v``.

Not done
--------

- The released packages of releases 1.0 and 1.1 were not rebuilt, and ``make views`` and ``make signoff`` were not run as a whole. The views were built with the library and constraint targets of ``checks/views.mk`` alone.
- The writer times an output arc with the constraints' 20 fF load in place and then adds the chip's load along the table, which puts the table about 10 ps (``line_clk_out``) and 24 ps (``scan_out``) above the flat delay at 20 fF at the slow corner. It was left as it is.
- The line modes' frame bus tables start up to 0.30 ns (slow), 0.17 ns (typical) and 0.10 ns (fast) below the flat delay, in both releases. The cause was not looked into, and the new check holds those tables to their edges and corner order only.

Output load and the frame bus tables
------------------------------------

What was open: the line modes' frame bus tables started up to 0.30 ns below the flat delay at the slow corner, so the edge check compared only the ``line_clk_out`` and ``scan_out`` tables with flat timing, and the views were thought to count the constraints' 20 fF output load twice on those outputs (10 to 24 ps).

Both figures come from reading a table at its first load point, 1 fF. A table's load axis is the whole load on the block's output driver, and ``write_timing_model`` gives the port the capacitance of the block's own net on it, which the chip's timer adds to the chip's load. The first point therefore stands for a load that no chip can give, below the block's own wire.

What was run, on release 1.2's routed results from run 36 (``build/eco2``), slow corner, ``line_a``:

- ``report_net frm_data[0]`` in the session that the views script sets up: the net is driven by ``hold15861`` (``sg13g2_dlygate4sd3_1``) about 250 um from the pin, with 0.0656 pF of wire and the constraints' 0.020 pF on the port. Run 36's view gives ``frm_data[0]`` a capacitance of 0.0656.
- An OpenSTA session at a top level of its own, reading only run 36's ``dftx_line_a_slow`` view, with ``frm_data[0]`` on an output port and ``report_dcalc`` from ``line_ref_a``: the table is looked up at 0.0656 pF with no load on the port, 0.0666 with 1 fF and 0.1156 with 50 fF, and gives 7.5601, 7.5645 and 7.7776 ns on the rising edge. The timer does add the port's capacitance.
- The flat delay at 20 fF is 7.5602 ns, the view's figure with no chip load at all. The view had kept the constraints' 20 fF in every table, so a chip that adds its own load counts it again.
- In the same session, ``set_load 0`` on the port after the parasitics were read left the arrival at 7.5602 ns, and 0.1 pF moved it to 7.6184 ns: the reduced parasitics keep the load that was in place when they were first built. Unloading the port after the SPEF is read does not take the 20 fF out.

Read at the port's own capacitance, each of the 480 tables of release 1.2's views from run 36 agreed with the flat delay at 20 fF within 0.3 ps. The 20 fF counted twice, read as the table's rise from the port's capacitance to 20 fF more, was up to 112 ps on ``frm_data``, 88 ps on ``frm_strobe`` and ``frm_start``, 25 ps on ``scan_out`` and 12 ps on ``line_clk_out`` at the slow corner, and 48, 36, 11 and 5 ps at the fast one. The frame bus tables were therefore not optimistic: like the others, they were pessimistic by the driver's delay across 20 fF.

Fix (commit 52cd4a6):

- ``checks/views_model.tcl`` sets every output's load to 0 before the SPEF is read. The flat delays of the edge list are then timed the same way.
- ``checks/views_edges.py`` reads every clock-to-output table, the frame bus included, at the port's capacitance and fails when it lies more than 10 ps from the flat delay. ``make views-edges-bad`` adds a second case, ``tests/cases/views_edge_load_twice.py``, a ``line_a`` slow view whose ``frm_data[5]`` rise table counts 20 fF twice.
- ``checks/views_arcs.py`` reads delay arcs at the port's capacitance plus 1 fF.

Rebuilt from run 36's results into a scratch folder with ``make -f checks/views.mk views views-edges-bad``: the view and LEF check passes, and

::

   line_a slow: frm_data[0] rising_edge from line_ref_a, cell_rise 7.4718 ns at the port's 0.0656 pF, flat 7.4719 ns
   views_edges: PASS, 480 clock-to-output delay tables, each on an edge that a path reaches, in corner order and within 10 ps of flat timing at the port's own capacitance (480 compared)
   FAIL .../edge_load_twice.lib: frm_data[5] rising_edge from line_ref_a, cell_rise is 6.9024 ns at the port's 0.0489 pF, flat timing 6.8150 ns (+87.4 ps)
   edge check failed as expected on both views

Read at the port's capacitance and 20 fF more, the rebuilt ``frm_data[0]`` table gives 7.5589 ns against the flat 7.5602 ns at 20 fF. ``checks/views_arcs.py`` on the rebuilt ``line_a`` views gives ``line_ref_a`` to ``frm_*`` 6.646 / 7.476 ns (earliest / latest) at the slow corner, against 6.723 / 7.564 ns read the same way from run 36's views.

The ``tool:`` row of ``signoff/pending`` was tried again with OpenROAD as installed on 2026-12-25: the same rebuild of release 1.2's slow ``line_a`` view printed ``line_clk_out rising_edge from line_ref_a: dropped cell_fall, fall_transition, no path reaches that edge``, so the writer still writes the table of an edge that no path reaches, and the row stays.
