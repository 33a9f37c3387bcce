==============================================
Run r18: fresh-clone sign-off with trunk layers
==============================================

Run r18 is one ``make signoff`` from a fresh clone of commit ``ab9a959`` with an empty ``build/``
and an empty ``HOME``, at 4 threads. It is the first run with the clock trunk nets kept on met3
and met4 (run r17) and the first without the pending rows for setup and the ``clk_bx`` port skew.
It took 2 h 35 min. The sign-off command ended::

  SIGNOFF PASS ludvika_rtag: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Every project check passed except the clock check, which misses the ``clk_bx`` insertion limit at
ss (below), so ``make signoff`` exited with an error. That item stands in ``signoff/pending``.

Routing and ECO
---------------

Global routing gave the same guides as run r17's trial B: no congested gcell and +0.080 ns of
setup on the guides. Detailed routing ended with 0 markers. On extracted wires the ECO stage found
0 slew and 0 capacitance misses, and setup at -0.156 ns at ss, which one resized cell closed::

  before: setup WNS -0.156 ns, hold WNS 0.406 ns, 0 slew and 0 capacitance misses
  cells new, resized or moved  1
  after: setup WNS 0.068 ns, hold WNS 0.406 ns, 0 slew and 0 capacitance misses

The five other passes (``shift`` at ss, both modes at tt and ff) had nothing to repair, so no hold
buffer was added after routing. The antenna pass found no gate over the rule.

Worst paths
-----------

The worst setup path at ss starts at ``bx_sync`` and carries a hold delay cell from the tree
stage's hold passes::

  Startpoint: bx_sync (input port clocked by clk_bx)
  Endpoint: u_hits.u_frame.crossing[8]$_DFFE_PN0P_
                              4.6000    8.3375 ^ input external delay
     1    6.0266    0.1350    1.1277    9.4846 ^ hold11338/X (sky130_fd_sc_hd__dlygate4sd3_1)
     2  206.9509    0.6389    0.6325   10.1171 ^ input10118/X (sky130_fd_sc_hd__buf_6)
                                       12.5387   data arrival time
  slack 0.065952 ns

The worst hold is +0.085 ns in ``func`` at ff (``u_regions.u_table.g_slot[48]`` to ``g_slot[31]``
on a scan input).

Clocks
------

The project's clock check on the final database:

.. list-table:: Clock insertion and skew at ss, func (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Limit
     - r14
     - r16
     - r18
   * - ``clk_bx`` insertion, latest
     - 3.5
     - 3.872
     - 4.233
     - 3.881
   * - ``clk_mem``, ``clk_out`` latest
     - 4.0
     - 3.931, 3.770
     - 3.941, 3.826
     - 3.811, 3.705
   * - skew in ``clk_bx``, ``clk_mem``, ``clk_out``
     - 0.6
     - 0.548, 0.582, 0.232
     - 0.891, 0.546, 0.258
     - 0.561, 0.397, 0.260
   * - crossing skew ``clk_bx`` to ``clk_mem``, ``clk_out``
     - 0.4
     - 0.475, 0.407
     - 0.688, 0.420
     - 0.362, 0.370

Only the ``clk_bx`` insertion is over its limit, by 0.381 ns. Its latest sinks are the region
table's ``slot_flags`` registers, at 3.881 ns::

  clk_bx  6733  3.320  3.881  3.5  0.561  0.60  FAIL
  clk_bx           3.881  u_regions.u_table.slot_flags\[136\]$_DFF_PN0_/CLK

At ff every tree and both crossings meet their limits (``clk_bx`` 1.207 to 1.466 ns, crossings
0.205 and 0.124 ns). The sign-off command's port skew at ss is 0.287 ns for ``clk_bx`` (limit
0.5), and the clock-pin slew at tt 127.8 ps (limit 150).

Before and after
----------------

.. list-table:: Run r16 against run r18
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - r16
     - r18
   * - sign-off verdict
     - FAIL (slack, clocks)
     - PASS, 28 checks
   * - setup at ss, func
     - -0.307 ns
     - +0.066 ns
   * - hold, func, ss / tt / ff
     - +0.394 / +0.186 / +0.060 ns
     - +0.406 / +0.183 / +0.085 ns
   * - hold, shift, ss / tt / ff
     - +0.281 / +0.074 / +0.015 ns
     - +0.279 / +0.169 / +0.089 ns
   * - pins over slew, over capacitance, every corner
     - 0, 0
     - 0, 0
   * - ``clk_bx`` port skew at ss (limit 0.5 ns)
     - 0.508 ns
     - 0.287 ns
   * - static IR drop, power on the workload
     - 0.038%, 124.6 mW
     - 0.038% (0.69 mV), 124.7 mW
   * - utilization placed, routed
     - 46.32%, 47.92%
     - 46.32%, 47.89%
   * - wire length, cell area
     - 2.97 m, 487,434 um2
     - 2.96 m, 483,086 um2
   * - router markers, antenna nets, DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass

The project's other checks passed: the floorplan and scan check, the scan flush of all eight
chains, the four-state reset check on the RTL and the netlist, and the hand-off read-back at ss and
ff, each with its failing case rejected. The trial top of the read-back met every port budget.

The layout picture is ``images/r18_route.png`` and the routed track map
``images/r18_routing_map.png``. ``runs/signoff.csv`` holds the figures that the command recorded.

What was not done
-----------------

The ``clk_bx`` insertion limit is still missed, and no further attempt was made on it in this run.
The weakness that run r17 names (a hold pass in one mode can take setup slack that the other mode
needs) was not addressed, and no hold pass repaired anything in this run.
