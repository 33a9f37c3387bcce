==============================
Ludvika-RTAG integration notes
==============================

Ludvika-RTAG is delivered as one hard block, ``ludvika_rtag``, for the chip's top level. This
guide tells you what the hand-off contains and how to place, power, clock and time the block.
The ports and their behaviour are specified in the *Ludvika-RTAG interface*, and the design
itself in the *Ludvika-RTAG specification*.

In run r42, release 1.3, the sign-off command passed every check (SIGNOFF PASS), and so did every
check of the project's own, the clock insertion and skew check included. Base the top-level clock on
the figures given below, which are from run r42 unless stated. The ports and the port budgets are
the same as in release 1.2.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the final database and then reads
them back as the top level will (``make handoff-check``). ``make signoff`` runs it after the full
flow. Set ``HANDOFF_DB`` to take the views from another database.

.. list-table:: Views
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``ludvika_rtag.gds``
     - layout with the standard cells and both SRAM macros streamed in
   * - ``ludvika_rtag.lef``
     - abstract: pins, supply pins and obstructions over the L only
   * - ``ludvika_rtag.v``
     - gate-level netlist without fill, tap and decap cells, scan chains stitched
   * - ``ludvika_rtag_slow.lib``, ``ludvika_rtag_fast.lib``
     - timing models of mode ``func`` at ``ss_100C_1v60`` and ``ff_n40C_1v95``
   * - ``ludvika_rtag_slow.spef``, ``ludvika_rtag_fast.spef``
     - extracted parasitics of the block
   * - ``ludvika_rtag_func.sdc``, ``ludvika_rtag_shift.sdc``
     - the block's constraints in each mode
   * - ``ludvika_rtag_pins.txt``
     - every signal pin by edge in placement order, with its layer and centre
   * - ``ludvika_rtag_clocks_slow.txt``, ``ludvika_rtag_clocks_fast.txt``
     - clock insertion from the clock pins at each corner
   * - ``ludvika_rtag_bus_slow.txt``, ``ludvika_rtag_bus_fast.txt``
     - worst output-bus paths against ``out_clk`` at the pin, as the block's sign-off times them
   * - ``ludvika_rtag_scan_chains.txt``
     - the flops of each scan chain in shift order, one line each

The read-back builds a trial top in OpenROAD at each corner from the kit's LEF, the abstract and
that corner's model. The block is placed in R0 at (100, 100) um in a die 200 um wider and higher
than its bounding box, a placement blockage covers the notch, and every signal pin has a top-level
port of its own. The check compares the abstract with the model, the pin order and the floorplan,
applies the block's constraints to the top ports as described under Timing model, and fails on a
negative slack, on a port without a budget and on a port that the block times but the top cannot.
A second check reads the GDS with KLayout. It fails unless every pin rectangle of the abstract is
covered by a pin shape on the same layer and holds the pin's label, the prBoundary is the L of the
obstructions, and no drawn shape lies in the notch. ``make handoff-check-bad`` runs both checks on
an abstract with ``hit_valid`` moved 10 um along its edge and passes only when both report that
pin. The reports are written to ``build/handoff/check/``.

Outline and keep-out
====================

The block is an L in a bounding box of 3,100 x 2,900 um. The south-east notch, 1,400 um wide and
1,550 um high (x from 1,700 to 3,100 um, y from 0 to 1,550 um), belongs to the timing receiver.
The notch has no rows, cells, wires or grid of the block. The kit's technology LEF has no
OVERLAP layer, so the abstract keeps the bounding box as its ``SIZE``. Its obstructions cover
only the two arms, from the wells to met5, so your placer must be allowed to put the receiver
inside the block's bounding box, and no top-level signal crosses the arms. Place the block in
R0, since the pin sides below assume it.

Pins
====

Every signal pin sits at the die edge on a routing track. Pins on the west and east edges and on
the notch are met3 rectangles of 1.0 x 0.3 um, and pins on the north and south edges met2
rectangles of 0.14 x 1.0 um. Each group below is placed in the order listed, from its first
position to its last, with bus bits in ascending order. ``ludvika_rtag_pins.txt`` lists the pins
in this order with each pin's layer and centre, as the database holds them, and the hand-off
stops if the placed order differs from the groups. The read-back then checks the abstract
against that file.

