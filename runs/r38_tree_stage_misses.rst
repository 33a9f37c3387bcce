=================================================
Runs r38 to r40: the tree stage of release 1.3
=================================================

Runs r38, r39 and r40 are ``make signoff`` from fresh clones of commits ``9444c7f``,
``ec7cdf1`` and ``1df2cbb`` with an empty ``build/`` and ``HOME``, at 4 threads. All three carry
the release 1.3 RTL repairs, the ``drain_hold`` level of 6 words and the ``apply_pending`` clear at
the load edge. Run r38 has a 23-word FIFO, runs r39 and r40 a 20-word one, and run r40 also the
changed trunk search below. All three stopped at the route stage, because the tree missed a
target of the tree stage, so routing, the ECO stage, the hand-off and the layout sign-off ran in
none of them. Release 1.3 is therefore not made.

.. image:: images/r40_cts.png
   :width: 420
   :alt: run r40 after the tree stage

Tree stage
----------

The route stage's check of the tree database, func at ss, estimated wires
(``reports/clocks_func_slow_tree_targets.txt``):

.. code-block:: text

   run r38 (23-word FIFO)
   clk_bx         7639     3.367     3.770    3.35     0.403    0.45   FAIL
   clk_mem        1852     3.602     4.026    3.85     0.424    0.45   FAIL
   clk_out         410     3.601     4.017    3.85     0.416    0.45   FAIL
   hclk            744     2.235     2.493       -     0.258    0.45   ok

   run r39 (20-word FIFO)
   clk_bx         7240     3.351     3.740    3.35     0.389    0.45   FAIL
   clk_mem        1852     3.700     4.123    3.85     0.423    0.45   FAIL
   clk_out         410     3.699     4.110    3.85     0.411    0.45   FAIL
   hclk            744     2.250     2.507       -     0.258    0.45   ok
   clk_bx/clk_out     3507     0.254    0.25   FAIL

Before any lift the divided latest was 4.113 ns in run r38 and 4.208 ns in run r39, against
3.761 ns for release 1.2's placement (the same flow rebuilt to the tree stage from commit
``fe383ad``). Every other tap is lifted to within its window of that latest, so the whole tree
followed it up.

Cause
-----

The FIFO's size was not the cause: run r39 has release 1.2's 20 entries and missed by more than
run r38. Placement was much as in release 1.2 (the finder's cells at x 300 to 1,345 um against
258 to 1,359 um, the region table at 313 to 1,373 um against 365 to 1,377 um), but the trunk of
``clk_mem`` took another shape. The latest taps sat west of the hub, under the finder. Traced from
``clk_mem_tap_13`` in run r38, the trunk left the mux at (1,667, 1,482) um, ran north to
(1,644, 1,831), west along y = 1,831 and back south to y = 1,491, seven ``clkinv_16`` stages and
about 2,700 um for a tap 1,730 um from the root. In release 1.2 the same taps hung from a trunk
that ran straight west along y = 1,550.

The trunk search joined each tap, nearest first, to the first trunk cell that its breadth-first
search reached. A tap north of the hub had laid a branch north first, and the western taps found
that branch nearer than the root.

Fix
---

The search now goes on until no nearer trunk cell can give a shorter path to the hub, and joins
the first cell reached whose path to the hub (the search's steps plus the trunk's steps from that
cell) is at most 10 grid cells (200 um) longer than the shortest (commit ``1df2cbb``). Joining
always on the shortest path made the trunks 20% longer and the divided latest later still.
Latest divided tap before the balance, from the tree stage alone on each run's placement:

.. list-table:: Divided latest before the balance, ss, estimated wires (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Trunk rule
     - release 1.2 placement
     - run r38 placement
     - run r39 placement
   * - first trunk cell reached
     - 3.761
     - 4.113
     - 4.208
   * - shortest path to the hub
     - 3.877
     - 3.932
     - 3.950
   * - nearest within 200 um of the shortest path
     - 3.831
     - 4.080
     - 3.811

Run r40
-------

Run r40 places exactly as run r39 (the same RTL and placement scripts) and builds the tree with the
new search. Its first balance round was the trial's, 3.811 ns, and after twelve rounds the tree
met every target but one:

.. code-block:: text

   tree          sinks    min ns    max ns   limit   skew ns   limit   status
   clk_bx         7240     2.961     3.343    3.35     0.382    0.45   ok
   clk_mem        1852     3.267     3.717    3.85     0.449    0.45   ok
   clk_out         410     3.292     3.674    3.85     0.382    0.45   ok
   hclk            744     2.253     2.516       -     0.263    0.45   ok
   crossing          pairs   skew ns   limit   status
   clk_bx/clk_mem      774     0.227    0.25   ok
   clk_bx/clk_out     3507     0.252    0.25   FAIL
   hub: 4281 crossing pairs, 0 with an end outside   ok
   route: the tree misses its targets in func, not routed

The crossing pair that misses, ``u_packer.u_fifo.g_entry[12].data_q[66]`` to ``read_data[66]``,
is 2 ps over. The ``clk_bx`` latest (FIFO entries, 3.343 ns) has 7 ps to spare and the ``clk_mem``
skew 1 ps. The divided latest, the tower sums' write registers ``u_towers.u_sums.port0_data`` at
3.717 ns, is 0.062 ns later than release 1.2's 3.655 ns, and the balance sets every other window
from it, so on this placement the tree has no room left. Those registers sit behind a copy of
their clock gate on ``clk_mem_tap_34`` at (887, 2,290) um, which hangs from the mux through seven
``clkinv_16`` stages and 1,721 um of trunk, north along x = 1,650 um and west along y = 2,300 um,
a path without detour. The miss stands in ``signoff/pending``.

A trial of the tree stage alone on the same placement, with the lower side of the balance's
crossing window narrowed by the same 0.02 ns landing slack as its upper side, met the crossing
pairs (0.245 ns) but missed two other targets instead (``clk_bx`` 3.359 ns against 3.35 ns, the
``clk_mem`` skew 0.454 ns against 0.45 ns), and was not taken.

What was not checked
--------------------

Only the first balance round was compared for the three placements and the trunk rules. The
trial with the narrower crossing window ran on run r39's placement only. No layout of the release
1.3 RTL was routed, so nothing after the tree stage is known for it.
