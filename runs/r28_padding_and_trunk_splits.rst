===================================================================
Run r28: placement padding, trunk splits and out_clk hold in shift
===================================================================

Run r28 is a set of placement and tree-stage trials on the netlist of run r27, measured with a
global route of 50 congestion iterations and with the tree stage, and the final run of the
committed stages (commit ``a4a0552``) from the scan database through the four hold passes. It was
not routed in full here. The release run that followed it (run r29) stopped at global routing:
the tree stage adds routing demand to the hub that the placed database, on which these trials
were judged, does not show.

.. image:: images/r28_place.png
   :width: 420
   :alt: placement of run r28 after the tree stage

Causes
------

* **Overflow in the hub band.** At 60% target density without padding the placer packs the cells
  of the band between the west-arm banks and the tower maps: cells covered 56% of the hub region's
  365,700 um\ :sup:`2` and about 70% of its western half (x 1,000 to 1,500 um, y 1,500 to
  1,750 um), while the standard cells cover about 11% of the core that the macros leave free
  (431,141 um\ :sup:`2` of cells). The band's nets run east-west on met1 and met3, and a global
  route of 50 iterations kept 456 tracks of overflow there (run r27).
* **Trunk stages that carry no wire.** The trunk builder walked each net's shortest branch first,
  so the first side branch took the net's load budget; on run r27's placement the path north
  started with a second inverter 25 um from the root. With the walk reversed, the second of two
  branches of nearly equal reach still starts with a repeater one grid cell out, on a net that the
  first filled. On the padded placement the root's two branches reached 2,300 and 2,240 um, and
  bank 0's registers sat seven inverters from the root, two of them within 100 um of the one
  before.
