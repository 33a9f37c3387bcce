=============================================
Run r07: electrical repair on real wires
=============================================

Run r07 is ``make signoff`` at commit ``763bc94``, with ``flow/eco_electrical.tcl`` from
``f2fce4b`` (taken into the clone before its ECO stage began), started from run r06's placement.
Its ``signoff/pending`` dropped the slack and clock-port rows and kept the electrical row. It
tests the routing stage's repair with a 20% margin and after the diodes (review case T14), the
ECO's upsizing on extracted wires (T13) and the hold passes at tt (T15), with the trees of r06.

Results
-------

.. list-table:: Before and after the electrical changes, func at ss
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - r06
     - r07
   * - Repair on the guides: slew / capacitance violations found
     - 113 / 42
     - 299 / 75, then 66 / 30 after the diodes
   * - Buffers inserted on the guides
     - 128
     - 252 + 52
   * - Misses on the extracted wires before the ECO, slew / capacitance
     - 926 / 46
     - 103 / 1
   * - Sign-off pins over slew / capacitance
     - 899 / 45
     - 94 / 0
   * - Setup at ss
     - +0.176 ns
     - +0.081 ns
   * - Hold in scan shift at tt
     - -0.050 ns
     - +0.018 ns

The ECO stage upsized four drivers. Its shift pass at ss repaired hold from -1.103 to +0.011 ns,
and its new shift pass at tt from -0.153 to +0.023 ns (32 cells). Sign-off::

  OPEN  electrical   15 of 19 items passed
        fail slew/func/ss_100C_1v60: 94 pins over; worst ANTENNA_4628/DIODE 2.482 ns (at most 1.5)
  FAIL  clocks       18 of 19 items passed
        fail port_skew/shift/ss_100C_1v60/scan_clk: 1.4125 ns (at most 1.2),
        u_regs.g_phi[8].low_q[8]$_DFF_PN1_/CLK at 5.564, mean 4.151; 271 of 1895 port registers over
  PASS  slack        48 of 48 items passed
  SIGNOFF FAIL ludvika_rtag (not signed off): 26 passed; failed: clocks; open: electrical

The 94 pins over slew sit on two nets that no size of their driver can repair: the test clock
wire to the ``hclk`` mux (one ``clkbuf_16``, 1.9 mm, 33 diodes, 2.48 ns at its far end) and one
1.7 mm net behind a ``buf_16`` with 59 diodes. The same test wire makes the ``hclk`` tree arrive
at 5.231 to 5.593 ns in shift at ss, against 3.785 to 4.210 ns for ``clk_bx``, which puts the
``scan_clk`` port skew over its limit (1.025 ns in r06, from the same tree). Run r08 repeats that
wire. The functional trees are those of r06: the clock check gives 0.382 and 0.273 ns at the
crossings.
