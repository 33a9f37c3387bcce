======================================
Run r30: hub area and the route gate
======================================

Run r30 is a set of tree-stage builds of commit ``8064ce7`` with only the hub region changed, each
started from run r29's synthesis and judged by the route stage's global route (50 congestion
iterations, the trunk rule on) of its tree database with ``make route-probe``
(``PROBE_DB=build/flow/cts.odb PROBE_ITERATIONS=50``). Its result is the hub in two rectangles and
the route stage's overflow gate of commit ``5fd62bb``.

.. image:: images/r30_tree.png
   :width: 420
   :alt: run r30 with the hub in two rectangles, after the tree stage

Cause
-----

Run r29 stopped in global routing because the hub was full. Its single rectangle of 0.366 mm2
holds every crossing register, the configuration registers that load them, the FIFO and most of
the logic between them. On r29's tree database the cells inside it cover 69.7% of its area
(254,744 um2), against about 12% for the rest of the core outside the macros. The tree stage adds
its gate copies, leaves and lift cells there too, so a placement judged before the tree stage did
not show it.

Trials
------

Each trial moved only the hub's outline. The west edge was moved out along the central band, or a
second rectangle was added east of the corner, above the notch and under bank 2, where only
repeaters and the SRAM pin cells stood before. The tree-stage figures are at ss on estimated
wires, after the setup repair.

.. list-table:: Hub outline against the tree stage and its global route
   :header-rows: 1
   :widths: 26 10 10 18 18 18

   * - Hub (um)
     - Area (mm2)
     - Cells in it
     - ``clk_bx`` / divided latest (ns)
     - Congested gcells, overflow (tracks)
     - Wire (m)
   * - (1000, 1310)-(1690, 1840), run r29
     - 0.366
     - 69.7%
     - 3.384 / 3.684
     - 3,492, 4,106 (no trunk rule)
     - 5.85
   * - (800, 1310)-(1690, 1840)
     - 0.472
     - 61.1%
     - 3.539 / 3.732
     - not converged, stopped after four rounds of 50 iterations (45 min)
     - not measured
   * - (650, 1310)-(1690, 1840)
     - 0.551
     - 55.7%
     - 3.646 / 3.985
     - 25, 14
     - 5.24
   * - (500, 1310)-(1690, 1840)
     - 0.631
     - 51.6%
     - 3.818 / 3.941
     - 10, 10
     - 5.20
   * - (1000, 1310)-(1690, 1840) and (1690, 1560)-(2400, 1840)
     - 0.565
     - 51.7%
     - 3.463 / 3.638
     - 11, 11
     - 5.15

Widening the hub west routed, but it moved the cluster finder. With the hub from x = 650 um, the
finder's cells were centred at (405, 1765) um against (878, 1578) in run r29, past the west end of
the tower maps, and its registers became the latest ``clk_mem`` sinks (``alive_line`` at 3.985
ns). The second rectangle leaves the finder, the region table and the tower path where they were,
and the placement moves the packer's FIFO into it.

.. image:: images/r30_tree_congestion.png
   :width: 300
   :alt: congested gcells with the hub in two rectangles

The eleven gcells left are each one track over, in the north half of the first rectangle, at x =
1,159 to 1,442 um below the tower maps.

Fix
---

* The hub is two rectangles (``hub_region`` in ``flow/settings.tcl``). The placement spreads the
  hub's registers over 20 um columns across both, each column taking a share in proportion to its
  height. The floorplan check, the clock check and the tree builder test a point against either
  rectangle. The floorplan check was seen to fail on its faulty placement as before (``make
  check-bad``: 3990 crossing registers inside the hub, one planted outside).
* The route stage stops before detailed routing only where more than 50 gcells overflow or one
  gcell is more than one track over. The congestion report is parsed once, and a marker without
  its overflow figure stops the stage. The parser was run on three reports: this trial's (11
  gcells, at most one track), run r29's (3,492 gcells, up to 5 tracks, which stops the stage) and
  a copy of this trial's with the figure removed (an error).

Clock figures
-------------

The project's clock check on the two-rectangle tree database (estimated wires, ss, func) passed
every limit of the specification. Against the tree-stage targets of release 1.2 it misses two:

.. code-block:: text

   tree          sinks    min ns    max ns   limit   skew ns   limit   status
   clk_bx         7240     3.053     3.463     3.5     0.411    0.60   ok
   clk_mem        1852     3.163     3.638     4.0     0.475    0.60   ok
   clk_out         410     3.184     3.596     4.0     0.412    0.60   ok
   crossing          pairs   skew ns   limit   status
   clk_bx/clk_mem      774     0.233    0.40   ok
   clk_bx/clk_out     3507     0.223    0.40   ok
   hub ...: 4281 crossing pairs, 0 with an end outside   ok

* ``clk_bx`` ends at 3.463 ns against 3.35 ns. The latest sinks are ``u_counters.snapshot`` and
  the ``cfg_active`` taps, whose ``clk_mem`` partners in ``scan_cfg`` sit up to 3.533 ns. The
  ``clk_mem`` hub branch is not balanced: ``clk_mem_hub_tap_4`` (0.54 mm west of the dividers)
  sits behind four trunk inverters and a ``clkbuf_16`` tap cell and arrives at 3.40 to 3.53 ns
  unlifted, while ``clk_mem_hub_tap_3`` behind three inverters and a ``clkinv_8`` arrives at
  3.16 to 3.26 ns. The late hub taps set the ``clk_bx`` window from above.
* ``clk_mem`` skew is 0.475 ns against 0.45 ns, for the same reason.

What was not done
-----------------

* The 800 um trial's global route was stopped and not measured.
* No trial was routed in detail. The release run that follows (run r31) is the first to route
  with this hub.
