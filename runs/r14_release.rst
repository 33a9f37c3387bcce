======================================
Run r14: release run at commit 110d995
======================================

Run r14 is one ``make signoff`` from a fresh clone of commit ``110d995`` with an empty ``build/``
and an empty ``HOME``, at 4 threads, which also writes and reads back the hand-off views. It is the
first full run with ``hresetn`` taken without a synchroniser, the NAND clock mux, the revised macro
images and the window balance of run r13, and it is the run of release 1.0.

A first attempt, from commit ``11f01db``, stopped in the route stage. After the antenna passes had
added 212 diodes in their fifth pass and 7 jumpers, the repair that follows them stopped at once::

  [INFO GRT-0015] Inserted 212 diodes.
  [ERROR EST-0104] inconsistent parasitics state

A full global route ahead of that repair did not clear it (tried on a copy of the database). The
route stage now repeats the repair on placement estimates when it stops, which it did in this
run, and its report says so (``repair after antennas  on placement estimates``).

Results
-------

The run took 3 h 06 min: synthesis and placement 11 min, the clock stage 3 min, routing 89 min,
the ECO stage 46 min, the final views, the project's checks and the hand-off 10 min, and the
sign-off command 27 min. The command failed on one check::

  FAIL  electrical   9 of 19 items passed, 210 s
  SIGNOFF FAIL ludvika_rtag (not signed off): 27 passed; failed: electrical; not applicable:
      lock, frozen, rebuilt, levels, faults, record
  setup_slack_ns=0.048376 hold_slack_ns=0.025284 power_mw=124.39 synth_cells=29587

The project's own checks: the floorplan check, the scan flush of all eight chains and the
four-state reset check on the RTL and the netlist passed, and each failing case was rejected. The
clock check failed at ss in both modes and passed at ff. The hand-off read-back passed at both
corners, and its failing case was rejected.

.. list-table:: Run r12 against run r14
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - r12
     - r14
   * - setup at ss, func
     - +0.200 ns
     - +0.048 ns
   * - hold, func, ss / tt / ff
     - +0.269 / +0.140 / +0.046 ns
     - +0.283 / +0.115 / +0.063 ns
   * - hold, shift, ss / tt / ff
     - +0.076 / +0.021 / +0.011 ns
     - +0.140 / +0.051 / +0.025 ns
   * - pins over slew at ss, over capacitance
     - 0, 0
     - 107, 5
   * - ``clk_bx`` insertion at ss (limit 3.5 ns)
     - 3.753 to 4.230 ns
     - 3.323 to 3.872 ns
   * - ``clk_mem``, ``clk_out`` latest at ss (limit 4.0 ns)
     - 4.145, 4.216 ns
     - 3.931, 3.770 ns
   * - crossings at ss, ``clk_mem`` / ``clk_out`` (limit 0.4 ns)
     - 0.334 / 0.307 ns
     - 0.475 / 0.407 ns
   * - clock-pin slew at tt (limit 150 ps)
     - 125.8 ps
     - 129.8 ps
   * - port skew in shift (limit 1.2 ns)
     - 0.464 ns
     - 0.382 ns
   * - static IR drop, power on the workload
     - 0.038%, 125.9 mW
     - 0.039% (0.69 mV), 124.4 mW
   * - routed utilization, wire length
     - 48.05%, 3.06 m
     - 48.00%, 2.99 m
   * - router markers, antenna nets after the ECO, DRC, LVS
     - 0, 0, pass, pass
     - 0, 0, pass, pass

Setup at ss came out at +0.048 ns against +0.200 ns in r12. The global-route estimate before
detailed routing was -0.093 ns (r12: +0.072 ns), after the repair on placement estimates, and the
ECO's setup pass brought it to +0.052 ns on extracted wires.

Clock trees
-----------

::

  tree          sinks    min ns    max ns   limit   skew ns   limit   status
  clk_bx         6733     3.323     3.872     3.5     0.548    0.60   FAIL
  clk_mem        1254     3.349     3.931     4.0     0.582    0.60   ok
  clk_out         141     3.537     3.770     4.0     0.232    0.60   ok
  clk_bx/clk_mem     1552     0.475    0.40   FAIL   ...slot_valid[0] -> ...u_bank1.lane1_csb
  clk_bx/clk_out      284     0.407    0.40   FAIL   ...g_entry[10].last_q -> ...out_last

The divided clocks now meet 4.0 ns, and ``clk_bx`` is 0.36 ns lower than in r12 but over 3.5 ns.
Routing took the two crossings 0.14 and 0.08 ns past their figures at the tree stage (0.336 and
0.326 ns), so the 0.15 ns that the balance keeps for routing was not enough there (review case
V2). Bank 1 lane 1's chip-select register, the earliest ``clk_mem`` sink, pairs with the hit
input's ``slot_valid[0]``. At ff every tree and crossing is within its limit. In shift at ss the
``hclk`` tree arrives at 3.575 to 3.958 ns against 3.323 to 3.872 ns for ``clk_bx``.

Electrical
----------

Five SRAM read outputs of the west-arm banks are over their 27.56 fF limit at every corner (worst
``u_hits.u_bank0.u_lane1.u_macro/dout1[3]``, 68.27 fF at ss). The macro images now put those banks'
read pins at the other end of the top edge, and the ECO's electrical repair does not buffer a
macro output. At ss 107 pins are over the 1.5 ns slew limit (34 at tt), mostly on one long scan
net into ``u_apply.cfg_active[305]`` with 85 antenna diodes (2.40 ns), and on the test-enable
pins of bank 1's lane 0 clock-gate copies (1.55 ns). Before the ECO stage the slow corner had 194
slew and 11 capacitance misses, against 12 and 1 in r12, because the repair after the antenna
passes had run on placement estimates. Both stand in ``signoff/pending``.

Hand-off read-back
------------------

The trial top passed at both corners. Worst port slack at the top through the models, with the
block's own figure in brackets (ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - ss setup
     - ss hold
     - ff setup
     - ff hold
   * - hit port and ``bx_sync``
     - 0.760 (0.426)
     - 0.509 (0.284)
     - 3.906 (3.793)
     - 0.151 (0.063)
   * - calorimeter
     - 2.073 (1.826)
     - 0.805 (0.591)
     - 3.806 (3.711)
     - 0.181 (0.100)
   * - AHB-Lite with ``hresetn``
     - 7.004 (6.786)
     - 0.802 (0.651)
     - 9.348 (9.275)
     - 0.247 (0.187)
   * - output bus and ``out_ready``
     - 12.888 (12.460)
     - 0.613 (0.468)
     - 16.629 (16.520)
     - 0.146 (0.098)
   * - scan ports
     - 2.404 (2.449)
     - 1.140 (0.899)
     - 5.137 (5.150)
     - 0.417 (0.324)
   * - ``rst_n``
     - 6.119 (5.809)
     - 0.781 (0.559)
     - 8.784 (8.670)
     - 0.327 (0.241)

The top figures are higher because the models carry no derates and the top derates only its own
tree. ``scan_out[4]`` is 0.045 ns lower at the top, because the block's output budgets count from
the reference register's late arrival while the top derates its tree early for capture. Paths
through the SRAMs rest on their typical view and are estimates. The GDS check compared 530 pin
rectangles and 321 labels with the abstract and found the prBoundary equal to the L and the
notch (2,170,000 um2) empty.

The layout picture is ``images/r14_route.png`` and the routed track map
``images/r14_routing_map.png``.

Not run
-------

Coverage and mutants ran inside the sign-off command and passed. No run after this one tried to
close the electrical misses or the crossing skew.
