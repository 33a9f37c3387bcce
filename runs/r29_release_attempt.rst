==========================================================
Run r29: release attempt stopped at global routing
==========================================================

Run r29 is one ``make signoff`` from a fresh clone of commit ``a4a0552`` with an empty ``build/``
and an empty ``HOME``, at 4 threads, meant as the release 1.2 run. It reproduced run r28 through
the tree stage and the four hold passes, and was stopped in the route stage's first global route
after 84 minutes, because the route stage would have stopped on overflow in any case (below).
Nothing was routed in detail, no ECO, hand-off or sign-off step ran, and release 1.2 was not made.
Release 1.1 (run r18) remains the last signed run.

.. image:: images/r29_tree.png
   :width: 420
   :alt: run r29 after the tree stage

Up to the tree stage
--------------------

Synthesis to the tree stage took 22 minutes, and every figure matched run r28 exactly: ``clk_bx``
2.961 to 3.384 ns, ``clk_mem`` 3.194 to 3.684 ns, ``clk_out`` 3.217 to 3.642 ns after the setup
repair, hold +0.096, +0.232, +0.101 and +0.133 ns after the four passes, two ``clkbuf_4`` cells at
the ``clk_out`` test input (``out_clk`` hold in shift +0.108 ns at ff). The routing gate of the
tree stage was not met (run r28, section What was not done); the run was started to measure the
routed figures.

Global routing
--------------

The route stage's global route (50 congestion iterations, ``-allow_congestion``) did not converge.
After each round of 50 iterations the router dropped the trunk rule from one ``clk_mem`` trunk net
and began again: ``clk_mem_trunk_29_out``, ``clk_mem_trunk_1_out`` and ``clk_mem_trunk_17_out``.
The run was stopped in the fourth round.

To see whether the trunk rule was the cause, the same global route was run outside the flow on
the run's tree database with the rule taken off all 41 trunk nets. It ended after 50 iterations
with congestion everywhere in the hub:

.. list-table:: Global route, 50 iterations
   :header-rows: 1
   :widths: 46 18 18 18

   * - Database
     - Congested gcells
     - Overflow (tracks)
     - Wirelength (m)
   * - run r28's placement (placed, before the tree stage)
     - 3
     - 3
     - 4.57
   * - run r29's tree database, no trunk rule
     - 3,492
     - 4,106
     - 5.85

.. image:: images/r29_tree_congestion.png
   :width: 300
   :alt: congested gcells on the tree database

So the trunk rule is not the cause, and dropping it (a trial commit that was not kept) would not
have let the stage route. The cause is what the tree stage adds to the hub:

* The router counts 4,031 clock nets on the tree database against 118 on the placed one, and
  4,469 more nets in all: trunks, taps, leaves, lifts, and 2,331 clock gate copies (2,438 gates, 1,434
  of them in the hub). Each copy takes the gate's enable and test-enable nets and its own clock input.
* In the hub's congested gcells the nets named most often are, after the logic's own and the
  repair buffers', the test-mode and scan-enable trees to the gate copies (308 and 189 mentions),
  the enables of the 20 FIFO entries' gates (40 to 67 each), the FIFO's read pointer (the read
  select, 870), the AHB-Lite write data (231), and the configuration buses (``cfg_hold``,
  ``g_phi``, ``cfg_active``, ``scan_cfg``).
* The placement was judged by a global route of the placed database, which routes the undivided
  clock nets and has no gate copies, so it did not see this demand (run r28).

Trials after the stop
---------------------

Each trial rebuilt the tree stage and ran the same 50-iteration global route, without the trunk
rule, on its tree database. They are measurements, not changes of the flow:

.. list-table:: Global route of the tree database, 50 iterations, no trunk rule
   :header-rows: 1
   :widths: 46 18 18 18

   * - Tree database
     - Congested gcells
     - Overflow (tracks)
     - Wirelength (m)
   * - run r29 (2,438 gates with their copies, up to 10 registers within 70 um)
     - 3,492
     - 4,106
     - 5.85
   * - the same placement, up to 40 registers within 280 um (493 gates with their copies)
     - 1,065
     - 1,163
     - 5.35
   * - placement at 50% with two free sites
     - 3,565
     - 4,064
     - 6.10
   * - placement at 40% with two free sites
     - 2,576
     - 2,855
     - 6.54

The larger gate groups break the clock-pin slew limit at tt that sets the gate size (150 ps), so
that trial only measures the gate copies' share: about three quarters of the overflow. A second
free site beside every cell does not help: at 50% the overflow stays, and at 40% it falls by a
third while the wire grows by 0.7 m. With two free sites the tree stage ended with ``clk_bx`` at
3.514 ns (50%) and 3.555 ns (40%), against 3.384 ns with one. The trunk rule was left on for
these two trees' first global routes as well, and each dropped it from one ``clk_mem`` trunk
net without converging, as run r29 did.

What was not done
-----------------

* No detailed routing, ECO, timing, clock check on routed wires, hand-off or sign-off ran, so
  ``runs/signoff.csv`` still holds run r18's figures and ``signoff/pending`` still holds
  ``clock_insertion`` with run r18's figure.
* The placement was not yet judged on the tree database before this run; the trials of run r28
  used the placed database only.
