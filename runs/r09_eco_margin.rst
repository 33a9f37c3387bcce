======================================================
Run r09: ECO with a 5% electrical margin, SIGNOFF PASS
======================================================

Run r09 is ``make signoff`` at commit ``6c205b6`` with ``signoff/pending`` holding only the
``clock_insertion`` row. It started from run r08's routed database, since no input of an earlier
stage had changed, and ran the ECO stage, the final views, the project's checks and the full
sign-off again. The one change is in the ECO's electrical repair, which now takes every pin within
5% of its slew or capacitance limit, because r08's antenna stage had pushed a ``nand3_1`` 0.45 fF
over a limit that the repair had seen met.

Results
-------

The functional pass at ss upsized seven drivers, all on nets within the margin::

  before: setup WNS 0.128 ns, hold WNS 0.186 ns, 5 slew and 0 capacitance misses
  eco: electrical round 0, 10 nets over a limit, 7 drivers upsized
  eco: electrical round 1, 3 nets over a limit, 0 drivers upsized
  after: setup WNS 0.121 ns, hold WNS 0.186 ns, 0 slew and 0 capacitance misses

The three nets left within the margin are driven by ``buf_16`` cells and stay under their limits.
The route of the pass stopped once on a pin without access (DRT-1231) and went through in its
second session. No other pass had anything to repair.

The sign-off command passed every check::

  PASS  electrical   19 of 19 items passed
  PASS  slack        48 of 48 items passed
  PASS  clocks       19 of 19 items passed
  SIGNOFF PASS ludvika_rtag: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, run r09
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Setup, func, ss
     - +0.117 ns
   * - Hold, func, at ss / tt / ff
     - +0.184 / +0.088 / +0.043 ns
   * - Hold, scan shift, at ss / tt / ff
     - +0.174 / +0.074 / +0.033 ns
   * - Worst capacitance, ss
     - 25.15 fF against 27.56 fF (``dout1[16]`` of a bank macro)
   * - ``scan_clk`` port skew, ss
     - 0.428 ns (limit 1.2)
   * - Clock-pin slew, tt
     - 127.96 ps (limit 150)
   * - Static IR drop
     - 0.038% (0.69 mV), vccd1
   * - Power on the workload run, tt
     - 126.1 mW (71.7 mW in the macros)
   * - Wire
     - 3.07 m, 355,031 vias, 0 router markers, 0 DRC markers

The project's own checks passed (floorplan, scan flush of all eight chains, four-state reset
check), except the clock check, which gives the same figures as r08, since the trees are r08's::

  clk_bx         6733     3.762     4.188     3.5     0.427
  clk_mem        1254     3.807     4.368     4.0     0.561
  clk_out         141     4.154     4.361     4.0     0.207
  clk_bx/clk_mem     1552     0.545    0.40
  clk_bx/clk_out      284     0.461    0.40

So ``make signoff`` fails on the clock check alone, and the block is not signed off. The routed
track use is that of r08:

.. image:: images/r09_routing_map.png
   :width: 45%
