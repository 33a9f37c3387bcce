=============================================
Run r10: test clock wire away from the trunks
=============================================

Run r10 is ``make signoff`` at commit ``d6be46e``, with ``signoff/pending`` holding only the
``clock_insertion`` row, started from run r06's placement. It carries every change of runs r07 to
r09 and one more: the test clock wire to the ``hclk`` mux follows a least-cost path on the trunks'
grid, in which a grid cell beside a trunk costs four times a free one, so that the wire crosses
the trunks but does not run along them. In r08 and r09 the straight wire took the channel of the
``clk_mem`` trunk to bank 3.

Results
-------

The path is 2,100 um long, against 1,860 um straight, with three repeaters at (1285, 1629),
(1025, 1869) and (1046, 2347). It runs west through the central band and north through the
channel between the two tower maps. The functional trees came back to their r07 figures, and
both crossings are within their limit again:

.. list-table:: Project's clock check, func at ss (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r07
     - r09
     - r10
   * - ``clk_bx`` earliest to latest
     - 3.785 to 4.210
     - 3.762 to 4.188
     - 3.753 to 4.230
   * - ``clk_mem`` earliest to latest
     - 3.798 to 4.220
     - 3.807 to 4.368
     - 3.750 to 4.145
   * - ``clk_out`` earliest to latest
     - 4.009 to 4.184
     - 4.154 to 4.361
     - 4.030 to 4.216
   * - ``clk_bx``/``clk_mem`` crossings
     - 0.382
     - 0.545
     - 0.334
   * - ``clk_bx``/``clk_out`` crossings
     - 0.273
     - 0.461
     - 0.307

At ff every tree is within 0.24 ns and the crossings within 0.22 ns. The insertion limits
(3.5 ns for ``clk_bx``, 4.0 ns for the divided clocks) are still missed, for the cause that the
specification's clock section gives. In scan shift the ``hclk`` tree arrives at 4.184 to 4.560 ns
against 3.753 to 4.230 ns for ``clk_bx``, about 0.3 ns later than in r08, because the path is
longer.

Routing: the repair on the guides found 283 slew and 70 capacitance violations and inserted 225
buffers, and 35 more after the diodes. Global route had no congested gcell, and detailed routing
ended with 0 markers, 3 antenna nets and 6,262 diodes, at 48.05% utilization. ECO stage::

  func at slow     before: setup 0.204 ns, hold 0.270 ns, 12 slew and 1 capacitance misses
                   6 drivers upsized, after: 0 slew and 0 capacitance misses
  shift at slow    hold -0.175 to 0.024 ns, 9 cells
  func at typical  hold 0.140 ns, nothing to repair
  shift at typical hold -0.032 to 0.021 ns, 9 cells
  func at fast     hold 0.047 ns, nothing to repair
  shift at fast    hold 0.011 ns, nothing to repair
  antennas         3 gate pins to 0 with 6 diodes, 0 markers

.. image:: images/r10_routing_map.png
   :width: 45%

The sign-off command passed every check::

  PASS  electrical   19 of 19 items passed
  PASS  slack        48 of 48 items passed
  PASS  clocks       19 of 19 items passed
  SIGNOFF PASS ludvika_rtag: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, run r10
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Setup, func, ss
     - +0.200 ns
   * - Hold, func, at ss / tt / ff
     - +0.311 / +0.150 / +0.046 ns
   * - Hold, scan shift, at ss / tt / ff
     - +0.076 / +0.021 / +0.011 ns
   * - Worst capacitance, ss
     - 26.15 fF against 29.31 fF (``_20116_/Y``)
   * - ``scan_clk`` port skew, ss
     - 0.464 ns (limit 1.2)
   * - Clock-pin slew, tt
     - 125.78 ps (limit 150)
   * - Static IR drop
     - 0.038% (0.69 mV), vccd1
   * - Power on the workload run, tt
     - 125.9 mW (71.7 mW in the macros)
   * - Wire
     - 3.06 m, 353,925 vias, 0 router markers, 0 DRC markers

The project's floorplan check, the scan flush of all eight chains and the four-state reset check
passed. ``make signoff`` failed on the project's clock check alone, for the insertion delay, so
the block is not signed off. The hold margin in scan shift at ff (+0.011 ns) is the smallest of
the run, on AHB inputs into ``u_regs``, whose tree in shift arrives after ``clk_bx``.
