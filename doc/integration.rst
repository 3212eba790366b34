DFTX integration notes
======================

These notes are for the team that places the four DFTX blocks on the headend digital-forward chip. The ports and their behaviour are in the DFTX interface note, and the budgets behind them in the DFTX block specification.

Placement and pins
------------------

- The block is a 2:1 rectangle with its long edge south. The sample bus, both line references, the forwarded line clock and the frame bus are on the south edge, in the channelizer's and the serializer's pin order from west to east. ``core_clk`` and ``rst_n`` are on the north edge, and the scan ports are on the west edge. The pin table below gives every position.
- Signals use Metal2 to Metal5 inside the block, and the supplies use Metal1, Metal5 and TopMetal1. TopMetal2 is left free for the chip, and chip routing over the block belongs there.

Pin table
~~~~~~~~~

The table is generated from the routed database by ``make pin-table`` (``checks/pin_table.py``), which rewrites the lines between the two pin table comments of this file. It is regenerated from the release run, and ``make handoff`` fails while it differs from the packaged database.

.. pin table start

.. Written by make pin-table from the routed database, so edit the script rather than these lines.

The die is 2,351.160 x 1,175.580 um, with the origin at its south-west corner. Each signal pin is one rectangle at the die edge, 0.30 um wide and 0.60 um high on Metal2 and Metal3, and the table gives its centre. The supply pins, which the table leaves out, are VDD with 30 shapes on TopMetal1 and VSS with 31 shapes on TopMetal1.

.. csv-table::
   :header: "Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"

   "``smp_i[11]``", "input", "south", "Metal2", "149.760", "0.300"
   "``smp_i[10]``", "input", "south", "Metal2", "181.440", "0.300"
   "``smp_i[9]``", "input", "south", "Metal2", "213.120", "0.300"
   "``smp_i[8]``", "input", "south", "Metal2", "244.800", "0.300"
   "``smp_i[7]``", "input", "south", "Metal2", "276.480", "0.300"
   "``smp_i[6]``", "input", "south", "Metal2", "308.160", "0.300"
   "``smp_i[5]``", "input", "south", "Metal2", "339.840", "0.300"
   "``smp_i[4]``", "input", "south", "Metal2", "371.520", "0.300"
   "``smp_i[3]``", "input", "south", "Metal2", "403.200", "0.300"
   "``smp_i[2]``", "input", "south", "Metal2", "434.400", "0.300"
   "``smp_i[1]``", "input", "south", "Metal2", "466.080", "0.300"
   "``smp_i[0]``", "input", "south", "Metal2", "497.760", "0.300"
   "``smp_q[11]``", "input", "south", "Metal2", "529.440", "0.300"
   "``smp_q[10]``", "input", "south", "Metal2", "561.120", "0.300"
   "``smp_q[9]``", "input", "south", "Metal2", "592.800", "0.300"
   "``smp_q[8]``", "input", "south", "Metal2", "624.480", "0.300"
   "``smp_q[7]``", "input", "south", "Metal2", "656.160", "0.300"
   "``smp_q[6]``", "input", "south", "Metal2", "687.840", "0.300"
   "``smp_q[5]``", "input", "south", "Metal2", "719.520", "0.300"
   "``smp_q[4]``", "input", "south", "Metal2", "751.200", "0.300"
   "``smp_q[3]``", "input", "south", "Metal2", "782.400", "0.300"
   "``smp_q[2]``", "input", "south", "Metal2", "814.080", "0.300"
   "``smp_q[1]``", "input", "south", "Metal2", "845.760", "0.300"
   "``smp_q[0]``", "input", "south", "Metal2", "877.440", "0.300"
   "``smp_slot[2]``", "input", "south", "Metal2", "909.120", "0.300"
   "``smp_slot[1]``", "input", "south", "Metal2", "940.800", "0.300"
   "``smp_slot[0]``", "input", "south", "Metal2", "972.480", "0.300"
   "``smp_valid``", "input", "south", "Metal2", "1,004.160", "0.300"
   "``smp_cfg``", "input", "south", "Metal2", "1,035.840", "0.300"
   "``line_ref_a``", "input", "south", "Metal2", "1,291.680", "0.300"
   "``line_ref_b``", "input", "south", "Metal2", "1,307.040", "0.300"
   "``line_clk_out``", "output", "south", "Metal2", "1,321.920", "0.300"
   "``frm_data[31]``", "output", "south", "Metal2", "1,342.080", "0.300"
   "``frm_data[30]``", "output", "south", "Metal2", "1,370.880", "0.300"
   "``frm_data[29]``", "output", "south", "Metal2", "1,400.160", "0.300"
   "``frm_data[28]``", "output", "south", "Metal2", "1,428.960", "0.300"
   "``frm_data[27]``", "output", "south", "Metal2", "1,458.240", "0.300"
   "``frm_data[26]``", "output", "south", "Metal2", "1,487.040", "0.300"
   "``frm_data[25]``", "output", "south", "Metal2", "1,516.320", "0.300"
   "``frm_data[24]``", "output", "south", "Metal2", "1,545.120", "0.300"
   "``frm_data[23]``", "output", "south", "Metal2", "1,574.400", "0.300"
   "``frm_data[22]``", "output", "south", "Metal2", "1,603.680", "0.300"
   "``frm_data[21]``", "output", "south", "Metal2", "1,632.480", "0.300"
   "``frm_data[20]``", "output", "south", "Metal2", "1,661.760", "0.300"
   "``frm_data[19]``", "output", "south", "Metal2", "1,690.560", "0.300"
   "``frm_data[18]``", "output", "south", "Metal2", "1,719.840", "0.300"
   "``frm_data[17]``", "output", "south", "Metal2", "1,748.640", "0.300"
   "``frm_data[16]``", "output", "south", "Metal2", "1,777.920", "0.300"
   "``frm_data[15]``", "output", "south", "Metal2", "1,806.720", "0.300"
   "``frm_data[14]``", "output", "south", "Metal2", "1,836.000", "0.300"
   "``frm_data[13]``", "output", "south", "Metal2", "1,864.800", "0.300"
   "``frm_data[12]``", "output", "south", "Metal2", "1,894.080", "0.300"
   "``frm_data[11]``", "output", "south", "Metal2", "1,923.360", "0.300"
   "``frm_data[10]``", "output", "south", "Metal2", "1,952.160", "0.300"
   "``frm_data[9]``", "output", "south", "Metal2", "1,981.440", "0.300"
   "``frm_data[8]``", "output", "south", "Metal2", "2,010.240", "0.300"
   "``frm_data[7]``", "output", "south", "Metal2", "2,039.520", "0.300"
   "``frm_data[6]``", "output", "south", "Metal2", "2,068.320", "0.300"
   "``frm_data[5]``", "output", "south", "Metal2", "2,097.600", "0.300"
   "``frm_data[4]``", "output", "south", "Metal2", "2,126.400", "0.300"
   "``frm_data[3]``", "output", "south", "Metal2", "2,155.680", "0.300"
   "``frm_data[2]``", "output", "south", "Metal2", "2,184.480", "0.300"
   "``frm_data[1]``", "output", "south", "Metal2", "2,213.760", "0.300"
   "``frm_data[0]``", "output", "south", "Metal2", "2,243.040", "0.300"
   "``frm_start``", "output", "south", "Metal2", "2,271.840", "0.300"
   "``frm_strobe``", "output", "south", "Metal2", "2,301.120", "0.300"
   "``rst_n``", "input", "north", "Metal2", "600.000", "1,175.280"
   "``core_clk``", "input", "north", "Metal2", "901.440", "1,175.280"
   "``scan_clk``", "input", "west", "Metal3", "0.150", "126.840"
   "``scan_en``", "input", "west", "Metal3", "0.150", "177.660"
   "``test_mode``", "input", "west", "Metal3", "0.150", "228.900"
   "``scan_in[7]``", "input", "west", "Metal3", "0.150", "280.560"
   "``scan_in[6]``", "input", "west", "Metal3", "0.150", "331.800"
   "``scan_in[5]``", "input", "west", "Metal3", "0.150", "383.040"
   "``scan_in[4]``", "input", "west", "Metal3", "0.150", "434.280"
   "``scan_in[3]``", "input", "west", "Metal3", "0.150", "485.520"
   "``scan_in[2]``", "input", "west", "Metal3", "0.150", "536.760"
   "``scan_in[1]``", "input", "west", "Metal3", "0.150", "588.000"
   "``scan_in[0]``", "input", "west", "Metal3", "0.150", "639.240"
   "``scan_out[7]``", "output", "west", "Metal3", "0.150", "690.480"
   "``scan_out[6]``", "output", "west", "Metal3", "0.150", "741.720"
   "``scan_out[5]``", "output", "west", "Metal3", "0.150", "792.960"
   "``scan_out[4]``", "output", "west", "Metal3", "0.150", "844.200"
   "``scan_out[3]``", "output", "west", "Metal3", "0.150", "895.440"
   "``scan_out[2]``", "output", "west", "Metal3", "0.150", "946.680"
   "``scan_out[1]``", "output", "west", "Metal3", "0.150", "997.920"
   "``scan_out[0]``", "output", "west", "Metal3", "0.150", "1,049.160"

