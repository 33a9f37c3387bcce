=================================================================
Run r27: the hub's registers spread by a two-pass placement
=================================================================

Run r27 changes how the placement stage (``flow/place.tcl``) puts the hub's registers into the hub
region. It is a set of placement trials on the netlist of run r26, each measured with a short
global route, and a final run of the committed stage from the scan database through the tree
stage. Nothing was routed in full or signed off.

.. image:: images/r27_place.png
   :width: 420
   :alt: placement of run r27

Cause
-----

In runs r24 and r26 the 3,990 crossing registers were fixed for global placement in columns of
20 um filled to 85%. They filled most of the hub on their own, the logic that joins them (the
FIFO's read select, the matcher, the region table) was pushed out of it, and a three-iteration
global route counted 68,330 tracks of overflow (run r26).

Changes
-------

1. **Two passes.** A first global placement, driven by wirelength, places every cell freely, the
   hub's registers too. Those registers are then spread evenly over the hub, 30 um inside its
   edges: sorted by x into 20 um columns of equal count, and each column by y, so that they keep
   their order from the first pass. They are fixed there, and a second global placement, driven by
   timing, places the rest around them. A first version ranked the registers in x and in y
   separately; the two ranks are correlated, and it put up to 69 registers into one 20 um square
   (about five times its area), so it was replaced by the columns (at most 8 a square).
2. **The configuration's registers go with them.** The configuration is written in ``hclk`` into
   staging registers and copied into hold registers, which the crossing registers read. Run r24
   held every register that an AHB-Lite input loads beside its pin, the staging registers
   included, so that about 220 of their nets crossed the row of tower maps between the north pins
   and the hub, where the macros leave two 60 um channels. The stage now takes the ``hclk``
   registers within three cells of a crossing register's input, and those within three cells of
   them, into the hub with the crossing registers: 672 registers (the 336 hold registers, 304
   staging registers and 32 others).
3. **The dividers stay put.** In the first full trial the floorplan check failed: bank 0 lane 0's
   far clock pin lay 2,304 um from the ``clk_mem`` divider, over the 2,300 um reach. The scan
   stage gives each divider a wider scan flop (9.66 um for 7.36), which then overlaps the mux cell
   beside it, and the legaliser had moved the divider 8 um east. The two dividers now stay fixed
   through legalisation on their floorplan sites, and the mux cells move instead. Held with the
   mux cells as well, the legaliser could not place the overlapping cells (DPL-0033).

Results
-------

A three-iteration global route with the route stage's layers and adjustments, as
``make route-probe`` runs it, on each placement:

.. list-table:: Placements, three congestion iterations
   :header-rows: 1
   :widths: 50 25 25

   * - Placement
     - Total overflow (tracks)
     - Wirelength (m)
   * - run r18 (release 1.1)
     - 2,906
     - 3.32
   * - run r26 (columns at 85%)
     - 68,330
     - 5.06
   * - two passes
     - 26,636
     - 4.51
   * - two passes, second one also routability-driven
     - 25,241
     - 4.53
   * - two passes with the configuration's registers
     - 10,058
     - 3.90
   * - the same at a placement density of 0.5
     - 9,229
     - 3.96
   * - the committed stage (final run)
     - 9,990
     - 3.90

The routability-driven pass ended without reaching its target (GPL-0089). The placer's
``-incremental`` mode did nothing here: with every cell already placed it skips itself (GPL-0156),
so the second pass is a full one.

Without the configuration's registers, 362 nets crossed the tower-map row, 222 of them from the
register file (release 1.1: 215 nets, none from the register file); with them, 253. Most of the
remaining overflow lies in the hub's west half, (1,000 to 1,250, 1,500 to 1,750) um, and over the
tower maps, where the router laid vertical wires across macros.

The same global route with 50 congestion iterations did not converge on the final placement: 456
tracks of overflow remained after all 50, with 4.79 m of wire, 160 of them in the 250 um square at
(1,000, 1,500) um and 96 in the one east of it. On the placement with the configuration's registers
before change 3 it left 620 tracks and 4.78 m. On the placement
without them it left 1,091 tracks and 6.16 m. Release 1.1 converged after 16.

.. image:: images/r27_congestion.png
   :width: 420
   :alt: congestion after three iterations, run r27 final placement

Red marks overflow in gcells with tracks, blue overflow laid over macros (``flow/congestion_map.py``).

Tree stage
----------

The final run took the committed stage from the scan database of run r26's netlist through the
floorplan check, the route probe and the tree stage. Placement ends at 47.08% utilization, and the
floorplan check passes every item, with all 3,990 crossing registers inside the hub. The route
probe counts 9,990 tracks of overflow after three iterations (2,892 in gcells with tracks, 7,098
laid over macros, in 8,272 congested gcells) and 3.90 m of wire. The clock stage's balance read::

  balance round 0, clk_mem, clk_out: sinks from 2.482 to 3.896 ns
  balance round 0, clk_bx: sinks from 1.510 to 3.300 ns
  balance round 10, clk_mem, clk_out: sinks from 3.406 to 3.891 ns
  balance round 10, clk_bx: sinks from 3.181 to 3.578 ns
  balance round 10, hclk: sinks from 2.217 to 2.474 ns
  balance round 10: worst crossing pair 0.262 ns

and its report, after setup repair (ss, estimated wires)::

  clock        sinks    min ns   mean ns    max ns
  clk_mem       1852     3.383     3.616     3.874
  hclk           744     2.217     2.398     2.508
  clk_bx        7240     3.160     3.316     3.557
  clk_out        410     3.431     3.505     3.603
  setup WNS              0.998 ns

None of the tree-stage targets holds: ``clk_bx`` ends at 3.58 ns against 3.35, the divided clocks
at 3.89 ns against 3.85, and the worst crossing pair is 0.262 ns against 0.25. Routing was therefore
not started. The hold passes added 291 cells in ``func`` and 63 in ``shift`` at ff and none at ss;
the setup rule removed none, so moving the staging registers away from the AHB-Lite pins did not
bring back run r21's conflict between ``shift`` hold and ``func`` setup.

Where the divided clocks lose time
----------------------------------

On this run's first placement the latest ``clk_mem`` sinks at the tree stage (ss, estimated wires)
are the finder's registers just west of the hub, at (930, 1,775) um (3.856 ns), then registers of
the west-arm banks and the tower maps' band (3.79 ns), where run r21's tree reached 3.75 ns. Each divided clock spends
about 1.43 ns at ss before its trunk starts: 0.125 ns at the ``clk_bx`` port, 0.25 ns in the
``clkbuf_8`` that feeds the dividers, 0.66 ns in the divider and 0.39 ns in the clock mux. The
trunk to the bank 1 lane 0 gate then has five inverters on run r21's placement (a trial of run
r25), six on run r26's and seven on this run's first placement, about 0.2 ns each, and the tap cell
is a ``clkbuf_16`` (0.37 ns) where the count is odd. On this run's first placement the root inverter also drives two
branches of about 500 um south along the notch edge; the trunk builder walks them first, they use
up the root net's load budget, and the branch north toward the tower maps and the west arm starts
with a second inverter 25 um from the first. The builder places repeaters by load and distance on
every path alike, so the path to the farthest taps gains stages from side branches near the
root. Raising its load budget from 0.12
to 0.18 or 0.24 pF (two trials on the placement at density 0.5) did not meet the targets either:
``clk_bx`` ended at 3.457 and 3.602 ns, the worst crossing pair at 0.275 and 0.321 ns. A
trial on the final placement that gave every long branch at the root a ``clkbuf_16`` of its own
made the latest divided sink later before the balance (3.949 ns against 3.896), since the buffer
delays the branches that it relieves. A ``clkbuf_2`` in place of the ``clkbuf_8`` that feeds the
dividers gave 3.916 ns. Neither change was kept.

Next
----

- The hub's west half still overflows. In the 50-iteration route of the final placement, the nets
  named in the overflowed gcells of the square at (1,000, 1,500) um are mostly the configuration's:
  ``cfg_hold`` (214 mentions), the staging registers' ``low_q`` and ``high_q`` (281), the
  ``clk_mem`` copy ``scan_cfg`` (109), ``cfg_active`` (91) and the counters (99), against 526
  repair-buffer nets whose sources were not traced. The configuration's wide buses, taken into the
  hub in their first-pass order, end up together in its west half; spreading them over the whole
  hub, or narrowing the path from the staging registers to the copies, is the next thing to try.
- The divided trunks need fewer stages to their farthest taps, for example by driving the taps
  near the root from side branches, before ``clk_bx`` can end under 3.35 ns at the tree stage.

Not run: the full global route, detailed routing, the ECO stage and sign-off.
