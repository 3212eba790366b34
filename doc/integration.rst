DFTX integration notes
======================

These notes are for the team that places the four DFTX blocks on the headend digital-forward chip. The ports and their behaviour are in the DFTX interface note, and the budgets behind them in the DFTX block specification.

Placement and pins
------------------

- The block is a 2:1 rectangle with its long edge south. The sample bus, both line references, the forwarded line clock and the frame bus are on the south edge, in the channelizer's and the serializer's pin order from west to east. ``core_clk`` and ``rst_n`` are on the north edge at about x = 600 um, and the scan ports are on the west edge.
- Signals use Metal1 to Metal5 inside the block. The supply pins are TopMetal1 straps running north and south. TopMetal2 is free for the chip, and the block's IR-drop budget assumes chip TopMetal2 straps crossing the block's straps every 200 um.
- Over the SRAM cluster in the north-east only Metal5 is used by the block, so chip routing over the block belongs on TopMetal2.
- The block carries no metal or Activ fill, so the chip's fill must cover it. We ran the kit's density deck by hand on the GDS of run 16. It reads Activ 32.1%, Metal1 27.2%, Metal2 15.0%, Metal3 19.8%, Metal4 14.0%, Metal5 12.2% and TopMetal1 27.5%, with TopMetal2 empty. Activ and Metal1 to Metal5 are under their global minimum of 35%, TopMetal1 meets its 25%, and no layer is over its maximum. The rules for 800 um windows fail on Metal1 to Metal5 for the same reason, and the slit rules pass.

Clocks
------

- ``core_clk`` is the chip core clock shared with the channelizer, 115 MHz. The sample bus is timed against it at the pins: data may arrive from 0.5 ns to 3.9 ns after the clock edge at ``core_clk``.
- ``line_ref_a`` (78.125 MHz) and ``line_ref_b`` (61.44 MHz) come from the serializer and are asynchronous to the core clock and to each other. Both must be connected and should run whenever the block is out of reset, because the block watches them to detect a stopped reference.
- ``line_clk_out`` is the selected reference forwarded with the frame bus. The frame bus is launched on its rising edge and is valid from 40% of the period before the next rising edge until 0.4 ns after it, at the pins. The serializer should capture on ``line_clk_out`` rather than on its own reference, because the forwarded clock carries the block's insertion delay.
- ``scan_clk`` is used only with ``test_mode`` high. Then it replaces every clock of the block, including ``line_clk_out``.

Reset
-----

``rst_n`` is asynchronous and may be released at any time. Each clock domain leaves reset on its own clock. The line clock stops while ``rst_n`` is low and starts two to three reference cycles after it rises, and the first frame follows three line cycles later. The channelizer does not need to restart its round-robin when the block is reset, because the block aligns its slot counter to ``smp_slot``.

Mode switch
-----------

A ``LINE_MODE`` write switches the line clock under traffic without a phase shorter than 6.0 ns. The frame that spans the switch may be lost at the serializer. Before a switch the remote node must be told the new ``N_c`` values, and the status word's symbol-count toggles mark the frame where each channel's new count starts. The new ``N_c``, ``T_c`` and mode are written together, within 16 core cycles of each other, so that they cross as one set.

Test
----

With ``test_mode`` high the frame bus is held low and ``scan_out`` carries the eight scan chains. Scan shift runs at 25 MHz with ``scan_en`` high. The chains start on the core clock tree and end on the line clock tree, with a lockup latch at the change.

Views
-----

The hand-off views are made from the final database of the flow's last run by ``make views``, which reads ``build/flow`` and writes ``build/views``. Every view comes from the same database, so the netlist, GDS, parasitics and timing views describe one layout.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built from
   * - LEF abstract
     - ``dftx.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - Liberty timing views
     - ``dftx_<mode>_<corner>.lib``, nine files
     - ``write_timing_model`` on the final database, with the corner's standard-cell and SRAM libraries, the corner's SPEF and the mode's constraints
   * - Netlist
     - ``dftx.v``
     - the final netlist, without fill cells
   * - GDS
     - ``dftx.gds``
     - the final layout, as streamed by the flow
   * - Parasitics
     - ``dftx_<corner>.spef``
     - the sign-off extraction of the final database, with maximum RC at the slow corner, minimum RC at the fast corner and nominal RC at the typical corner
   * - Constraints
     - ``dftx_<mode>.sdc``
     - the mode's constraint file with the common and crossing files it sources written in place

The modes are ``line_a``, ``line_b`` and ``shift``. The corners are the kit's:

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply (V)
     - Temperature (C)
   * - ``slow``
     - 1.08
     - 125
   * - ``fast``
     - 1.32
     - -40 (SRAM -55)
   * - ``typ``
     - 1.20
     - 25

LEF abstract
~~~~~~~~~~~~