.. pin table end

Clocks
------

- ``core_clk`` is the chip core clock shared with the channelizer, 115 MHz. The sample bus is timed against it at the pins: data may arrive from 0.5 ns to 3.9 ns after the clock edge at ``core_clk``.
- ``line_ref_a`` (78.125 MHz) and ``line_ref_b`` (61.44 MHz) come from the serializer and are asynchronous to the core clock and to each other. Both must be connected and should run whenever the block is out of reset, because the block watches them to detect a stopped reference.
- ``line_clk_out`` is the selected reference forwarded with the frame bus. The frame bus is launched on its rising edge and is valid from 40% of the period before the next rising edge until 0.4 ns after it, at the pins. The serializer should capture on ``line_clk_out`` rather than on its own reference, because the forwarded clock carries the block's insertion delay.
- ``scan_clk`` is used only with ``test_mode`` high. Then it replaces every clock of the block, including ``line_clk_out``.

Supplies
--------

``VDD`` and ``VSS`` are the block's only supplies, at the core voltage of the kit's corners. Their pins are the TopMetal1 straps that run north and south over the whole core height, 2.2 um wide, one pair every 75.6 um with ``VDD`` and ``VSS`` 37.8 um apart. The pin table gives their count. Between them lie further TopMetal1 straps every 7.56 um, which belong to the block's own grid and are not pins. The chip joins the pins from TopMetal2 straps that run east and west.

