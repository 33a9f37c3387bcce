=============================================
Run r16: ECO stage on run r15's routed layout
=============================================

Run r16 is ``make signoff`` at commit ``a7d6652`` in a clone whose ``build/flow`` held run r15's
stages up to routing. Because only the ECO stage's scripts and the pending list had changed, the ECO
stage and everything after it ran again (final views, timing, the project's checks, the hand-off
and the sign-off command with ``--record``), and the earlier stages were r15's. It took 92 min at
4 threads.

ECO
---

The new rule buffers a slow stage that sizing leaves on a failing setup path. On r15's database it
buffered the scan lockup latch ahead of bank 0's write registers::

  eco: scan_lockup_1/Q (sky130_fd_sc_hd__dlxtn_4) is a slow stage of a failing path, buffered
  before: setup WNS -0.359 ns, hold WNS 0.174 ns, 8 slew and 1 capacitance misses
  after: setup WNS 0.060 ns, hold WNS 0.173 ns, 0 slew and 0 capacitance misses

Every later pass ended with no slew or capacitance miss, and hold at +0.019 ns or more. The
antenna pass found no gate over the rule.

Results
-------

The sign-off command passed 26 checks and failed two::

  PASS  electrical   19 of 19 items passed
  FAIL  slack        47 of 48 items passed
        fail setup/func/ss_100C_1v60: -0.30655 ns (at least 0), calo_valid to u_towers.u_input.port_pending$_DFFE_PN0P_/D; 4 of 20774 endpoints miss, by 0.7605 ns in all
  FAIL  clocks       18 of 19 items passed
        fail port_skew/func/ss_100C_1v60/clk_bx: 0.5083 ns (at most 0.5), u_towers.u_input.port_crossing[2]$_DFFE_PP_/CLK at 4.174, mean 3.666; 2 of 103 port registers over
  SIGNOFF FAIL ludvika_rtag (not signed off): 26 passed; failed: slack, clocks

Both misses come from the trunk net described in run r15, which puts the calorimeter port
registers at 4.17 to 4.23 ns. The sign-off command counts the input budgets from the mean
port-register arrival of ``clk_bx``, 3.666 ns here against 3.541 ns in run r14, so the calorimeter
inputs into the earlier port registers lose 0.125 ns, on a path that also carries a 1.17 ns hold
delay cell at ``calo_valid``. The flow's own timing counts from its own means and found no setup
miss, which is why the ECO did not see it.

.. list-table:: Run r14 against run r16
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - r14
     - r16
   * - pins over slew at ss, over capacitance
     - 107, 5
     - 0, 0
   * - setup at ss, func
     - +0.048 ns
     - -0.307 ns (calorimeter input)
   * - hold, func, ss / tt / ff
     - +0.283 / +0.115 / +0.063 ns
     - +0.394 / +0.186 / +0.060 ns
   * - hold, shift, ss / tt / ff
     - +0.140 / +0.051 / +0.025 ns
     - +0.281 / +0.074 / +0.015 ns
   * - ``clk_bx`` insertion at ss (limit 3.5 ns)
     - 3.323 to 3.872 ns
     - 3.342 to 4.233 ns
   * - ``clk_mem``, ``clk_out`` latest at ss (limit 4.0 ns)
     - 3.931, 3.770 ns
     - 3.941, 3.826 ns
   * - crossings at ss, ``clk_mem`` / ``clk_out`` (limit 0.4 ns)
     - 0.475 / 0.407 ns
     - 0.688 / 0.420 ns
   * - ``clk_bx`` port skew at ss (limit 0.5 ns)
     - 0.166 ns
     - 0.508 ns
   * - clock-pin slew at tt (limit 150 ps)
     - 129.8 ps
     - 127.0 ps
   * - static IR drop, power on the workload
     - 0.039%, 124.4 mW
     - 0.038% (0.69 mV), 124.6 mW
   * - routed utilization, wire length
     - 48.00%, 2.99 m
     - 47.92%, 2.97 m
   * - router markers, antenna nets, DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass

The project's own checks: the floorplan check, the scan flush of all eight chains and the
four-state reset check on the RTL and the netlist passed, and each failing case was rejected. The
hand-off read-back passed at ss and ff, and its failing cases were rejected. The clock check failed
at ss in both modes (3 and 5 figures over) and passed at ff.

The layout picture is ``images/r16_route.png`` and the routed track map
``images/r16_routing_map.png``.

Next
----

The trunk nets need layers that keep them off met1 and met2 before global routing, or their
repeaters closer together, so that routing cannot add 0.4 ns to one branch. A fresh run from an
empty ``build/`` then judges the release again. Neither was done here.