Every layer that the block uses, Metal1 to TopMetal1, is one obstruction over the whole block, the SRAM cluster included. The chip therefore routes over the block on TopMetal2 only. Signal pins are on Metal2 (south and north edges) and Metal3 (west edge), and the supplies are the TopMetal1 straps. Note that the obstructions end 5.6 um short of the east edge, where the block has no shapes.

Liberty timing views
~~~~~~~~~~~~~~~~~~~~

Each of the nine views is written in an OpenROAD session of its own, in which only its corner is defined and only that corner's libraries and SPEF are loaded. With several corners loaded, the fast view could take the slow corner's clock-to-output and hide hold misses at the chip. The clocks are propagated, and the library in each file is named after its mode and corner (``dftx_line_a_slow``).

- The constraints drive every input with ``sg13g2_buf_4``. Left in, its delay would be counted in every arc of the view and again by the chip's own driver. At the slow corner it is 0.03 ns on ``core_clk``, 0.09 ns on ``line_ref_a`` and 0.01 ns on a sample input. The views are written without the driving cell, and each input is given the slew that the buffer gives it in the flat analysis of the same corner.
- The line registers are clocked by ``line_clock``, a generated clock on the line clock mux, and ``line_clk_out`` is a generated clock on its port. ``write_timing_model`` relates clock-to-output arcs to the port of the launching clock only, so both generated clocks are removed before the view is written. The frame bus and ``line_clk_out`` are then timed from ``line_ref_a`` in ``line_a``, from ``line_ref_b`` in ``line_b`` and from ``scan_clk`` in ``shift``. The frame bus is checked at the serializer against ``line_clk_out``, whose arc gives the forwarded clock's delay from the same reference.
- The supply terminals are power and ground pins, and every view carries its corner's operating conditions.
- The views contain no on-chip variation derate and no clock uncertainty, because ``write_timing_model`` leaves out the constraints' 5% derates. Delay arcs are derated by the chip's own cell derate. The setup and hold values of the sample bus are not, and they are about 0.2 ns more optimistic than the flat analysis at the slow corner (see below).
- The shift views hold only the scan arcs and the line clock mux's synchronizers on ``line_ref_a`` and ``line_ref_b``. The sample bus is a false path and the frame bus is held low in shift, so they have no arcs there, and ``core_clk`` has none because ``scan_clk`` replaces it.

The main arcs of the ``line_a`` views of run 15 are listed below, as ``checks/views_arcs.py`` prints them: delay arcs at the first input slew of their table and a 1 fF load, setup and hold as the largest entry of their tables. The ``line_b`` views agree with them within 5 ps.

.. list-table::
   :header-rows: 1

   * - Arc (ns)
     - slow
     - typ
     - fast
   * - ``smp_*`` setup to ``core_clk``, worst
     - 1.199
     - 0.672
     - 0.395
   * - ``smp_*`` hold to ``core_clk``, worst
     - -0.546
     - -0.312
     - -0.208
   * - ``line_ref_a`` to ``frm_*``, earliest / latest
     - 6.843 / 7.560
     - 4.289 / 4.725
     - 2.892 / 3.161
   * - ``line_ref_a`` to ``line_clk_out``, rising
     - 2.049
     - 1.277
     - 0.860
   * - ``core_clk`` insertion, min / max
     - 1.812 / 2.125
     - 1.177 / 1.403
     - 0.804 / 0.975

At the slow corner in ``line_a``, the flat analysis of the same session gives the sample bus a worst hold slack of 0.779 ns (``smp_i[3]``) against its 0.5 ns budget, and the view gives 0.5 + 0.546 - 0.05 = 0.996 ns. The worst sample setup slack is 3.097 ns flat and 8.696 - 3.9 - 1.199 - 0.261 = 3.336 ns from the view, so the views are about 0.22 ns optimistic on both. The frame bus leaves the pins at most 7.560 - 2.049 = 5.51 ns after the forwarded clock edge, within the 7.30 ns that the specification allows. The flat analysis, with derates, gives it 1.389 ns of slack.

Consistency check
~~~~~~~~~~~~~~~~~

``make views`` ends with a check on the written views. The port names and directions of the LEF, of each Liberty view and of the netlist's top module must agree exactly, and the GDS must hold a label for every LEF pin and no other. Each view must have its corner's nominal voltage, temperature and operating conditions, and the arcs of its mode: setup and hold of ``smp_*`` to ``core_clk`` and clock-to-output of ``frm_*`` and ``line_clk_out`` from the mode's reference in the line modes, and the scan ports against ``scan_clk`` in ``shift``. A missing file or a line that the check cannot read fails it. ``make views-bad`` runs the check with a LEF that lacks one frame bus pin and renames another, and passes only when the check fails on those two pins.