* **A side-branch buffer.** A ``clkbuf_16`` at a side branch costs 0.46 ns at ss against 0.22 ns
  for a ``clkinv_16``, and put the finder's registers, 1.1 mm from the dividers, latest of all
  ``clk_mem`` sinks before the balance (3.896 ns, run r27's placement).
* **out_clk in shift.** In scan shift ``out_clk`` is timed against a register at the mean clock
  arrival. On the padded placement it missed hold by 0.150 ns at ff and 0.171 ns at ss after the
  tree stage. The forwarded clock takes the early derate and the register the late one, the
  ``hclk`` tree arrives 0.58 ns late in shift through its 2 mm test wire, the test input's chain
  is cut to whole ``clkbuf_4`` steps, and the forwarding branch sat low in the ``clk_out`` window.
  The resizer does not delay a clock net, so the hold pass could not repair it.

Changes
-------

1. **Placement.** Both global passes aim at 50% of each bin and keep one site free to the right of
   every cell (``-pad_right 1``), and the legaliser keeps that site too (``place_density`` and
   ``place_padding`` in ``flow/settings.tcl``).
2. **Trunk walk.** Each net is walked longest branch first, a side branch starts with a
   ``clkinv_16`` (the taps behind it follow its polarity), and two long branches whose reach
   differs by 200 um or less each start with a ``clkinv_16`` where they part.
3. **Forwarded clock.** The tap of the output registers and the forwarding cell is aimed within
   0.1 ns of the top of the divided window, and the hold pass in shift adds ``clkbuf_4`` cells at
   the ``clk_out`` test input, one at a time, until ``out_clk`` meets hold with the pass's 0.1 ns
   margin.

Placement trials
----------------

Each placement was routed globally with the route stage's layers and adjustments and 50
congestion iterations (the route stage's own setting):

.. list-table:: Global route of each placement, 50 iterations
   :header-rows: 1
   :widths: 50 25 25

   * - Placement
     - Overflow (tracks)
     - Wirelength (m)
   * - 60%, no padding (run r27)
     - 456
     - 4.79
   * - 60%, one site of padding
     - 14
     - 4.65
   * - 50%, one site of padding (committed)
     - 3
     - 4.57
   * - 40%, no padding
     - 74
     - 4.88
   * - 30%, no padding
     - 54
     - 5.38

The padding, not the lower target, did most of the work: without it, spreading the cells further
lengthened the wires and left more overflow. The committed placement converged where run r27's
did not:

.. image:: images/r28_congestion.png
   :width: 300
   :alt: congested gcells after 50 iterations, run r28 placement

.. image:: images/r27_congestion50.png
   :width: 300
   :alt: congested gcells after 50 iterations, run r27 placement

The floorplan check passes on the committed placement (3,990 crossing registers inside the hub,
eight chains of 1,278 or 1,279 flops).

Tree trials
-----------

The latest divided sink before the balance, from the tree stage cut short before the balance, on
each placement:

.. list-table:: Latest divided sink before the balance (ns, ss, estimated wires)
   :header-rows: 1
   :widths: 60 20 20

   * - Trunk builder
     - r27 placement
     - r28 placement
   * - shortest branch first, ``clkbuf_16`` side branches (run r27)
     - 3.896
     -
   * - longest branch first
     - 3.767
     -
   * - longest first, ``clkinv_16`` side branches
     - 3.701
     - 3.912
   * - the same with ``clkinv_8`` side branches
     -
     - 3.912
   * - the same with a 0.09, 0.18 or 0.24 pF net budget (against 0.12)
     -
     - 4.061, 3.950, 3.965
   * - longest first, ``clkinv_16`` side branches, split at branches within 200 um (committed)
     - 3.664
     - 3.732
   * - the same, split within 400 um
     -
     - 3.732

Tree stage
----------

The whole tree stage with the committed builder, on run r28's placement, from the project's clock
check on the database after the four hold passes (estimated wires, ss):

.. list-table:: Tree stage against its targets
   :header-rows: 1
   :widths: 40 25 20 15

   * - Figure
     - Result
     - Target
     - Met
   * - ``clk_bx`` insertion
     - 2.961 to 3.384 ns
     - 3.35 ns
     - no
   * - divided insertion
     - 3.194 to 3.684 ns
     - 3.85 ns
     - yes
   * - skew in ``clk_bx``, ``clk_mem``, ``clk_out``
     - 0.423, 0.490, 0.425 ns
     - 0.45 ns
     - ``clk_mem`` no
   * - crossing pairs ``clk_bx``/``clk_mem``, ``clk_bx``/``clk_out``
     - 0.265, 0.246 ns
     - 0.25 ns
     - ``clk_mem`` no
   * - ``clk_out`` in shift
     - 3.328 to 3.753 ns
     - 4.0 ns (limit)
     - yes

Setup WNS at the tree stage is +0.844 ns. Hold after the four passes: +0.096 (``func``, ff),
+0.232 (``func``, ss), +0.101 (``shift``, ff) and +0.133 ns (``shift``, ss); no hold cell was
rejected. The ``shift`` pass at ff added two ``clkbuf_4`` cells at the ``clk_out`` test input,
after which ``out_clk`` meets hold by 0.108 ns at ff and 1.037 ns at ss.

The same builder on run r27's placement (before the split at near-equal branches) gave ``clk_bx``
2.992 to 3.344 ns, ``clk_mem`` 3.147 to 3.646 ns and crossings of 0.242 and 0.275 ns, but that
placement does not route.

Latest sinks and the remaining misses
-------------------------------------

The latest divided sinks are bank 1 lane 0's write registers (3.684 ns), then the output
registers on the forwarding tap (3.642 ns) and the tower-sum registers (3.56 ns). The latest
``clk_bx`` sinks are the counters' snapshot and ``cfg_active`` registers at the hub
(3.36 to 3.384 ns), held within 0.25 ns of their ``clk_mem`` partners, the ``scan_cfg`` copy
registers:

.. code-block:: text

   divided  clk_bx   divided tap         clk_bx tap          divided pin
   3.549    3.351    clk_mem_hub_tap_9   clk_bx_hub_tap_13   u_towers.u_hub.scan_cfg[271]
   3.520    3.350    clk_mem_hub_tap_7   clk_bx_hub_tap_14   u_towers.u_hub.scan_cfg[176]
   3.516    3.307    clk_mem_hub_tap_4   clk_bx_hub_tap_10   u_towers.u_hub.scan_cfg[85]

The window's bottom for the divided taps is 3.23 ns (the divided latest less 0.45 ns), and these
taps land at 3.40 to 3.55 ns. Their unlifted latency was a few hundredths under the bottom, and the smallest lift that the balance can build is one
``clkbuf_2`` (0.174 ns) plus the offset of the chain's end cells (0.05 to 0.10 ns), so they land
0.2 to 0.3 ns above the bottom and pull their ``clk_bx`` partners, and with them the ``clk_bx``
latest, up by as much. The same coarse step leaves ``clk_mem_hub_tap_11`` unlifted below the
window (3.19 ns), which makes the ``clk_mem`` skew 0.490 ns. A lift step under 0.1 ns, as the
design review's case H4 asks for, is not built yet; the tap-cell swap that would give one raised
the slew at the gates behind the tap (see the clock stage's comments).

What was not done
-----------------

The tree stage misses three of its targets (``clk_bx`` by 0.034 ns, the ``clk_mem`` skew by
0.040 ns and the ``clk_bx``/``clk_mem`` pair by 0.015 ns). The release run was started on this
tree all the same, to measure the routed figures against the limits (3.5 ns, 0.6 ns, 0.4 ns); the
tree-stage gate for routing is therefore not met for this release and is listed as unmet. The
50-iteration global routes were run with a copy of the route stage's first global route, outside
the flow; the three-iteration ``make route-probe`` counts (8,880 to 10,893 tracks on the trial
placements against 9,990 for run r27's) did not separate the trials.
