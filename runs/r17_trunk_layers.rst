=====================================================
Run r17: clock trunk layers judged at global routing
=====================================================

Run r17 is a global route of run r15's clock-tree database, run twice side by side at 4 threads
with the route stage's script up to the database after the antenna passes: once as committed at
``a7653db``, with clock nets on met1 to met4 (A), and once with the clock nets that drive only tree
cells on met3 and met4 (B). Both ran the same repairs on the guides. Neither was routed in detail,
and the placement is r15's, so no new layout picture was made.

Cause
-----

In runs r15 and r16 the ``clk_bx`` trunk net ``clk_bx_trunk_16_out``, 480 um from a ``clkinv_16``
at (1,564, 1,928) to the next trunk inverter at (1,544, 2,409), was routed mostly on met1 and met2,
whose resistance is 5.7 times that of met3 and met4. The tree had been built on met3 wire
estimates. That stage took 0.82 ns, and the calorimeter port registers behind it clocked at 4.17 to
4.23 ns at ss. The global router had already laid the net's vertical run on met2 in the guides::

  A  clk_bx_trunk_16_out  guides met1 262 um, met2 766 um, met3 1,104 um, met4 104 um
  B  clk_bx_trunk_16_out  guides met1 14 um, met2 14 um, met3 262 um, met4 531 um

(Guide lengths add up the gcell boxes of every guide, pin access included, so they exceed the
net's length.)

Fix
---

The global router gives a clock net that reaches no register the clock layer range, and the flow
now sets that range to met3 and met4 (``clock_trunk_layers`` in the flow settings, used by the route
stage and by the ECO stage's incremental routes). Leaf nets, which end at registers, clock gates and
SRAM clock pins, keep met1 to met4. Over the 88 trunk nets of ``clk_bx``, ``clk_mem``, ``clk_out``
and ``hclk``, guides on met1 and met2 went from 26.9 to 8.5 mm and guides on met3 and met4 from 16.2
to 35.3 mm.

Results
-------

Figures are on the guides (``estimate_parasitics -global_routing``) at ss, with the SDC read after
the estimate so that the port budgets follow the clock arrivals.

.. list-table:: Global route of r15's clock-tree database
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - A (met1 to met4)
     - B (trunks on met3, met4)
   * - congested gcells, before and after the repairs
     - 0, 0
     - 0, 0
   * - ``clk_bx_trunk_16_out`` wire capacitance
     - 0.341 pF
     - 0.098 pF
   * - ``clk_bx`` sinks, earliest to latest
     - 3.372 to 4.157 ns
     - 3.379 to 3.962 ns
   * - ``clk_bx`` mean sink arrival
     - 3.661 ns
     - 3.612 ns
   * - setup WNS at ss, SDC read before the estimate (the route stage's report)
     - +0.053 ns
     - +0.080 ns
   * - setup WNS at ss, SDC read after the estimate
     - -0.166 ns
     - -0.089 ns
   * - calorimeter port registers, earliest to latest
     - 3.591 to 4.079 ns
     - 3.502 to 3.682 ns
   * - slew and capacitance misses
     - 8, 1
     - 0, 0

Setup on the guides is repaired again by the ECO stage on extracted wires, as in every earlier run.

What run r16 also showed
------------------------

Run r16's setup miss at ``calo_valid`` (-0.307 ns) carried a 1.17 ns ``dlygate4sd3_1`` at the port,
which the ECO stage's hold pass in ``shift`` at the typical corner added. That pass saw the late
``port_crossing`` registers needing hold delay, and the only net on their path ahead of the branch
to ``port_pending`` was the port's own. With the trunk on met3 and met4 those registers are no
longer the latest, so the cause of that hold delay is gone. Nothing in the ECO stage keeps a hold
pass in one mode from using setup slack that another mode needs. This is listed as a weakness.

Next
----

A fresh-clone ``make signoff`` with the trunk layers set (run r18).
