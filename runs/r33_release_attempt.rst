==========================================================
Run r33: release attempt, routed clean with a setup miss
==========================================================

Run r33 is one ``make signoff`` from a fresh clone of commit ``df70c06`` with an empty ``build/``
and an empty ``HOME``, at 4 threads, meant as the release 1.2 run. It is the first release 1.2
run that routes: global routing converged, detailed routing ended with no marker, and the ECO
stage ran on the routed database. The extracted setup at ss misses by 1.014 ns after the ECO,
on a net that global routing sent around the congested hub and that the repair on the guides
then buffered along that detour, so release 1.2 is not made.

.. image:: images/r33_route.png
   :width: 420
   :alt: run r33 after routing

Tree stage
----------

The tree stage reproduced run r32's (and run r30's trial of the same commit) exactly, on the
estimated wires at ss:

.. code-block:: text

   tree          sinks    min ns    max ns   limit   skew ns   limit   status
   clk_bx         7240     2.962     3.382     3.5     0.420    0.60   ok
   clk_mem        1852     3.151     3.655     4.0     0.504    0.60   ok
   clk_out         410     3.243     3.547     4.0     0.303    0.60   ok
   crossing          pairs   skew ns   limit   status
   clk_bx/clk_mem      774     0.206    0.40   ok
   clk_bx/clk_out     3507     0.219    0.40   ok
   hub ...: 4281 crossing pairs, 0 with an end outside   ok

Against the tree-stage targets of release 1.2 it misses two: ``clk_bx`` ends at 3.382 ns against
3.35 ns, and the ``clk_mem`` skew is 0.504 ns against 0.45 ns. The divided latest (3.655 ns) and
both crossings meet theirs. The run was started with these two misses to measure the routed
figures.

Routing
-------

.. code-block:: text

   global route: 0 congested gcells, at most 0 tracks over
   route: repairs on the guides
   global route after repair: 0 congested gcells, at most 0 tracks over
   route: repair after the antenna passes on the guides
   setup WNS at ss        -0.503 ns (guides, estimated)
   route: 2 gcells one track over, left to the detailed router

The first global route took 5 min. The antenna repair on the guides placed 9,054 diodes (5,611
in run r18) and left two gcells one track over, which the detailed router cleared: its markers
fell from 33,432 to 0 in seven iterations, and three antenna rounds (116, 12 and 1 nets) each
routed again to 0 markers.

.. code-block:: text

   router DRC markers     0
   antenna nets           0
   antenna diodes         10048
   utilization            49.45 %

The track map (``images/r33_routing_map.png``) has 91.2% of the 20 um tiles under 50% of their
tracks, 8.2% at 50 to 70%, 0.5% at 70 to 85% and none above. The wire is 1,240.6 mm on met1,
1,350.8 on met2, 1,016.8 on met3 and 460.3 on met4.

.. image:: images/r33_routing_map.png
   :width: 300
   :alt: routed track use of run r33

The setup miss
--------------

On the extracted wires the ECO stage's first pass found::

  before: setup WNS -2.941 ns, hold WNS -0.091 ns, 33 slew and 3 capacitance misses
  cells new, resized or moved  103
  after: setup WNS -1.014 ns, hold WNS 0.024 ns, 18 slew and 3 capacitance misses

The ECO repairs setup by sizing only, and 103 cells took it to -1.014 ns. The worst paths all
end at bit 88 of the FIFO entries and start at the matcher's ``kept_valid``:

.. code-block:: text

   Startpoint: u_regions.u_matcher.kept_valid$_DFF_PN0_ (clk_bx)
   Endpoint: u_packer.u_fifo.g_entry[19].data_q[88]$_DFF_P_ (clk_bx)
        Cap     Slew    Delay     Time
                                 3.500   clock network delay (propagated)
      0.025    0.348    0.921    4.420 ^ kept_valid$_DFF_PN0_/Q (sdfrtp_1)
      0.128    0.218    0.483    4.903 ^ place11367/X (clkbuf_16)
      0.203    0.327    0.460    5.363 ^ wire13788/X (buf_16)
      0.178    0.250    0.401    5.764 ^ wire13787/X (buf_16)
      0.142    0.227    0.620    6.384 ^ wire13786/X (buf_16)
      0.155    0.256    0.518    6.902 ^ wire13785/X (buf_16)
      0.204    0.327    0.462    7.364 ^ wire13784/X (buf_16)
      0.188    0.305    0.536    7.901 ^ wire13783/X (buf_16)
      ...
      0.147    1.569    1.433   12.430 ^ _21002_/Y (o21ai_4)
      0.195    0.604    1.053   13.483 ^ place9987/X (buf_6)
                                13.538   data arrival time
                                12.524   data required time
                                -1.014   slack (VIOLATED)

