==========================================
Run r06: the r05 fixes through a full run
==========================================

Run r06 is one ``make signoff`` from a fresh clone with an empty ``build/``, at 4 threads, at
commit ``71d8a6a``. It puts the changes made after r05 through a whole run: the ``clkbuf_8``
between the ``clk_bx`` pin and the dividers, and the ECO stage that gives ``repair_design``
placement estimates and drops a pass that leaves timing worse. It is the reference for runs r07 to
r10, which start from its placement.

Results
-------

Sign-off's clock check passed every item. Its one failure is the pending row for the clock-port
net, which r05 needed and under which nothing fails now::

  FAIL  clocks       19 of 20 items passed
        fail pending/*: nothing fails under the pending row ludvika_rtag:clocks: remove the row

Functional setup at ss is +0.176 ns, so the ECO stage's bad buffer of r05 is gone. The functional
pass at ss repaired little, as the hand run on r05's database had shown::

  before: setup WNS 0.177 ns, hold WNS 0.273 ns, 926 slew and 46 capacitance misses
  cells new, resized or moved  12
  after: setup WNS 0.177 ns, hold WNS 0.273 ns

So the electrical misses stand almost as routed, and hold at tt in scan shift, which no pass
repairs, is still short::

  OPEN  electrical   7 of 19 items passed
        fail slew/func/ss_100C_1v60: 899 pins over; worst _22773_/A1 3.647 ns (at most 1.5)
        fail capacitance/func/ss_100C_1v60: 45 pins over; worst place9789/X 629.1 fF (at most 353.4)
  OPEN  slack        47 of 48 items passed
        fail hold/shift/tt_025C_1v80: -0.050073 ns (at least 0), haddr[11] to
        u_regs.addr_q[11]$_DFFE_PN0P_/D; 7 of 20875 endpoints miss
  SIGNOFF FAIL ludvika_rtag (not signed off): 25 passed; failed: clocks; open: slack, electrical

The project's clock check at ss (func) gives ``clk_bx`` 3.761 to 4.211 ns, ``clk_mem`` 3.784 to
4.196 ns and ``clk_out`` 4.009 to 4.182 ns, about 0.2 ns above r05 from the hub buffer, and
0.364 and 0.271 ns at the ``clk_bx``/``clk_mem`` and ``clk_bx``/``clk_out`` crossings. In scan
shift the ``hclk`` tree reaches 4.790 to 5.161 ns against 3.761 to 4.211 ns for ``clk_bx``.

Diagnosis
---------

Guide estimates and extraction were compared on r05's routed database for the 68 nets over the
slew limit: the guide estimate of each net's worst slew was 0.62 to 1.20 times the extracted
one, and 0.79 or more on nine in ten of them. Placement estimates were 0.18 to 0.97 times
(median 0.73). Many of these nets carry tens of antenna diodes, which the routing stage adds
after its own electrical repair. The worst single net was the test clock wire to the ``hclk``
mux: one ``clkbuf_16`` driving 1.9 mm with 30 diodes, 1.73 ns of slew at ss. These findings are
review cases T13 to T16, and runs r07 and r08 test their fixes.

Not checked in this run: nothing was left out of the sign-off run.