The requirements allow 3% static drop per rail, and the drops of the chip's grid and the block's add. The sign-off computes the block's share with ideal supplies at its TopMetal1 pin shapes. In run 20 it was 0.187% on ``VSS`` (2.24 mV) and 0.144% on ``VDD`` (1.73 mV), both at the SRAM cluster, which leaves the chip about 2.8% per rail from its bumps to the block's pins. The block's grid was planned for chip TopMetal2 straps that cross the block's straps at least every 200 um, and the figures above hold only for such a feed.

The block carries no metal or Activ fill, so the chip's fill must cover it. We ran the kit's density deck by hand on the GDS of run 16. It reads Activ 32.1%, Metal1 27.2%, Metal2 15.0%, Metal3 19.8%, Metal4 14.0%, Metal5 12.2% and TopMetal1 27.5%, with TopMetal2 empty. Activ and Metal1 to Metal5 are under their global minimum of 35%, TopMetal1 meets its 25%, and no layer is over its maximum. The rules for 800 um windows fail on Metal1 to Metal5 for the same reason, and the slit rules pass. The chip's fill must bring Activ and Metal1 to Metal5 to their minimum inside the block's outline, where the block's obstructions cover every layer up to TopMetal1, so the fill is placed in the chip's GDS after the block's abstract is replaced by its layout.

Reset
-----

``rst_n`` is asynchronous and may be released at any time. Each clock domain leaves reset on its own clock. The line clock stops while ``rst_n`` is low and starts 1.5 to 2.5 reference cycles after it rises, and the first frame follows three line cycles later. The channelizer does not need to restart its round-robin when the block is reset, because the block aligns its slot counter to ``smp_slot``.

After every reset, and after a restart of the channel loops, each channel locks to the nearest multiple of 90 degrees of its carrier phase, so its decided constellation can come out turned by 90, 180 or 270 degrees until the next reset or restart. The remote node remodulates the containers as they come, and the coding of Annex A and Annex B resolves the turn at the receiver (DFTX interface, Carrier recovery). Nothing at the chip needs to correct it, but a monitor that compares decided symbols with sent ones must allow for it.

Mode switch
-----------

A ``LINE_MODE`` write switches the line clock under traffic without a phase shorter than 6.0 ns. The frame that spans the switch may be lost at the serializer. Before a switch the remote node must be told the new ``N_c`` values, and the status word's symbol-count toggles mark the frame where each channel's new count starts. The new ``N_c``, ``T_c`` and mode are written together, within 16 core cycles of each other, so that they cross as one set.

Test
----

Every register on the core and line clock trees is a scan flop on one of eight chains, stitched by placement. A chain that passes from one tree to the other does so through a lockup latch (``sg13g2_dllrq_1``), because the two trees reach their flops with different insertion in shift. The flops of the line clock multiplexer and of the reference watchers run on ``line_ref_a`` and ``line_ref_b`` and are on no chain. The table is generated from the final netlist by ``make scan-table`` (``checks/scan_table.py``) and is regenerated from the release run.

.. scan table start

.. Written by make scan-table from the final netlist, so edit the script rather than these lines.

.. csv-table::
   :header: "Chain", "Input", "Output", "Flops", "Lockup latches", "Latch after flop"

   "0", "``scan_in[0]``", "``scan_out[0]``", "801", "1", "686"
   "1", "``scan_in[1]``", "``scan_out[1]``", "799", "1", "685"
   "2", "``scan_in[2]``", "``scan_out[2]``", "800", "1", "686"
   "3", "``scan_in[3]``", "``scan_out[3]``", "799", "1", "685"
   "4", "``scan_in[4]``", "``scan_out[4]``", "801", "1", "686"
   "5", "``scan_in[5]``", "``scan_out[5]``", "799", "1", "685"
   "6", "``scan_in[6]``", "``scan_out[6]``", "800", "1", "686"
   "7", "``scan_in[7]``", "``scan_out[7]``", "799", "1", "685"

.. scan table end

With ``test_mode`` high, ``scan_clk`` clocks every register in place of ``core_clk`` and the line clock, and also drives ``line_clk_out``. ``rst_n`` then reaches every register directly, because the reset synchronizers are bypassed. The frame bus is held low and ``scan_out`` carries the chains, which are held low while ``test_mode`` is low. The clock gates are open while ``scan_en`` is high.

A stuck-at test runs as follows:

#. Raise ``test_mode`` and hold it for the whole test. Keep ``rst_n`` high, since a low ``rst_n`` clears every register at once.
#. With ``scan_en`` high, shift the chains for at least as many ``scan_clk`` cycles as the longest chain has flops, at up to 25 MHz. ``scan_in`` is timed against the rising edge of ``scan_clk`` with up to 10 ns of input delay, and ``scan_out`` is valid 10 ns before the next rising edge. ``scan_en`` is constant in each mode (1 in shift, 0 in the line modes) and not timed.
#. Lower ``scan_en`` and give one capture pulse on ``scan_clk``. The block's sign-off does not time these changes of ``scan_en``.
#. Raise ``scan_en`` and shift the response out while the next pattern goes in.
#. After the test, lower ``test_mode`` and then reset the block with ``rst_n``, since the registers hold the last pattern.

``line_ref_a`` and ``line_ref_b`` need not run during the test. The shift mode of the constraints times the chains and every functional path at the scan period, with ``test_mode``, ``scan_en`` and ``rst_n`` held high.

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
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database, with antenna areas added from the same database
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