``kept_valid`` sits at (1,183, 1,499) um in the hub, and its four loads (the FIFO's write select
and an event counter register) at (1,426 to 1,532, 1,681 to 1,695), 350 um away. At the tree stage
one ``buf_4`` (``place11367``) drove all four directly. The global route then took this net on a
detour of several millimetres around the congested north half of the first hub rectangle, and the
route stage's repair on the guides buffered it along that route under the 1 mm wire limit: six
``buf_16`` cells, at (787, 1,534), (376, 2,086) west of the tower maps, (1,014, 2,369) and (1,696,
2,356) above them, (2,301, 2,105) beside bank 2 and (1,922, 1,564) above the notch, before the
loads. The write select hangs at the end of that chain, 7.9 ns after the clock edge. On placement
estimates the path had +0.335 ns at the tree stage, and -0.503 ns was the worst setup on the
guides after the repairs.

The detour is not the only one. The route stage's first repair on the guides found 488 long
wires, against 287 in run r18. A search of the guides that the stage left before detailed routing
(a diagnostic outside the flow) found 37 nets of up to six pins whose guides are over 1 mm long and
over three times their pins' span; the longest, ``net13780``, has 10.8 mm of guides over a 319 um
span.

The other misses are slew at the same FIFO bit (1.57 ns against 1.5 at ``_21002_``) and on one
net in the north half of the first hub rectangle, where ``_30645_`` (``a22oi_2``) drives
``_30646_`` 140 um away with 2.10 ns of slew. That is where global routing had left its last
congested gcells.

The passes at ss and tt after the first had nothing to repair. The pass of ``func`` at ff
resized one cell for a hold miss of -0.013 ns, and its detailed routing then stopped:

.. code-block:: text

   shift at slow:    setup WNS 8.381 ns, hold WNS 0.205 ns, nothing to repair
   func at typical:  setup WNS 2.149 ns, hold WNS 0.016 ns, nothing to repair
   shift at typical: setup WNS 8.570 ns, hold WNS 0.016 ns, nothing to repair
   func at fast:     setup WNS 2.969 ns, hold WNS -0.013 ns, 1 cell
   func at fast: FAILED, ERROR DRT-0206] checkConnectivity error., database kept
   shift at fast: FAILED, ERROR DRT-0206] checkConnectivity error., database kept
   antennas: FAILED, ERROR DRT-0206] checkConnectivity error., database kept

The router found breaks only on trunk nets that carry the double-width, double-spacing rule, none
of which the pass had touched (``clk_mem_trunk_2_out``, ``_7_out``, ``_9_out``, ``_13_out``,
``_21_out``, ``_31_out`` and ``clk_out_trunk_0_out``, "pin not visited"). Each failed pass keeps
its input database, so the final database is the one of the ``func`` pass at ss. In run r18 only
that first pass changed anything, so no ECO routed a second time there.

The timing stage on the final database:

.. code-block:: text

   func at ss:  setup WNS -1.014 ns, TNS -220.515 ns (817 endpoints, all clk_bx); hold +0.024 ns
   func at ff:  setup WNS +2.969 ns; hold WNS -0.013 ns (one clk_mem endpoint)
   shift at ss: setup WNS +8.381 ns; hold +0.205 ns
   shift at ff: setup WNS +8.648 ns; hold WNS -0.013 ns (one endpoint)

Open trunk nets
---------------

The sign-off command's parasitics check found 17 of 41,971 nets with no or partial parasitics at
every corner, all of them ``clk_mem`` and ``clk_out`` trunk nets (``clk_mem_trunk_2_out``,
``_5_out``, ``_6_out``, ``_7_out`` and others). Their wires are those of the route stage up to the
ECO stage's first pass and differ after it (``clk_mem_trunk_2_out``: 162 wire entries in the
route stage's database, 110 after that pass), so the first ECO route changed them and left them
open although it reported no marker. The later passes found the same nets broken (case H7).

Clocks
------

The project's clock check on the final database, func at ss:

.. code-block:: text

   tree          sinks    min ns    max ns   limit   skew ns   limit   status
   clk_bx         7240     3.049     3.617     3.5     0.568    0.60   FAIL
   clk_mem        1852     2.999     3.905     4.0     0.906    0.60   FAIL
   clk_out         410     3.228     3.535     4.0     0.308    0.60   ok
   crossing          pairs   skew ns   limit   status
   clk_bx/clk_mem      774     0.607    0.40   FAIL
   clk_bx/clk_out     3507     0.295    0.40   ok
   hub ...: 4281 crossing pairs, 0 with an end outside   ok

The final database holds the open trunk nets above, so the same check was run again, outside
``make signoff``, on the route stage's database with the ECO stage's extraction of it
(``route_slow.spef``), whose trunk nets are whole:

.. code-block:: text

   tree          sinks    min ns    max ns   limit   skew ns   limit   status
   clk_bx         7240     3.049     3.616     3.5     0.567    0.60   FAIL
   clk_mem        1852     3.153     3.904     4.0     0.751    0.60   FAIL
   clk_out         410     3.234     3.543     4.0     0.309    0.60   ok
   crossing          pairs   skew ns   limit   status
   clk_bx/clk_mem      774     0.607    0.40   FAIL
   clk_bx/clk_out     3507     0.292    0.40   ok

Only the earliest ``clk_mem`` sinks (bank 0, lane 1) differ, by 0.15 ns. The latest ``clk_bx``
sinks are the ``u_counters.snapshot`` registers at 3.616 ns, 0.265 ns below run r18's 3.881 ns,
and the latest ``clk_mem`` sinks the hub's ``scan_cfg`` registers at 3.904 ns, 0.25 ns above
their tree-stage figure. The worst crossing is ``cfg_active[24]`` to ``scan_cfg[24]``. The
``scan_cfg`` registers sit in the north half of the first hub rectangle, where global routing
left its last congested gcells and sent nets around them (case H6), and the ``clk_bx`` taps
that follow their ``cfg_active`` partners, with the ``snapshot`` registers on them, end over
3.5 ns. At ff every tree and crossing met its limit. The clock check's failing cases (tight
limits, a planted far crossing) failed as expected.

.. list-table:: Clock check at ss, func, routed (ns)
   :header-rows: 1
   :widths: 40 15 22 23

   * - Figure
     - Limit
     - r18
     - r33 (route stage)
   * - ``clk_bx`` latest
     - 3.5
     - 3.881
     - 3.616
   * - ``clk_mem``, ``clk_out`` latest
     - 4.0
     - 3.811, 3.705
     - 3.904, 3.543
   * - skew in ``clk_bx``, ``clk_mem``, ``clk_out``
     - 0.6
     - 0.561, 0.397, 0.260
     - 0.567, 0.751, 0.309
   * - crossing skew to ``clk_mem``, ``clk_out``
     - 0.4
     - 0.362, 0.370
     - 0.607, 0.292

Sign-off
--------

The run took 2 h 54 min and ended::

  SIGNOFF FAIL ludvika_rtag (not signed off): 21 passed; failed: routing, antenna, drc, lvs,
  parasitics, slack, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

* ``slack``: setup -1.018 ns in ``func`` at ss (822 endpoints), hold -0.016 ns in both modes at ff
  (``scan_cfg[10]`` to ``scan_cfg[15]``).
* ``electrical``: 18 pins over slew and 3 over capacitance at ss in both modes.
* ``parasitics``, ``routing``, ``lvs``: the 17 open trunk nets; ``routing`` and ``drc`` also count
  22 met3 and 8 met4 minimum-area markers on them.
* ``antenna``: two nets over the ratio (``net9989`` on met3, 425.6 against 400).

The bench, coverage, mutants, gate-level simulation, equivalence, crossings, constraints, clocks,
power and IR checks passed. The project's floorplan and scan check, the scan flush of all eight
chains, the four-state reset checks and the hand-off read-back passed, each with its failing case
rejected. The command recorded these figures; ``runs/signoff.csv`` keeps run r18's, the last
signed run's:

.. list-table:: Figures recorded by the sign-off command
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r18
     - r33
   * - sustained hits per 1,000 cycles, worst latency
     - 1,000, 2,720
     - 1,000, 2,732
   * - cells after synthesis
     - 29,587
     - 32,564
   * - cell area (um2)
     - 483,086
     - 588,376
   * - wire length (m)
     - 2.96
     - 3.99
   * - power on the workload (mW, estimate)
     - 124.7
     - 138.8
   * - setup, hold slack (ns)
     - +0.066, +0.085
     - -1.018, -0.016

Trial: tap cell swaps
---------------------

The balance has no lift under the smallest chain (about 0.17 ns plus its end offset), which
keeps some taps below their window. A trial on run r32's placement (not in the flow) let each tap
also take a weaker cell of its own kind (``clkbuf_8`` or ``clkbuf_4`` for a ``clkbuf_16``,
``clkinv_4`` or ``clkinv_2`` for a ``clkinv_8``). Nine taps took one. The ``clk_mem`` skew at the
tree stage fell from 0.504 to 0.460 ns, ``clk_bx`` stayed at 3.385 ns, the crossings were 0.205
and 0.230 ns, and the worst slew at a register clock pin at tt on estimated wires stayed at
126.5 ps (126.3 ps without the swaps).

What was not done
-----------------

* Release 1.2 was not made. ``signoff/pending`` now holds this run's misses: ``clock_insertion``
  with the route stage's figure above, and the seven failed checks of the sign-off command.
* The hand-off views of this run were written and read back, but they are not a release.
* The detoured net was not rerouted or rebuffered, and the other nets of the route were not
  searched for detours of the same kind.