.. list-table:: Pin order by edge (run r42's database, as in releases 1.1 and 1.2)
   :header-rows: 1
   :widths: 22 28 50

   * - Edge
     - Span (um)
     - Order
   * - notch, inner edge (x = 1,700)
     - y 1,460 to 1,520
     - ``bx_sync``, ``clk_bx``, ``rst_n``
   * - west (x = 0)
     - y 1,320 to 1,518
     - ``hit_ready``, ``hit_valid``, ``hit_data[0]`` to ``hit_data[31]``
   * - north (y = 2,900)
     - x 620 to 1,036
     - ``calo_valid``, ``calo_data[0]`` to ``calo_data[31]``
   * - north (y = 2,900)
     - x 1,140 to 1,516
     - ``hclk``, ``hresetn``, ``hsel``, ``hready``, ``hwrite``, ``htrans``, ``hsize``,
       ``hburst``, ``hprot``, ``haddr``, ``hwdata``, ``hreadyout``, ``hresp``, ``hrdata``
   * - east, upper arm (x = 3,100)
     - y 1,570 to 1,840
     - ``out_ready``, ``out_valid``, ``out_last``, ``out_mask[0]`` to ``out_mask[3]``,
       ``out_clk``, ``out_data[0]`` to ``out_data[127]``
   * - south, west arm (y = 0)
     - x 700 to 989
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to
       ``scan_out[7]``

The constraints drive every input from a ``sky130_fd_sc_hd__buf_4`` and load every output with
20 fF. Keep the top-level drivers and loads within these, or time the block again with yours.

Supplies
========

The supplies are ``vccd1`` and ``vssd1``, the names that the SRAM macros use. The block's supply
pins are its met5 straps: horizontal, 1.6 um wide, each net every 27.2 um, the two nets 13.6 um
apart, across the full width of each arm. The abstract obstructs met5 over the arms too, so the
chip's met5 straps must lie on these pins, at the same pitch and offset, to join them.

Static IR drop inside the block is 0.69 mV (0.038% of 1.8 V) on ``vccd1`` and 0.47 mV on ``vssd1``
on the workload run of r42, with each rail fed at its met5 pins. The 2.5% limit is for the whole
path from the chip's pads, so the top level may use the rest of it. The block draws about 138 mW at
the typical corner on the workload (72 mW in the macros), an estimate because the SRAMs have a
typical view only.

Clocks and resets
=================

.. list-table:: Clocks at the boundary
   :header-rows: 1
   :widths: 16 18 66

   * - Port
     - Period
     - Notes
   * - ``clk_bx``
     - 10.152 ns
     - bunch-crossing clock, on the notch's inner edge; in scan shift also the 40 ns scan clock
   * - ``out_clk``
     - 40.608 ns
     - output, ``clk_bx`` divided by four, forwarded with the output bus
   * - ``hclk``
     - 20.0 ns
     - AHB-Lite clock, any phase to ``clk_bx``; other periods are outside the interface

``clk_mem`` (``clk_bx`` divided by two) and ``clk_out`` are made inside the block and do not
appear at its pins except as ``out_clk``. From the ``clk_bx`` pin the block's registers see
``clk_bx`` 2.92 to 3.39 ns later at ss, so a top-level register that talks to the block should
receive ``clk_bx`` with about that much delay, or its paths will carry the difference. ``out_clk``
leaves its pin 3.86 ns (early) to 4.28 ns (late) after the ``clk_bx`` edge at ss. ``hclk`` reaches
its registers 2.03 to 2.41 ns after its pin at ss.

``rst_n`` asserts asynchronously and is released through a synchroniser in each readout domain
inside the block, so the chip's reset controller can release it at any time. Hold it for at least
16 ``clk_bx`` cycles (162 ns) with ``clk_bx`` running. ``hresetn`` is the AHB-Lite HRESETn: assert
it at any time, and release it synchronously to ``hclk``, because the register side takes it
without a synchroniser and leaves reset at the first ``hclk`` edge after the release. Its release
must meet the same 9 ns input budget as the other AHB-Lite inputs, and the block's constraints time
its recovery and removal against ``hclk``. Hold it for at least 8 ``hclk`` cycles (160 ns). What
each reset clears is given in the interface, section Resets. Hold ``test_mode`` and ``scan_en`` at
0 in functional use.

Timing model
============

The two Liberty models give each port's timing from its clock pin in mode ``func``, on extracted
parasitics with propagated clocks, so every arc includes the block's clock tree. Each holds the
late values of its own corner and no derates. Use the slow model for setup and the fast one for
hold. No model of mode ``shift`` is written.

``clk_mem`` and ``clk_out`` are made inside the block and have no pin. A model could give them
internal pins, but OpenSTA ignores ``generated_clock`` groups, and OpenROAD's network holds only
the pins of the abstract, so such a pin and every arc related to it are lost there. The models
therefore declare only ``out_clk`` as ``clk_bx`` divided by four, and every port whose
path starts or ends at a ``clk_mem`` or ``clk_out`` register has its arc from ``clk_bx``, with
the divider and the tree included. In run r42 these are the output bus, ``out_ready`` and the
scan ports whose chains end or start on the divided trees, 142 pins in all. A port bounded by
``set_max_delay -ignore_clock_latency`` alone (``rst_n``) has setup values without the
capture clock, so that the same bound at the top gives the block's own figure.

A tool that does not read ``generated_clock`` groups, OpenSTA and OpenROAD among them, needs
``out_clk`` and the edge relation of the bus written out. The bus arcs start at every ``clk_bx``
edge in the model, while the block launches and captures the bus only where ``clk_out`` rises.
``out_ready`` is captured by ``clk_out`` in the block, so it keeps that clock's uncertainty::

  create_generated_clock -name out_clk -source [get_pins u_rtag/clk_bx] -divide_by 4 \
      [get_pins u_rtag/out_clk]
  set_multicycle_path -setup -start 4 -from [get_clocks clk_bx] -to [get_clocks out_clk]
  set_multicycle_path -hold -start 3 -from [get_clocks clk_bx] -to [get_clocks out_clk]
  set_multicycle_path -setup -end 4 -from [get_clocks out_clk] -to [get_clocks clk_bx]
  set_multicycle_path -hold -end 3 -from [get_clocks out_clk] -to [get_clocks clk_bx]
  set_clock_uncertainty -setup 1.219 -from [get_clocks out_clk] -to [get_clocks clk_bx]

The port budgets of the block's constraints count from the mean arrival of each clock at the
block's registers. Your registers that exchange data with the block should therefore receive the
clock that much after its edge at the block's pin. The models carry these figures in a comment,
and ``ludvika_rtag_clocks_slow.txt`` and ``ludvika_rtag_clocks_fast.txt`` hold them as a table.
The ``min_clock_tree_path`` of ``clk_bx`` in the models is the divider registers beside the pin,
which clock no port, so do not balance against it.

.. list-table:: Clock insertion from the clock pin in ns (run r42's database)
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - Clock
     - ss earliest
     - ss mean
     - ss latest
     - ss late
     - ff earliest
     - ff mean
     - ff latest
     - ff late
   * - ``clk_bx``
     - 2.879
     - 3.156
     - 3.402
     - 3.572
     - 1.098
     - 1.206
     - 1.312
     - 1.377
   * - ``clk_mem``
     - 3.222
     - 3.506
     - 3.729
     - 3.924
     - 1.137
     - 1.265
     - 1.365
     - 1.437
   * - ``clk_out``
     - 3.263
     - 3.404
     - 3.617
     - 3.805
     - 1.180
     - 1.230
     - 1.318
     - 1.388
   * - ``hclk``
     - 2.218
     - 2.383
     - 2.517
     - 2.650
     - 0.839
     - 0.893
     - 0.954
     - 1.005

``clk_mem`` and ``clk_out`` count from the ``clk_bx`` pin, through the dividers. The earliest
and latest sinks include the SRAM clock pins, and the mean is over registers only. Each sink's
figure is the midpoint of its early and late arrival at its corner, without the 5% OCV derate, as
the sign-off command's own clock figures are. The column late is the late arrival of the clock's
latest sink, with the derate, which ``ludvika_rtag_clocks_slow.txt`` and
``ludvika_rtag_clocks_fast.txt`` also give, so that you can balance against either.

The models carry no derates, and the block's own sign-off covers its side of every budget with
its 5% OCV. Derate your own logic and tree, and not the block, for example with
``set_timing_derate -cell_delay -early 1.0 [get_cells u_rtag]`` and the same with ``-late``.
Derating the model again would add pessimism on the clock path that the bus shares with
``out_clk``, which the block removes and a model cannot. With the model derated as well, the
trial top missed hold on four bus outputs at ff by up to 0.026 ns. The bus arcs, ``out_ready``
and the other arcs added for the divided clocks are single values at the block's own 20 fF load,
not tables.

The read-back times every port in the trial top with the block's budgets in this way. Each
budget against a reference register goes on a virtual clock whose latency is the mean insertion,
derated as your tree would be. The table gives the worst slack of each port group at the top,
with the block's own figure on its layout in brackets, on run r42's database.

.. list-table:: Worst port slack in ns, trial top (block)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Ports
     - ss setup
     - ss hold
     - ff setup
     - ff hold
   * - hit port and ``bx_sync``
     - 1.908 (1.661)
     - 0.814 (0.604)
     - 4.258 (4.172)
     - 0.201 (0.121)
   * - calorimeter
     - 1.469 (1.217)
     - 1.144 (0.955)
     - 3.625 (3.529)
     - 0.405 (0.333)
   * - AHB-Lite
     - 5.423 (5.140)
     - 0.758 (0.755)
     - 8.687 (8.580)
     - 0.210 (0.207)
   * - output bus and ``out_ready``
     - 12.369 (11.981)
     - 0.649 (0.460)
     - 16.811 (16.726)
     - 0.154 (0.093)
   * - ``scan_in``, ``scan_out``
     - 2.175 (2.110)
     - 1.141 (0.896)
     - 5.093 (5.071)
     - 0.410 (0.329)
   * - ``rst_n``, ``hresetn``
     - 4.573 (4.172)
     - 1.795 (1.530)
     - 8.229 (8.079)
     - 0.661 (0.562)

Every top figure is higher because the block derates its own side of each path. The block's
output budgets count from the reference register's late arrival, while your tree is derated
early for capture. ``rst_n`` is also bounded
to a pin without a clock inside the block, which no arc of a model can hold. The models give each
arc one late value, which hold uses as well. ``scan_in[7]`` is captured by ``clk_mem`` in the
block, with 0.610 ns of setup uncertainty, and by ``clk_bx`` at the top, with 0.305 ns. Eighteen
inputs reach no register in the block (``calo_data[1:0]``, ``hburst``, ``hprot``, ``htrans[0]``
and eight ``hwdata`` bits) and have no path at either level, and ``test_mode`` and ``scan_en`` are
held at 0.

The SRAMs have a typical view only, and the constraints derate them by 10%. Every figure in the
models that passes through an SRAM is therefore an estimate.

Test
====

To enter test, set ``test_mode`` to 1 while ``rst_n`` and ``hresetn`` are asserted, release both
after their minimum lengths, and then apply ``scan_clk`` on the ``clk_bx`` port at 40 ns. The
clock muxes can pass a short pulse when ``test_mode`` changes, which the resets make harmless. ``scan_en`` at 1 shifts and at 0 captures one cycle.
With ``test_mode`` at 1 every clock of the block, ``hclk`` included, comes from the ``clk_bx``
port, the reset synchronisers pass ``rst_n`` straight through and every clock gate is open. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``, 1,278 or 1,279 flops each (10,225 in all, run r42), and
``ludvika_rtag_scan_chains.txt`` lists their order. Where a chain passes from one clock tree to
another it goes through a lockup latch, which adds no shift cycle. Inputs and outputs in shift
have 10 ns of budget each way against ``scan_clk``.
