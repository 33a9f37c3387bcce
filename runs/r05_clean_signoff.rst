====================================================
Run r05: rebuilt clock trees, clean full sign-off
====================================================

Run r05 is one ``make signoff`` from a fresh clone with an empty ``build/``, at 4 threads, at
commit ``021b48a``. It takes up the misses of r04: scan-shift hold and the ``scan_clk`` port
skew, slew on ``test_mode``, clock-pin slew at tt, the ECO passes that detailed routing stopped,
and the clock insertion delay. The sign-off figures are in ``runs/signoff.csv``.

Clock trees
-----------

The r04 report showed the ``hclk`` registers about 1.7 ns late in scan shift (review case T2),
the divided trees 0.58 ns late in shift (T3), the dividers clocking 4 ns ahead of the registers
behind them in their chain (T5), 1,231 register clock pins over 150 ps at tt, all behind clock-gate
copies of 14 to 16 registers (T10), and 1,247 test-enable pins with up to 8.7 ns of slew (T11).
Each change below was judged at placement with estimated wires at ss, first on the r04 placement
and then on this run's own.

The latest tap before balancing sets every tap's latency, since the balance lifts the others to
it. In r04 the latest divided taps were six ``clkinv_16`` stages deep: side branches toward
nearer taps loaded the nets on the way, and every 0.2 pF of them cost a stage. With twice as many
gate copies (10 registers each instead of 16) the load rose further. The trunk now gives a long
side branch its own ``clkbuf_16`` where it is shorter than the main branch by at least one
repeater spacing (T12).

.. list-table:: Latest tap before balancing, r04 placement, ss, estimated wires (ns)
   :header-rows: 1
   :widths: 58 21 21

   * - Tree
     - ``clk_mem``
     - ``clk_bx``
   * - r04 tree: gates of 16, taps of 16, stages of 0.2 pF or 800 um
     - 4.45
     - 3.39
   * - gates of 10 within 70 um, taps of 12, side branches driven, 0.2 pF or 800 um
     - 4.15
     - 3.69
   * - the same, 0.12 pF or 800 um
     - 3.98
     - 3.62
   * - the same, 0.12 pF or 500 um (this run)
     - 3.92
     - 3.48
   * - the same, 0.08 pF or 400 um
     - 4.23
     - 3.58
   * - 0.12 pF or 500 um, every long side branch driven (no length rule)
     - 4.34
     - 3.77

On this run's placement, 0.2 pF or 800 um gave 4.10 and 3.70 ns against 3.87 and 3.49 ns for
the chosen settings. The ``clk_bx`` column is before the delay chain, which then lifts ``clk_bx``
to the divided mean.

Two faults of the first attempts were found at this stage. The muxes' test inputs still hung on
the ``clk_bx`` root while the taps were balanced, and the long wire to the ``hclk`` mux made the
root buffer take 0.71 ns; the inputs are now free until their own chains are built. A lockup
latch ahead of the dividers made a half-period path into them in func (-0.187 ns at ss); the
chain now enters the dividers without one.

Routing
-------

Global route had no congested gcell. Repair on the guides left setup at +0.102 ns, the antenna
diodes and jumpers of the next step took it below zero, and a second setup repair after them
brought it to +0.064 ns. Detailed routing ended with 0 router markers, and three rounds of antenna
repair took the antenna nets from 63 to 11, 4 and 1, with 6,632 diodes. Utilization is 48.01%
without fill. The routed track use, drawn afterwards from this run's ``route.def`` by
``flow/routing_map.py``::

  routed track use per 20 um tile, highest signal layer of each tile
  under 50%        21564 tiles   94.7%
  50 to 70%         1179 tiles    5.2%
  70 to 85%           33 tiles    0.1%
  85% and over         0 tiles    0.0%

.. image:: images/r05_routing_map.png
   :width: 45%

ECO stage
---------

The functional pass at ss found 896 slew and 42 capacitance misses on the extracted wires, with
setup at +0.020 ns and hold at +0.258 ns. Its detailed route stopped once more on a pin without
access, on a net that the pass did not touch::

  [ERROR DRT-1231] Pin u_regs.g_phi\[6\].high_q\[0\]$_DFF_PN1_/SCE does not have access point

A second ``detailed_route`` in the same session began to route the whole block again (12,004
violations in its second iteration), so the run was stopped there. The stage now notes such pins
and runs the pass again in a new session, which also reroutes their nets. ``make signoff`` then
went on from the ECO stage, since no earlier stage's inputs had changed, at commit ``e5f452d``::

  func at slow: done      59 cells, 127 nets (one noted for access), second attempt, 0 markers
  shift at slow: done     hold -0.706 ns before, 27 buffers, 0 markers
  func at fast: done      nothing to repair (hold +0.036 ns)
  shift at fast: done     nothing to repair (hold +0.035 ns)
  antennas: done          5 gate pins to 0 with 16 diodes in two rounds, 0 markers

The functional pass repaired slew with ``repair_design`` on extracted parasitics. The nets that it
created have no wires in the SPEF, so it sized them as if they had none (EST-0027), and a
``clkbuf_1`` (``wire13832``) came to drive 0.28 pF. That cost 0.8 ns on seven bank-write paths::

  timing at ss_100C_1v60, mode func, final.odb  setup WNS  setup TNS  failing
  clk_mem                                          -0.774     -2.671        7

