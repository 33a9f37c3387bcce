==========================================
Run r11: trunk repeater rules, tree stage
==========================================

Run r11 is a set of seven trials of the clock stage alone (``flow/cts.tcl``) on run r06's placement,
which is also the placement of run r10, at commit ``795108b`` with the trunk rules changed as
listed below. Each trial is judged at the slow corner with estimated wires, by the latest tap
before balancing, because the balance lifts every other tap to it. No trial was routed or signed
off, and none of the changes was kept.

Diagnosis on run r10
--------------------

The latency of each routed sink at ss was split into its padding (the ``clkbuf_4`` cells that
the balance put ahead of its tap) and the rest. Without padding the latest divided sinks are::

  3.863 ns  scan_lockup_2, behind bank 3's lane 1 clock gate   tap at (3047, 2790)
  3.745 ns  u_towers.u_sums.update_map                         tap at (1046, 2309)
  3.667 ns  tower map A, clk0                                  tap at (545, 2287)
  3.652 ns  bank 2 lane 1, clk0                                tap at (3044, 2230)

The path to the first one runs 3.0 mm from the mux through nine ``clkinv_16`` stages, from
1.674 ns at the mux output to 3.436 ns at the last stage, at 0.14 to 0.23 ns a stage. Four of
those stages start less than 500 um after the one before (16 um at the hub, 122 um above bank 3),
because the side branches walked first had used up the net's load budget. Ahead of the trunk, the
pin, the hub buffer, the divider and the mux take 1.47 ns in the setup report (0.25 ns, 0.69 ns
and 0.42 ns for the three cells). The latest ``clk_bx`` sink without padding is at 2.429 ns, so
``clk_bx`` latency is set by the chain that follows the divided clocks.

Trials
------

Each trial changes the trunk walk in ``build_trunk``. The figures are from the clock stage's
own log lines (``balance round 0`` for the latest tap before balancing, ``balance round 3`` for
the taps after it, ``clk_bx chain round 1`` for the divided mean).

.. list-table:: Clock stage on the r06 placement, ss, estimated wires (ns)
   :header-rows: 1
   :widths: 46 10 14 16 14

   * - Trunk rule
     - ``clk_mem`` repeaters
     - Latest divided tap before balancing
     - Divided taps after balancing
     - Divided mean
   * - r10 as built: 0.12 pF or 500 um, ``clkbuf_16`` on a side branch one spacing shorter
     - 33
     - 4.062
     - 3.867 to 4.087
     - 3.950
   * - A: 0.20 pF, ``clkinv_16`` on a side branch half a spacing shorter
     - 32
     - 4.221
     - 4.028 to 4.241
     - 4.112
   * - B: 0.20 pF, side branches as built
     - 31
     - 4.034
     - 3.810 to 4.026
     - 3.921
   * - C: 0.16 pF, ``clkinv_16`` on a side branch half a spacing shorter
     - 33
     - 4.257
     - 4.010 to 4.225
     - 4.061
   * - D: longest branch walked first, 0.12 pF, ``clkinv_16`` side branches as in A
     - 39
     - 4.115
     - 3.941 to 4.154
     - 4.017
   * - E: longest branch walked first, otherwise as built
     - 38
     - 4.096
     - 3.888 to 4.105
     - 4.005
   * - F: longest branch walked first, 0.16 pF, ``clkinv_16`` side branches as in A
     - 37
     - 4.200
     - 3.972 to 4.186
     - 4.056
   * - G: taps farther than 1,000 um from the hub on a trunk of their own, with its own root
       inverter, and the nearer taps on another
     - 39
     - 4.321
     - 4.147 to 4.366
     - 4.208

No rule lowers the latest divided tap by more than 0.03 ns (trial B). Trial G brings the latest
``clk_bx`` tap before balancing from 3.472 to 3.040 ns, but its far ``clk_mem`` trunk reaches
banks 0 and 1 through more stages (4.29 ns at bank 1), and ``clk_bx`` then follows the divided
mean. In trial B the latest taps
before balancing lie in four directions within 0.19 ns of each other: bank 2's east end
(3.954 ns), the tower-sum registers (3.797 ns), bank 3's north-east corner (3.791 ns) and bank 0's
south-west corner (3.766 ns). A rule that saves a stage on one of these paths adds one on
another, since every path that leaves the hub shares the root net and its load budget.

Outcome
-------

The clock stage is kept as in run r10, and ``clock_insertion`` stays in ``signoff/pending`` with
the figures of r10. Reaching 3.5 ns on ``clk_bx`` needs the divided clocks at about 3.5 ns at the
crossings, about 0.5 ns below every one of the four far directions at once, which would take a
shorter fixed path ahead of the trunk and banks nearer the hub together.

Not run: routing, the ECO stage, the project's clock check on a routed trial, and sign-off. The
hold passes ran on trials A to C and were not read, and trial scripts are not in the repository.
No layout picture is committed with this record, since the trials move only clock cells, and
their placement is that of run r10's picture.
