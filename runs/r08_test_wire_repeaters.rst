====================================================
Run r08: repeated test clock wire, electrical repair
====================================================

Run r08 is ``make signoff`` at commit ``e32166d``, with ``flow/eco_electrical.tcl`` from
``f2fce4b`` (taken into the clone before its ECO stage began) and with ``signoff/pending`` holding
only the ``clock_insertion`` row. It started from the placement of run r06, whose stages up to
placement have the same inputs, so the run began at the tree stage. It carries the fixes of
review cases T13 to T16:

* The routing stage repairs slew and capacitance on the guides to limits 20% below the Liberty's,
  and again after the antenna diodes (T14).
* The ECO stage upsizes the drivers of nets over a limit on the extracted wires, instead of
  buffering on estimates, repairs setup by sizing alone (T13), and has hold passes at tt (T15).
* The test clock wire to a far mux gets a ``clkbuf_16`` every 500 um (T16).

Results
-------

Sign-off passed 27 checks and failed one pin::

  FAIL  electrical   17 of 19 items passed
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst _32781_/Y 63.63 fF (at most 63.18)
        fail capacitance/shift/ss_100C_1v60: 1 pins over; worst _32781_/Y 63.63 fF (at most 63.18)
  PASS  slack        48 of 48 items passed
  PASS  clocks       19 of 19 items passed
  SIGNOFF FAIL ludvika_rtag (not signed off): 27 passed; failed: electrical

.. list-table:: Sign-off figures, r06 and r08
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r06
     - r08
   * - Setup, func, ss
     - +0.176 ns
     - +0.127 ns
   * - Hold, scan shift, tt
     - -0.050 ns (7 endpoints)
     - +0.074 ns
   * - Hold, func, ff / scan shift, ff
     - +0.041 / +0.016 ns
     - +0.043 / +0.033 ns
   * - Pins over slew, func, ss
     - 899
     - 0
   * - Pins over capacitance, func, ss
     - 45
     - 1 (0.45 fF over)
   * - ``scan_clk`` port skew, ss
     - 1.025 ns
     - 0.428 ns (limit 1.2)
   * - Clock-pin slew, tt
     - 125.64 ps
     - 127.96 ps (limit 150)
   * - Power, workload
     - 125.95 mW
     - 126.08 mW

Routing stage: the repair on the guides found 306 slew and 72 capacitance violations at the
tighter limits (113 and 42 in r06 without margin) and inserted 259 buffers, and 38 more after the
diodes. Global route had no congested gcell, and detailed routing ended with 0 markers, 1 antenna net
and 6,433 diodes, at 48.07% utilization. The ECO stage then found only 5 slew misses on the
extracted wires (926 in r06), upsized two drivers, and no pass at tt or ff had a hold miss::

  func at slow     before: setup 0.128 ns, hold 0.186 ns, 5 slew and 0 capacitance misses
                   after:  setup 0.128 ns, hold 0.186 ns, 0 slew and 0 capacitance misses
  shift at slow    hold 0.174 ns, nothing to repair
  func at typical  hold 0.090 ns, nothing to repair
  shift at typical hold 0.075 ns, nothing to repair
  func at fast     hold 0.043 ns, nothing to repair
  shift at fast    hold 0.034 ns, nothing to repair

In scan shift the ``hclk`` tree now arrives at 3.595 to 3.959 ns at ss, with ``clk_bx`` at
3.762 to 4.188 ns (4.790 to 5.161 ns in r06), since the repeated wire is as fast routed as
estimated.

What the run showed
-------------------

The one pin over is a ``nand3_1`` whose net the ECO's extraction put just under its limit. The
antenna stage's reroutes after the functional pass moved it 0.45 fF over. The ECO's electrical
repair now takes every pin within 5% of its limit (run r09).

The project's clock check at ss got worse in func, although the functional trees were built as in
r06::

  tree          sinks    min ns    max ns   limit   skew ns
  clk_bx         6733     3.762     4.188     3.5     0.427
  clk_mem        1254     3.807     4.368     4.0     0.561
  clk_out         141     4.154     4.361     4.0     0.207
  crossing          paths   skew ns   limit
  clk_bx/clk_mem     1552     0.545    0.40   u_hits.u_input.slot_index[14] -> u_hits.u_bank3.lane0_addr[3]
  clk_bx/clk_out      284     0.461    0.40

The test wire was drawn straight from the pin to the ``hclk`` mux, and its first two repeaters
landed at (1525, 1828) and (1406, 2293), at both ends of the 60 um channel between the east tower
map and bank 2, where the ``clk_mem`` trunk to bank 3 runs (``clk_mem_trunk_18`` at (1564, 1831),
``clk_mem_trunk_19`` at (1565, 2309)). Bank 3's write registers then clocked 0.17 ns later than in
r06. The wire now follows a path on the trunks' grid that crosses trunks but does not run beside
them. On this placement it takes the channel between the two tower maps (run r10).
