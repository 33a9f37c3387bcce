==============================
Ludvika-RTAG integration notes
==============================

Ludvika-RTAG is delivered as one hard block, ``ludvika_rtag``, for the chip's top level. This
guide tells you what the hand-off contains and how to place, power, clock and time the block.
The ports and their behaviour are specified in the *Ludvika-RTAG interface*, and the design
itself in the *Ludvika-RTAG specification*.

The block is not signed off. The sign-off command passes on the final layout, but the clock
insertion delay from the ``clk_bx`` pin exceeds its limit at the slow corner, 4.23 ns against
3.5 ns in run r10. Base the top-level clock on the figures given below.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the final database. ``make
signoff`` runs it after the full flow.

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
     - timing models at ``ss_100C_1v60`` and ``ff_n40C_1v95``, on extracted parasitics with
       propagated clocks
   * - ``final_slow.spef``, ``final_fast.spef``
     - extracted parasitics of the block
   * - ``ludvika_rtag_func.sdc``, ``ludvika_rtag_shift.sdc``
     - the block's constraints in each mode
   * - ``ludvika_rtag_bus_slow.txt``, ``ludvika_rtag_bus_fast.txt``
     - worst output-bus paths against ``out_clk`` at the pin, as the block's sign-off times them
   * - ``ludvika_rtag_scan_chains.txt``
     - the flops of each scan chain in shift order, one line each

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
position to its last, with bus bits in ascending order. The abstract gives every pin's exact
position.

.. list-table:: Pin order by edge (run r10's abstract)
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

Static IR drop inside the block is 0.69 mV (0.038% of 1.8 V) on the workload run of r10, with
each rail fed at its met5 pins. The 2.5% limit is for the whole path from the chip's pads, so the
top level may use the rest of it. The block draws about 126 mW at the typical corner on the
workload (72 mW in the macros), an estimate because the SRAMs have a typical view only.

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
     - AHB-Lite clock, asynchronous to ``clk_bx``

``clk_mem`` (``clk_bx`` divided by two) and ``clk_out`` are made inside the block and do not
appear at its pins except as ``out_clk``. From the ``clk_bx`` pin the block's registers see
``clk_bx`` 3.75 to 4.23 ns later at ss (r10), so a top-level register that talks to the block
should receive ``clk_bx`` with about that much delay, or its paths will carry the difference.
``out_clk`` leaves its pin 4.57 ns after the ``clk_bx`` edge at ss and 1.65 ns after at ff,
without derates (run r12).
``hclk`` reaches its registers 1.78 to 2.20 ns after its pin at ss.

``rst_n`` and ``hresetn`` assert asynchronously and are released through synchronisers inside
the block. Their minimum lengths and what each clears are given in the interface, section
Resets. Hold ``test_mode`` and ``scan_en`` at 0 in functional use.

Timing model
============

The two Liberty models give each port's timing from its clock pin, with the block's clock tree
included, each at the late values of its own corner. Use the slow model for setup and the fast
one for hold. OCV derates are not in the models, so add your own.

The output bus is launched and captured by ``clk_out`` inside the block. The model declares
``out_clk`` as ``clk_bx`` divided by four (a ``generated_clock`` group), gives ``out_clk`` and
every bus output an arc from ``clk_bx``, and gives ``out_ready`` setup and hold against
``clk_bx``. A tool that does not read ``generated_clock`` groups, OpenSTA among them, needs the
clock and the edge relation written out, for example::

  create_generated_clock -name out_clk -source [get_pins u_rtag/clk_bx] -divide_by 4 \
      [get_pins u_rtag/out_clk]
  set_multicycle_path -setup -start 4 -from [get_clocks clk_bx] -to [get_clocks out_clk]
  set_multicycle_path -hold -start 3 -from [get_clocks clk_bx] -to [get_clocks out_clk]
  set_multicycle_path -setup -end 4 -from [get_clocks out_clk] -to [get_clocks clk_bx]
  set_multicycle_path -hold -end 3 -from [get_clocks out_clk] -to [get_clocks clk_bx]

The multicycles are needed because the bus arcs start at every ``clk_bx`` edge in the model,
while the block launches the bus only on the edges where ``clk_out`` rises. The bus reports
in the hand-off give the same paths as the block's sign-off times them. The bus arcs are single
values at the block's own 20 fF load, not tables.

The SRAMs have a typical view only, and the constraints derate them by 10%. Every figure in the
models that passes through an SRAM is therefore an estimate.

Test
====

In scan shift ``test_mode`` and ``scan_en`` are 1, and every clock of the block, ``hclk``
included, comes from the ``clk_bx`` port at 40 ns. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``, 1,106 or 1,107 flops each (8,853 in all, run r10), and
``ludvika_rtag_scan_chains.txt`` lists their order. Where a chain passes from one clock tree to
another it goes through a lockup latch, which adds no shift cycle. Inputs and outputs in shift
have 10 ns of budget each way against ``scan_clk``.