Every layer that the block uses, Metal1 to TopMetal1, is one obstruction over the whole block, the SRAM cluster included. The chip therefore routes over the block on TopMetal2 only. Signal pins are on Metal2 (south and north edges) and Metal3 (west edge), and the supplies are the TopMetal1 straps. Note that the obstructions end short of the east edge, where the block has no shapes, by 9.6 um in the layout of the pin table.

The abstract that ``write_abstract_lef`` writes has no antenna statements, so ``checks/lef_antenna.py`` adds them to every signal pin from the final database. The values hold for every layer, since no ``LAYER`` is given.

- ``ANTENNAGATEAREA``, under ``ANTENNAMODEL OXIDE1``, is the gate area of every cell input on the pin's net inside the block. Each input counts its ``ANTENNAGATEAREA`` from the kit's standard-cell LEF or from the SRAM's LEF.
- ``ANTENNADIFFAREA`` is the diffusion area of the driver outputs and antenna diodes on the same net, from their ``ANTENNADIFFAREA``.

An input pin therefore carries a gate area, an output pin a diffusion area, and a pin whose net also reaches gates or a diode inside the block carries both. The block's own wires on a pin's net are not given as ``ANTENNAPARTIALMETALAREA``, so the chip's antenna check counts only the chip's wire against the block's gates. The block's wires are covered by the flow's antenna check and the sign-off's, which see the block's gates but not the chip's wire.

Liberty timing views
~~~~~~~~~~~~~~~~~~~~

Each of the nine views is written in an OpenROAD session of its own, in which only its corner is defined and only that corner's libraries and SPEF are loaded. With several corners loaded, the fast view could take the slow corner's clock-to-output and hide hold misses at the chip. The clocks are propagated, and the library in each file is named after its mode and corner (``dftx_line_a_slow``).