The ECO now gives ``repair_design`` placement estimates and reads the extracted wires again after
it, and each pass that changes the database is extracted and timed again (``flow/eco_check.tcl``).
A pass that leaves setup or hold below zero and below its figure from before is dropped, and the
stage keeps the database from before it. On this run's functional pass the check reports setup
``0.020 to -0.758 ns`` and fails; on its shift pass it reports hold ``-0.706 to 0.060 ns`` and
passes. The revised functional pass was then run by hand on this run's routed database, with the
check after it. On placement estimates ``repair_design`` found only 4 slew and 3 capacitance
misses, against 896 and 42 on the extracted wires, so it repaired little: 8 cells and 16 nets, in
two attempts (the same pin without access), with 0 markers, and setup and hold unchanged at
+0.020 and +0.258 ns. The electrical misses that only extraction shows still need a repair that
sizes new nets on real wires. The changes have not been through a full run yet.

Timing and trees
----------------

Routed timing with extracted parasitics (``flow/timing.tcl``) on the final database::

  timing at ss_100C_1v60, mode func      setup WNS    hold WNS
  clk_bx                                    0.075       0.257
  clk_mem                                  -0.774       0.379
  clk_out                                   2.337       0.658
  hclk                                      3.717       0.426
  timing at ff_n40C_1v95, mode func         3.111       0.036
  timing at ss_100C_1v60, mode shift        8.141       0.060
  timing at ff_n40C_1v95, mode shift        8.572       0.035

Clock check on the final database (``make check-clocks``), func at ss::

  tree          sinks    min ns    max ns   limit   skew ns   limit   status
  clk_bx         6733     3.577     4.009     3.5     0.432    0.60   FAIL
  clk_mem        1254     3.549     3.943     4.0     0.394    0.60   ok
  clk_out         141     3.889     4.144     4.0     0.256    0.60   FAIL
  hclk            746     1.782     2.200       -     0.418    0.60   ok
  clk_bx/clk_mem     1552     0.373    0.40   ok
  clk_bx/clk_out      284     0.445    0.40   FAIL

.. list-table:: Clock figures at ss, func, routed (ns)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r04
     - r05
   * - ``clk_bx`` insertion, latest
     - 4.68
     - 4.01
   * - ``clk_mem`` insertion, latest
     - 4.73
     - 3.94
   * - ``clk_out`` insertion, latest
     - 4.58
     - 4.14
   * - ``clk_mem`` skew
     - 0.76
     - 0.39
   * - ``clk_bx``/``clk_mem`` at crossings
     - 0.52
     - 0.37
   * - ``clk_bx``/``clk_out`` at crossings
     - 0.34
     - 0.45
   * - ``hclk`` in shift, against ``clk_bx``
     - 1.7 later
     - 0.6 to 1.0 later

In shift the ``hclk`` registers still clock late: at placement their chain matched ``clk_bx``
(3.65 to 4.02 ns against 3.65 to 4.00 ns), but the routed wire from the pin's ``clkbuf_16`` to
the ``hclk`` mux, 1.3 mm away, is slower than its estimate. The shift pass of the ECO stage
repaired the hold misses that follow at ss (27 buffers) and none were left at ff, but six remain at
tt, where no pass runs.

Own checks
----------

All ran in ``make signoff`` on the final netlist: the floorplan check and its failing case (10
misses, as expected), the scan flush (all 8 chains pass, with the dividers inside chain 0; the case
with one chain a flop short fails), the four-state reset check on the RTL and the netlist (no
unknown control output in 5,006 ``clk_bx`` cycles) and its failing case, and the clock check
(over target as above) and its failing case.

Sign-off
--------

``signoff run signoff/ludvika_rtag.toml`` ran every check in both modes at every corner::

  PASS  design size structure equiv crossings grid placement coverage bench parasitics corners
        macros routing rtl power exceptions constrained sdc ir lvs gatesim mutants drc goals
  FAIL  antenna      the layout passes; the pending row from r04 has nothing under it
  OPEN  slack        setup/func/ss -0.776 ns (7 endpoints), slot_hit[17] to bank 3 lane 1 data;
                     hold/shift/tt -0.020 ns (6 endpoints), haddr[11] to u_regs.addr_q[11]
  OPEN  electrical   slew at ss: 271 pins over, worst 5.24 ns at place10225/A; capacitance at
                     ss: 19 pins over, worst 283.6 fF at wire13832/X (81.5 fF)
  OPEN  clocks       tree/func, tree/shift: clk_bx drives 3 registers with no tree between

  SIGNOFF FAIL ludvika_rtag (not signed off): 24 passed; failed: antenna; open: slack, clocks,
  electrical

Clock-pin slew at tt is 128 ps (r04: 205 ps), and the ``scan_clk`` port skew at ss 1.03 ns
(r04: 1.65 ns), both within their limits. Static IR drop is 0.04% (0.69 mV), power 125.8 mW on
the workload run, cell area 492,122 um2, 3.05 m of wire.

Causes and next fixes
---------------------

- The tree check: r05 dropped the buffer between the pin and the dividers, which r03's sign-off
  had already asked for. It is back after r05 (commit ``6b3f27d``) and costs about 0.2 ns on both
  trees at placement.
- Setup at ss and most of the slew and capacitance misses: the ECO's ``repair_design`` without
  wire estimates. Fixed after r05 as described above, with a check that drops a harmful pass.
- Shift hold at tt: the ``hclk`` test chain is to be set on routed wires, or the shift pass is to
  run at tt as well.
- Insertion: ``clk_bx`` and ``clk_out`` are 0.5 and 0.14 ns over at ss, and the pin buffer adds
  about 0.2 ns. The farthest taps are bank write sides in two far corners, eight stages from the
  mux.

A flow script must not be edited while a stage runs it: OpenROAD reads the script as it goes, and
a stage in the working build stopped with STA-0341 after detailed routing when ``flow/route.tcl``
changed under it. Clean runs use a clone of their own.

.. image:: images/r05_route.png
   :width: 60%
