=====================================================
Run r01: first synthesis and placement at 40 slots
=====================================================

The first synthesis of the whole block, at the planned ``REGION_SLOTS`` of 40, was carried
through floorplan, power grid, scan swap, global and detailed placement with ``make place``
(flow of this repository, 4 threads). Its purpose was to count cells and set the slot count.

Cell count
----------

Flat synthesis gave 26,751 standard cells, of which 8,211 are flip-flops and 90 are clock gates,
against the planned 35,000. A hierarchical pass of the same RTL (``flow/synth_units.tcl``) gave
these counts by unit. They add up to more than the flat count because flattening shares logic
across unit boundaries.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_regions`` (region table and matcher, 40 slots)
     - 10,485
   * - ``u_packer`` (packer and 16-word output FIFO)
     - 7,759
   * - ``u_towers``
     - 3,527
   * - ``u_hits``
     - 2,894
   * - ``u_counters``
     - 2,597
   * - ``u_regs``
     - 2,535
   * - ``u_apply``
     - 1,472
   * - ``u_clocks``
     - 49

The region slots cost about 166 cells each, close to the bit-level figure of about 200 and half
of the plan's 400. The cluster finder came out at 1,200 cells against 5,000 planned, because it
compares each arriving tower with its earlier neighbours instead of buffering 3x3 windows.

Decision
--------

``REGION_SLOTS`` is set to 52, the largest value the requirements accept, since 40 slots fall
about 8,000 cells short and 52 add only about 2,000. The block stays short of 35,000 cells. No
logic is added to reach the planned size, and no function is cut.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization over the L core at the floorplan (cells, taps, macros)
     - 44.67% (target 45%)
   * - Utilization after placement
     - 46.12%
   * - Scan chains
     - 8 chains of 1,026 to 1,027 flops, 3 lockup latches

Setup at ``ss_100C_1v60`` after placement, ideal clocks, 5% derate and the specification's
uncertainty (``flow/report.tcl``)::

  group             WNS ns     TNS ns  failing   WNS of period
  clk_bx             2.083      0.000        0    20.5 %
  clk_mem            1.186      0.000        0     5.8 %
  clk_out            3.386      0.000        0     8.3 %
  out_clk           14.258      0.000        0    35.1 %
  hclk               7.175      0.000        0    35.9 %
  asynchronous       5.079      0.000        0
  path delay         5.312      0.000        0

The worst ``clk_bx`` path runs from the ``bx_sync`` port to the crossing counter. The worst
``clk_mem`` path is a scan shift path through a lockup latch into a bank address register, which
the functional mode still times; the worst functional ``clk_mem`` path has 1.767 ns of slack.

Misses and open points
----------------------

- 176 SRAM address and mask pins that switch had 0.065 to 0.093 ns of slew at ss against the
  macros' 0.04 ns limit, with an inverter pair beside each pin.
- The write-port clock pins of the far lanes are 2.7 to 3.0 mm from the dividers, because each
  macro has its two clock pins at opposite corners. The plan's 2.3 mm holds for the read-port pins
  (at most 1,673 um).
- Synthesis used isolation cells of the ``lpflow`` family as plain gates. They are barred from the
  next run on.

.. image:: images/r01_place.png
   :width: 60%