- The constraints drive every input with ``sg13g2_buf_4``. Left in, its delay would be counted in every arc of the view and again by the chip's own driver. At the slow corner it is 0.03 ns on ``core_clk``, 0.09 ns on ``line_ref_a`` and 0.01 ns on a sample input. The views are written without the driving cell, and each input is given the slew that the buffer gives it in the flat analysis of the same corner.
- The line registers are clocked by ``line_clock``, a generated clock on the line clock mux, and ``line_clk_out`` is a generated clock on its port. ``write_timing_model`` relates clock-to-output arcs to the port of the launching clock only, so both generated clocks are removed before the view is written. The frame bus and ``line_clk_out`` are then timed from ``line_ref_a`` in ``line_a``, from ``line_ref_b`` in ``line_b`` and from ``scan_clk`` in ``shift``. The frame bus is checked at the serializer against ``line_clk_out``, whose arc gives the forwarded clock's delay from the same reference.
- ``write_timing_model`` gives every clock-to-output arc a table for both output edges, and fills the table of an edge that no path reaches with a value it never set. ``line_clk_out`` never falls after a rising reference edge, and in ``shift`` it never rises after a falling ``scan_clk`` edge, so those tables took a new value in each build (in release 1.0's shift views the typical one lay above the slow one). Each session lists the edges that the flat analysis reaches at each output, and only their tables are kept. The ``rising_edge`` arc of ``line_clk_out`` therefore has a rise table only, and its ``falling_edge`` arc a fall table only, in ``shift`` and, with the selected side's gate latch held open, in the line modes.
- Each clock-to-output table is indexed by the whole load on the block's output driver, and the port's ``capacitance`` is the block's own net on it (up to 0.066 pF on the frame bus at the slow corner). A timer adds that capacitance to the chip's load on the net, as OpenSTA does, and reads the table there. The views are written with the outputs unloaded, so each table holds the block's own delay once and the chip's load is counted once, by the chip. ``make views`` fails when a table read at the port's capacitance lies more than 10 ps from the flat delay with no load on the port. Before commit 52cd4a6 the views kept the constraints' 20 fF in every table and a chip counted it again, up to 0.11 ns on the frame bus at the slow corner, as in the packages of releases 1.0 and 1.1 first handed over (runs, Hand-off views, clock-to-output edges, Output load and the frame bus tables).
- The supply terminals are power and ground pins, and every view carries its corner's operating conditions.
- The views contain no on-chip variation derate and no clock uncertainty, because ``write_timing_model`` leaves out the constraints' 5% derates. Delay arcs are derated by the chip's own cell derate. The setup and hold values of the sample bus are not, and they are up to about 0.2 ns more optimistic than the flat analysis (see below).
- The shift views hold only the scan arcs and the line clock mux's synchronizers on ``line_ref_a`` and ``line_ref_b``. The sample bus is a false path and the frame bus is held low in shift, so they have no arcs there, and ``core_clk`` has none because ``scan_clk`` replaces it.

The main arcs of release 1.3's ``line_a`` views from run 48 are listed below, as ``checks/views_arcs.py`` prints them: delay arcs at the first input slew of their table and at the port's own capacitance plus a 1 fF load, setup and hold as the largest entry of their tables. The ``line_b`` views agree with them within 10 ps.

.. list-table::
   :header-rows: 1

   * - Arc (ns)
     - slow
     - typ
     - fast
   * - ``smp_*`` setup to ``core_clk``, worst
     - 0.983
     - 0.583
     - 0.362
   * - ``smp_*`` hold to ``core_clk``, worst
     - -0.363
     - -0.173
     - -0.087
   * - ``line_ref_a`` to ``frm_*``, earliest / latest
     - 6.669 / 7.450
     - 4.153 / 4.645
     - 2.776 / 3.116
   * - ``line_ref_a`` to ``line_clk_out``, rising
     - 2.030
     - 1.266
     - 0.853
   * - ``core_clk`` insertion, min / max
     - 1.677 / 2.081
     - 1.079 / 1.359
     - 0.734 / 0.933

From the slow view, the sample bus has 8.696 - 3.9 - 0.983 - 0.261 = 3.552 ns of setup slack, where the flat analysis with derates of release 1.3's layout gives 3.361 ns (see Boundary timing below). From the fast view its hold slack is 0.5 + 0.087 - 0.05 = 0.537 ns, against 0.448 ns flat. The views are therefore about 0.1 to 0.2 ns optimistic on the sample bus, because they carry no derate. With 1 fF at the pins, the frame bus leaves them at most 7.450 - 2.030 = 5.42 ns after the forwarded clock edge, within the 7.30 ns that the specification allows, and the flat analysis of release 1.3 gives it 1.412 ns of setup slack in ``line_a`` at the constraints' 20 fF.

Boundary timing
~~~~~~~~~~~~~~~

The two tables below come from the flat analysis of the routed database, with the sign-off SPEF and the constraints' 5% derates. ``make boundary-table`` (``checks/boundary.tcl``) runs one OpenROAD session for each mode and corner, with only that corner loaded, and rewrites the lines between the two boundary table comments of this file. ``make boundary-table-check`` compares them instead. The tables are regenerated from the release run.

- Latency is the arrival of the rising edge at the clock pins of the edge-triggered registers and SRAMs, counted from the clock edge at the block's pin. The minimum is taken with the early derate and the maximum with the late one. Sinks are grouped by the clock that reaches them, so the ``line_clock`` row is the line tree counted from ``line_ref_a`` or ``line_ref_b``, through the line clock mux. The ``line_clk_out`` row is the forwarded clock at its own port.
- The budget is the input or output delay that the mode's constraints set, maximum first, with its reference clock. ``rst_n`` has no input delay, and its release is bounded by a maximum delay of one period of each domain it enters.
- A clock pin's row gives the worst slack of every path launched or captured on its clock or on a clock generated from it, so it includes paths inside the block.
- Setup slack is taken at the slow corner and hold slack at the fast one, as the worst over the group. A group without a check says why. It is under a false path, held constant by case analysis, carries no clock in that mode, or has a clock that reaches no register.

The script writes nothing and fails when a session fails, when a register clock pin carries no clock, or when a port has neither a timed path nor a false path or constant on it. ``make boundary-table-bad`` removes ``core_clk`` from ``line_a`` and passes only when the check fails there.

.. boundary table start

.. Written by make boundary-table from the routed database, so edit the script rather than these lines.

.. csv-table:: Clock latency from the clock pins (ns)
   :header: "Mode", "Pin", "Clock", "Sinks", "slow min", "slow max", "fast min", "fast max"

   "line_a", "``core_clk``", "``core_clk``", "5492", "1.614", "2.112", "0.707", "0.941"
   "line_a", "``line_ref_a``", "``line_ref_a``", "5", "0.390", "0.486", "0.168", "0.210"
   "line_a", "``line_ref_a``", "``line_clock``", "922", "1.724", "2.124", "0.758", "0.941"
   "line_a", "``line_ref_a``", "``line_clk_out``", "output port", "1.990", "2.210", "0.835", "0.926"
   "line_a", "``line_ref_b``", "``line_ref_b``", "5", "0.388", "0.492", "0.167", "0.212"
   "line_b", "``core_clk``", "``core_clk``", "5492", "1.614", "2.112", "0.707", "0.941"
   "line_b", "``line_ref_a``", "``line_ref_a``", "5", "0.390", "0.486", "0.168", "0.210"
   "line_b", "``line_ref_b``", "``line_ref_b``", "5", "0.388", "0.492", "0.167", "0.212"
   "line_b", "``line_ref_b``", "``line_clock``", "922", "1.695", "2.091", "0.748", "0.930"
   "line_b", "``line_ref_b``", "``line_clk_out``", "output port", "1.961", "2.178", "0.825", "0.916"
   "shift", "``line_ref_a``", "``line_ref_a``", "5", "0.390", "0.486", "0.168", "0.210"
   "shift", "``line_ref_b``", "``line_ref_b``", "5", "0.388", "0.492", "0.167", "0.212"
   "shift", "``scan_clk``", "``scan_clk``", "6414", "1.725", "2.513", "0.752", "1.091"
   "shift", "``scan_clk``", "``line_clk_out``", "output port", "1.991", "2.210", "0.829", "0.920"

.. csv-table:: Port budgets and slacks (ns)
   :header: "Mode", "Ports", "Budget, max / min", "Setup slack, slow", "Hold slack, fast"

   "line_a", "``core_clk``", "clock, 8.696 period", "0.511", "0.101"
   "line_a", "``line_ref_a``", "clock, 12.800 period", "0.000", "0.100"
   "line_a", "``line_ref_b``", "clock, 16.276 period", "8.031", "0.112"
   "line_a", "``scan_clk``", "none", "not timed: no clock", "not timed: no clock"
   "line_a", "``smp_*``", "3.900 / 0.500 on core_clk", "3.361", "0.448"
   "line_a", "``rst_n``", "max delay 8.696 to 16.276", "7.924", "not timed: false path"
   "line_a", "``test_mode``", "none", "not timed: constant", "not timed: constant"
   "line_a", "``scan_en``", "none", "not timed: constant", "not timed: constant"
   "line_a", "``scan_in*``", "0.000 on core_clk", "not timed: false path", "not timed: false path"
   "line_a", "``frm_*``", "5.120 / -0.400 on line_clk_out", "1.412", "1.345"
   "line_a", "``scan_out*``", "none", "not timed: constant", "not timed: constant"
   "line_b", "``core_clk``", "clock, 8.696 period", "0.511", "0.101"
   "line_b", "``line_ref_a``", "clock, 12.800 period", "8.059", "0.100"
   "line_b", "``line_ref_b``", "clock, 16.276 period", "0.000", "0.104"
   "line_b", "``scan_clk``", "none", "not timed: no clock", "not timed: no clock"
   "line_b", "``smp_*``", "3.900 / 0.500 on core_clk", "3.361", "0.448"
   "line_b", "``rst_n``", "max delay 8.696 to 16.276", "7.924", "not timed: false path"
   "line_b", "``test_mode``", "none", "not timed: constant", "not timed: constant"
   "line_b", "``scan_en``", "none", "not timed: constant", "not timed: constant"
   "line_b", "``scan_in*``", "0.000 on core_clk", "not timed: false path", "not timed: false path"
   "line_b", "``frm_*``", "6.511 / -0.400 on line_clk_out", "3.392", "1.345"
   "line_b", "``scan_out*``", "none", "not timed: constant", "not timed: constant"
   "shift", "``core_clk``", "clock, 8.696 period", "not timed: no register", "not timed: no register"
   "shift", "``line_ref_a``", "clock, 12.800 period", "0.000", "0.100"
   "shift", "``line_ref_b``", "clock, 16.276 period", "0.000", "0.109"
   "shift", "``scan_clk``", "clock, 40.000 period", "11.624", "0.101"
   "shift", "``smp_*``", "0.000 on scan_clk", "not timed: false path", "not timed: false path"
   "shift", "``rst_n``", "none", "not timed: constant", "not timed: constant"
   "shift", "``test_mode``", "none", "not timed: constant", "not timed: constant"
   "shift", "``scan_en``", "none", "not timed: constant", "not timed: constant"
   "shift", "``scan_in*``", "10.000 / 0.000 on scan_clk", "25.921", "0.212"
   "shift", "``frm_*``", "none", "not timed: constant", "not timed: constant"
   "shift", "``scan_out*``", "10.000 / 0.000 on scan_clk", "24.920", "1.236"

.. boundary table end

Consistency check
~~~~~~~~~~~~~~~~~

``make views`` ends with a check on the written views. The port names and directions of the LEF, of each Liberty view and of the netlist's top module must agree exactly, and the GDS must hold a label for every LEF pin and no other. Each view must have its corner's nominal voltage, temperature and operating conditions, and the arcs of its mode: setup and hold of ``smp_*`` to ``core_clk`` and clock-to-output of ``frm_*`` and ``line_clk_out`` from the mode's reference in the line modes, and the scan ports against ``scan_clk`` in ``shift``. The LEF's antenna areas are checked against the netlist. For every signal pin the check sums the gate and diffusion areas of the cell pins that the netlist connects to the port, taken from the kit's standard-cell LEF and the SRAM's LEF, and the LEF must carry exactly the kinds that are not zero, each within 0.0001 um2 of the sum. Every input must reach a gate, every output a driver, and the supplies carry no antenna area. Each constraint file must stand alone without ``source``, set its own mode and create the clocks of that mode.

A missing or empty file, or a line that the check cannot read, fails it. ``make views-bad`` runs the check with a LEF that lacks one frame bus pin and renames another, and passes only when the check fails on those two pins.

A second check, ``checks/views_edges.py``, compares each clock-to-output delay table of the nine views with the flat analysis of the session that wrote it. A table must exist exactly for the clock and output edges that a path reaches, and every table must fall from the slow view to the typical one and on to the fast one. Every table, read at the port's own capacitance, must lie within 10 ps of the flat delay without derates and with no load on the port, which is how the views are written (see Liberty timing views). The check runs at the end of ``make views`` and alone as ``make views-edges``. ``make views-bad`` also runs it on a copy of the typical shift view whose ``line_clk_out`` ``rising_edge`` arc has a fall table again, and on a copy of the slow ``line_a`` view whose ``frm_data[5]`` rise table counts 20 fF of load twice, and passes only when it fails on exactly that table in each.

Hand-off package
----------------

At block freeze the chip team takes the block as one folder, which ``make handoff`` collects from the results of one ``make signoff`` run. Apart from the manifest, every file is a copy of what the flow or ``make views`` wrote.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``dftx.odb``
     - the routed OpenROAD database, the flow's final database
   * - ``dftx.def``
     - its DEF, as the flow wrote it beside the database (written from the database when the flow's is missing or older)
   * - ``dftx.gds``
     - the layout, as streamed by the flow
   * - ``dftx.lef``
     - the LEF abstract with its antenna areas
   * - ``dftx_<mode>_<corner>.lib``
     - the nine Liberty views
   * - ``dftx.v``
     - the final netlist
   * - ``dftx_<corner>.spef``
     - the parasitics of the three corners
   * - ``dftx_slow.sdf``, ``dftx_fast.sdf``
     - the delays that the flow writes from the slow and fast SPEF, as used by the gate-level simulations
   * - ``dftx_<mode>.sdc``
     - the constraints of ``line_a``, ``line_b`` and ``shift``, each with the common and crossing files written in place, so that every clock, budget and exception comes with the comment that gives its reason
   * - ``MANIFEST.txt``
     - the size and SHA-256 of every other file, the commit and whether the tree was clean, the run's name, and the sign-off verdict

The package is built after ``make signoff`` has passed, in the same clone, with the name of the run's record in ``RUN``::

   make handoff RUN=NAME

The target reads ``build/flow`` and ``build/views`` (``VIEWS_FLOW``, ``VIEWS_DIR``) and writes ``build/handoff`` (``HANDOFF_DIR``). It rebuilds nothing and stops when ``make views`` would rebuild a view, or when the flow's netlist, GDS, SPEF or SDF is older than the final database, so that every file describes one layout. ``RUN`` names the run in the manifest and is ``unnamed`` when it is not given. The sign-off line is the last verdict in ``build/signoff.log``, with the log's time and whether it was written after the database. The commit and the tree state are those of the checkout that runs ``make handoff``, so a release package is written from a clean clone. A received package can be checked again with ``checks/handoff_manifest.py check``, or file by file with ``sha256sum`` against the manifest.

``make handoff`` ends with three checks on the package folder, and fails if any of them fails:

- the views' consistency check described above, on the package's own files
- the package check (``checks/handoff_manifest.py check``), under which every file must be present and not empty and must match the manifest's size and SHA-256, and the folder may hold no other file
- the pin table check, under which the pin table of these notes must equal the table generated from the packaged database

``make handoff-bad`` runs the same checks on three bad inputs, and passes only when each fails on what its input changes: a copy of the package without ``dftx_fast.sdf`` and with an empty ``dftx_shift.sdc``, the package's LEF without the antenna statements of ``smp_valid``, and these notes with ``smp_valid`` moved 10 um in the pin table.

Release 1.1
-----------

Release 1.1 is a functional ECO on release 1.0's layout (timing acquisition, antenna repairs), built by ``make eco1-final`` into ``build/eco1``, and declared at commit b5ac7e5 (run 33). Its package is collected by ``make eco1-handoff RUN=NAME`` from ``build/eco1`` and ``build/views_eco1`` into ``build/handoff_eco1``, with the same files and checks as above and one more file, ``view_changes.rst``: the list of what changed for integration against release 1.0, which ``checks/view_changes.py`` writes from the two releases' views (``make eco1-view-changes``). On run 31's layout, as built again by the clean clone's ``make signoff`` of run 33, that list gives:

- Ports: the same pins, shapes and directions. ``scan_in[4]`` gains a diffusion area of 2.0154 um2 (the antenna diode on its net).
- Constraints: the three SDC files are unchanged.
- Timing: ``rst_n``'s setup against the line references rises by 0.43 ns at the slow corner, since the new registers' resets load its buffers; frame bus output arcs move by up to 0.12 ns either way; scan input setup by up to 0.11 ns (``scan_in[6]``) and ``scan_en`` by 11 fF. The shift mode's ``line_clk_out`` arc from ``scan_clk`` moves because its fall table is one that no path reaches (see Liberty timing views). In both released packages, ignore that table and the ``line_clk_out`` rise table of every ``falling_edge`` arc from ``scan_clk``. Views built by the current ``make views`` no longer have them.

Release 1.2
-----------

Release 1.2 changes no function and no port. It places release 1.1's ECO cells again, for setup margin, and adds spare cells. It is built by ``make eco2-final`` into ``build/eco2``, and declared at commit 52cd4a6 (run 39). Its package is collected by ``make eco2-handoff RUN=NAME`` from ``build/eco2`` and ``build/views_eco2`` into ``build/handoff_eco2``, with ``view_changes.rst``, the changes against release 1.1 (``make eco2-view-changes``, which fails on any port change), and ``spares.txt``, the list of spare cells.

The packages of releases 1.0 and 1.1 were collected again from run 39's results at the same commit (``make handoff`` and ``make eco1-handoff``). Their layouts are those first handed over, and their views keep only reached edges and count the output load once (see Liberty timing views).

On release 1.2's layout (``make eco2-view-changes`` in run 39, views of both releases built by the same script) that list gives:

- Ports: none changed. The abstract's size and all 89 pins, with their shapes and antenna areas, are as in release 1.1.
- Constraints: the three SDC files are unchanged.
- Timing: 70 table values moved by 10 ps or more and 917 by 1 to 10 ps, of 1,890 tables. The largest is ``rst_n``'s setup against ``line_ref_a``, from 1.448 to 1.836 ns at the slow corner. It is the release of the line clock mux's reset synchronizer, through ``fanout16628``, a buffer of the functional ECO that drives the line clock mux's reset synchronizers and the ECO's mux ``eco1_0``. The re-placement moved both, and the buffer's output net grew from 0.143 to 0.205 pF. The arc keeps more than 10 ns against its bound of one ``line_ref_a`` period (runs, Release 1.2, The rst_n setup change of the views). Frame bus and ``scan_out`` arcs move by under 20 ps, and scan input setup falls by up to 75 ps (``scan_in[5]``).

Release 1.3
-----------

Release 1.3 is a new layout from the RTL, with the mends of design review R8.1 to R8.4 and the two mends of the timing loop (the slip margin and the trim of ``s``), and it is declared from run 48. Its package is collected by ``make handoff RUN=NAME`` as in Release 1.0 above, with ``spares.txt``. Against release 1.2:

- Ports: the same 89 pins with the same names and directions. The die is 2,351.16 x 1,175.58 um, 7.56 um wider and 3.78 um taller than in the superseded first layout of release 1.3, because the floorplan is sized from the cell area, which the timing ring's new registers raise. The pins move with the die's edges. ``core_clk``'s pin lies at 901.440 um on the north edge, because the flow places it over the core clock's sinks. Every pin is where the pin table gives it, which was written from run 48's database (``make pin-table``); the pins were not compared with release 1.2's abstract.
- Constraints: in ``line_a`` and ``line_b`` the closed side's gate latch output is held by case analysis, and the latches' resets are bounded as the flops' resets are. The port budgets are unchanged.
- Timing: every table is new. No change list against release 1.2 was made, because release 1.2's views were not built again. The scan chains hold 799 to 801 flops (Test).
- The line clock multiplexer's new gate latches open while their reference is low. Left free in a timing session, they give a false path from a falling reference edge through the latch to ``line_clk_out`` and the line tree. The line modes' view sessions hold the selected side's latch open, as in steady operation, so the ``falling_edge`` arc of ``line_clk_out`` has a fall table only, timed from the reference itself, and the reference's ``max_clock_tree_path`` is the latency that the flat analysis gives. Views built before this change carry those tables and that latency up to 0.48 ns late, so take the line views of the current package. The rising-edge arcs, which the frame bus is timed against, are unchanged.

Spare cells
~~~~~~~~~~~

Release 1.3 holds 102 clusters of spare cells (1,124 cells) for fixes in the metal layers alone (DFTX block specification, Spare cells). Each cluster of the grid holds one each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_1``, two ``sg13g2_inv_1`` and the ``sg13g2_tielo`` that holds their inputs. The ``filter`` cluster beside the timing loop filter, at about (844, 379) um, holds six NAND2, four NOR2 and two inverters. ``spares.txt`` in the package (``build/flow/spares.txt``) lists every spare with its cluster, name, master and placed centre in um. Every logic cell is within 110 um of a cluster's placed centre.

A metal-only change is written as a patch netlist, which is one Verilog module of kit cells whose nets carry the database's names:

.. code-block:: verilog

   module dftx_metal_trial;
     wire trial_pair_middle;
     wire trial_pair_out;

     sg13g2_inv_1 trial_inverter_1 (.A(_078732_), .Y(trial_pair_middle));
     sg13g2_inv_1 trial_inverter_2 (.A(trial_pair_middle), .Y(trial_pair_out));
     sg13g2_sdfrbpq_1 \gen_channel[0].u_fifo.read_pointer[5]$_DFFE_PN0P_ (.D(trial_pair_out));
   endmodule

A cell with a new name takes the nearest free spare of its master, and a cell that exists is given with its own master and has the listed pins moved. ``eco/metal_change.tcl`` binds the spares, takes their inputs off the tie, routes the touched nets again and stops if any cell or fill cell moves or if a route breaks the antenna rule. Such a change leaves every base layer as it is, and its sign-off configuration keeps ``base_layers`` in its frozen table (runs, Release 1.2, run 37).

Three limits apply to every such change:

- A spare flip-flop is on no scan chain and no clock tree. Its clock must come from a leaf of the tree beside it, where it adds an unbalanced sink, and it stays out of scan unless the change also splices it into a chain.
- The tie cell gives only a 0. A constant 1 is taken from a spare inverter.
- Spares give no new ports and no routing room beyond what is free. A change larger than a few clusters needs the base layers.

Known limits and open items
---------------------------

The following affect the chip. The project's full list of open items is kept with the block's run records.

- After each reset or restart a channel's decided constellation can be turned by 90, 180 or 270 degrees (see Reset).
- In release 1.3's reference model, one of 80,000 channels drawn within the input conditions (``DSP_WIDTH`` 10) did not lock within the 1,500 symbols that the requirements allow: a 256-QAM channel at 7.06 Msym/s whose carrier phase acquisition left 4.9 degrees off. On the sample bus the RTL locked the same draw (DFTX reference model, Drawn channels).
- A new ``INCREMENT`` reaches a running channel only from its next symbol interpolant, as the interface note states, which can be up to one symbol period after its slot.
- The block has no fill (see Supplies).
- The kit's antenna deck passes on the GDS. A stricter reading of it, in which a diode excuses only the net it sits on, marks three nets of run 20's layout: the core clock tree leaf that reaches the write clock pin (A_CLK) of SRAM 0, at a ratio of 249.2 against 200 on the SRAM's gates near (1,453, 973) um, and two logic nets at 200.6 and 200.7. The flow puts antenna diodes on the SRAMs' signal pins but not on their clock pins. In release 1.1's layout (run 31) none is marked: the two logic nets have diodes beside the marked pins, and the third marker, which a trace of its gates through the SRAM's layout puts on SRAM 0's ``A_ADDR[1]`` and not on its write clock, is cleared by a buffer beside that pin that now drives it alone.
- The core clock's insertion is up to 2.12 ns at the slow corner in release 1.3 (Boundary timing). The chip's tree must balance ``core_clk`` against the channelizer's registers with those latencies.
