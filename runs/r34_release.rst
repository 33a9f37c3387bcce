=================================
Run r34: release 1.2
=================================

Run r34 is one ``make signoff`` from a fresh clone of commit ``1204d05`` with an empty ``build/``
and an empty ``HOME``, at 4 threads: the release 1.2 run. It fixes the two faults that stopped run
r33 (review cases H6 and H7) and one that a trial of this run's routed database showed (case H8).
The sign-off command ended with SIGNOFF PASS, every own check of the project passed, the clock
insertion check included, and ``signoff/pending`` was empty, so release 1.2 is made at commit
``1204d05``.

.. image:: images/r34_route.png
   :width: 420
   :alt: run r34 after routing

Changes since run r33
---------------------

* Global routing holds back 0.20 of met2 and none of met4, against 0.35 and 0.05 before
  (``flow/settings.tcl``), and the route stage reports the few-pin nets on detours after its first
  global route and again before detailed routing (case H6).
* Every ECO route holds the wires of the nets with a non-default rule, the divided trunks, as they
  are (``flow/reroute.tcl``), and stops if one of them changed; ``make hold-wires-bad`` plants a
  changed wire and is run by ``make signoff`` (case H7).
* The ECO stage sizes for setup to 0.2 ns above zero (``flow/eco.tcl``, case H8).
* ``signoff/pending`` is empty.

Global routing of run r33's tree database
-----------------------------------------

Each figure below is from a global route of run r33's ``cts.odb`` at 4 threads with the route
stage's settings and only the layer derates changed, outside the flow (scripts not in the
repository). The first global route of run r33 had ended with no congested gcell, but after 41
of its 50 congestion iterations. A route of no iterations shows where the overflow that those
iterations removed began: of 25,285 tracks, 15,479 lay in gcells with no capacity at all (over the
macros, which the first pattern route crosses), 3,221 in the hub, almost all of them vertical,
and 402 elsewhere. The negotiation then moved the hub's nets around it.

.. code-block:: text

   derates (met1 met2 met3 met4)    0.45 0.35 0.10 0.05   0.45 0.20 0.10 0.0   0.30 0.20 0.0 0.0
   hub overflow, no iterations      3,221 tracks          809                  610
   congestion iterations            41                    13                   28
   wire on the guides               4.99 m                4.50 m               4.46 m
   setup at ss on the first guides  -5.864 ns             -0.503 ns            -0.433 ns
   few-pin nets on detours          391 (681.8 mm)        176 (220.2 mm)       157 (183.9 mm)

A net on a detour has at most six pins and guides over twice its pins' span plus 50 um and over
300 um beyond it, the count that the route stage now reports. The worst of them at the old
derates was a hit write net of bank 0 with 12.7 mm of guides over a 639 um span. The route
stage's repairs buffer such nets along their guides, which is how run r33's ``kept_valid`` net
got six ``buf_16`` cells. The nets that stay on detours with the lower derates were not examined
one by one. The route stage ran to its end with the second set
(the route stage of the flow, on run r33's tree database): setup on the guides after its repairs
was +0.199 ns (-0.503 ns in run r33), detailed routing went from 33,190 markers to none in eight
iterations (26 min), three antenna rounds of 98, 18 and 5 nets ended with no marker and no
antenna net, and the wire was 3.71 m (4.07 m in run r33). The third set also routed with no marker,
in eleven iterations, and was not taken further.

ECO routes on run r33's routed database
---------------------------------------

The trunk-rule nets were rerouted by every ECO route because the detailed router reads a routed
net's wires back at the layer's default width and skips the rule that each path carries, so in a
new session the 0.6 um trunk wires look too narrow. All 42 of them changed in run r33's first ECO
route, 17 were left open, and the later passes stopped on them with DRT-0206. The router does not
reroute or write back a net whose wires are marked ``FIXED``. Each ECO route now rewrites those
nets' paths as ``FIXED``, puts an obstruction of the path's real width on each ruled segment so
that new wires keep their spacing from the wide metal, and afterwards rewrites them as ``ROUTED``,
removes the obstructions and compares every held wire with what it held. The rewrite gives the
same wire data back exactly (all 42 nets of run r33's routed database, compared op by op).

The ECO stage was run again on run r33's routed database with this change (``make eco``, 4
threads): every pass completed, the 42 nets stayed unchanged, and the pass at ff that had
stopped in run r33 repaired its hold miss:

.. code-block:: text

   func at slow:  setup -2.941 -> -1.008 ns, 103 cells, 205 nets rerouted, 0 markers
   func at fast:  hold -0.012 -> +0.027 ns, 1 cell, 0 markers
   antennas:      7 gate pins over the rule -> 0, 14 diodes, 0 markers
   all passes:    done; reroute: 42 held nets unchanged and marked ROUTED again

``make hold-wires-bad`` removes the last segment of one held net between the hold and the
release; the check stopped with "the detailed route changed the held wires of 1 nets:
clk_mem_trunk_0_out", after a hold and release with no change in between had passed.

The ECO margin
--------------

The ECO stage's first pass on the trial route above found setup at ss -0.575 ns on extracted
wires, with 24 slew and 3 capacitance misses. Ten drivers were upsized for the electrical misses
and sizing for setup worked to the margin:

.. code-block:: text

   setup margin   cells sized   setup in the session   after routing and extraction
   0.0 ns         2             +0.113 ns              -0.020 ns
   0.1 ns         2             +0.113 ns              -0.020 ns
   0.2 ns         3             +0.227 ns              +0.119 ns

Sizing is timed on the old extracted wires of the resized cells, and their new wires cost about
0.11 to 0.13 ns on the worst path, the clock gate enable of the FIFO's entry 19. The stage now
sizes to 0.2 ns (case H8). The project's clock check on that pass's database met every limit in
both modes at ss and ff: at ss in ``func``, ``clk_bx`` 2.943 to 3.478 ns, ``clk_mem`` 3.151 to
3.662 ns (skew 0.510), ``clk_out`` 3.221 to 3.530 ns, crossings 0.208 and 0.217 ns.

Tree stage
----------

The tree stage reproduced runs r32 and r33 exactly (``reports/cts.txt`` unchanged), on the
estimated wires at ss: ``clk_bx`` 2.962 to 3.382 ns, ``clk_mem`` 3.151 to 3.655 ns, ``clk_out``
3.243 to 3.547 ns, crossing pairs 0.206 and 0.219 ns, setup +0.763 ns.

Routing
-------

.. code-block:: text

   global route: 0 congested gcells, at most 0 tracks over
   global route: 176 nets of up to six pins on detours, 220.17 mm beyond their spans
   route: repairs on the guides
   global route after repair: 0 congested gcells, at most 0 tracks over
   route: repair after the antenna passes on the guides
   detours, after repair  25 nets, 18.30 mm
   antenna diodes         9222
   setup WNS at ss        0.199 ns (guides, estimated)

The first global route converged in 13 congestion iterations. Detailed routing went from 33,190
markers to none in eight iterations (26 min), and three antenna rounds (98, 18 and 5 nets) each
routed again to none. The route stage's database is the trial's above, byte for byte
(``route.def``).

.. code-block:: text

   router DRC markers     0
   antenna nets           0
   antenna diodes         9878
   utilization            49.23 %

The track map has 91.7% of the 20 um tiles under 50% of their tracks, 7.3% at 50 to 70%, 1.0% at
70 to 85% and two tiles above, in the channels between the macros above the hub. The hub's
vertical demand now runs through those channels, which reach 70 to 85% over their length. The
wire is 1,100.8 mm on met1, 1,357.3 on met2, 883.8 on met3 and 363.9 on met4, 3.71 m in all
against 4.07 m in run r33.

.. image:: images/r34_routing_map.png
   :width: 300
   :alt: routed track use of run r34

ECO stage
---------

.. code-block:: text

   func at slow:  before: setup WNS -0.575 ns, hold WNS 0.283 ns, 24 slew and 3 capacitance misses
                  drivers upsized 10, cells new, resized or moved 13, nets rerouted 48, 0 markers
                  after: setup WNS 0.119 ns, hold WNS 0.283 ns, 0 slew and 0 capacitance misses
   shift at slow, func and shift at typical and at fast: nothing to repair
   antennas:      1 gate pin over the rule -> 0, 2 diodes, 0 markers

Each of the two ECO routes held the 42 trunk-rule nets and left them unchanged. The setup miss
before the ECO stage starts at the matcher's ``kept_valid``, as in run r33, but its loads 350 um
away are now driven by the one ``buf_4`` that drove them at the tree stage, with no repeater
between (six ``buf_16`` on a detour in run r33), and the pass closed it by sizing three cells.

Timing on the final database, extracted wires:

.. code-block:: text

   func at ss:   setup WNS +0.119 ns, hold +0.283 ns
   func at ff:   setup WNS +2.983 ns, hold +0.076 ns
   shift at ss:  setup WNS +8.341 ns, hold +0.361 ns
   shift at ff:  setup WNS +8.636 ns, hold +0.076 ns

Clocks
------

The project's clock check on the final database met every limit in both modes at ss and ff:

.. code-block:: text

   func at ss
   tree          sinks    min ns    max ns   limit   skew ns   limit   status
   clk_bx         7240     2.943     3.478     3.5     0.535    0.60   ok
   clk_mem        1852     3.151     3.662     4.0     0.510    0.60   ok
   clk_out         410     3.221     3.530     4.0     0.309    0.60   ok
   hclk            744     2.034     2.422       -     0.388    0.60   ok
   crossing          pairs   skew ns   limit   status
   clk_bx/clk_mem      774     0.208    0.40   ok   u_hits.u_drain.return_data[52] -> u_hits.u_drain.drain_hit[20]
   clk_bx/clk_out     3507     0.217    0.40   ok   u_packer.u_fifo.g_entry[16].data_q[59] -> u_packer.u_fifo.read_data[59]
   hub ...: 4281 crossing pairs, 0 with an end outside   ok

   func at ff
   clk_bx         7240     1.125     1.338     3.5     0.213    0.60   ok
   clk_mem        1852     1.118     1.353     4.0     0.235    0.60   ok
   clk_out         410     1.163     1.287     4.0     0.124    0.60   ok
   clk_bx/clk_mem      774     0.190    0.40   ok
   clk_bx/clk_out     3507     0.174    0.40   ok

The latest sinks at ss are, for ``clk_bx``, the region table's ``g_slot[48]`` window registers
(3.478 ns), and for ``clk_mem`` the lane 0 address and data registers of bank 1 (3.662 ns); the
earliest are the scan lockup latch on the divider branch (2.943 ns) and bank 0's lane 1 registers
(3.151 ns). Against release 1.1 and run r33's route stage, at ss in ``func``:

.. list-table:: Clock check at ss, func, routed (ns)
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Figure
     - Limit
     - r18
     - r33 (route stage)
     - r34
   * - ``clk_bx`` latest
     - 3.5
     - 3.881
     - 3.616
     - 3.478
   * - ``clk_mem``, ``clk_out`` latest
     - 4.0
     - 3.811, 3.705
     - 3.904, 3.543
     - 3.662, 3.530
   * - skew in ``clk_bx``, ``clk_mem``, ``clk_out``
     - 0.6
     - 0.561, 0.397, 0.260
     - 0.567, 0.751, 0.309
     - 0.535, 0.510, 0.309
   * - crossing skew to ``clk_mem``, ``clk_out``
     - 0.4
     - 0.362, 0.370
     - 0.607, 0.292
     - 0.208, 0.217

From the tree stage to the final database ``clk_bx`` rose by 0.096 ns at its latest sink
(0.234 ns in run r33) and the ``clk_mem`` latest by 0.007 ns; in run r33 the ``scan_cfg``
registers had routed 0.25 ns later. The clock check's failing cases (tightened limits, a planted
far crossing) failed as expected.

Tree-stage targets
------------------

The tree stage is that of runs r32 and r33 (the same placement and trees), so it still misses two
of release 1.2's tree-stage targets: ``clk_bx`` ends at 3.382 ns against 3.35 ns and the
``clk_mem`` skew is 0.504 ns against 0.45 ns. The run was routed with these two misses, as run r33
was. A trace of the balance on the same placement (outside the flow) shows what sets the
``clk_bx`` aim of 3.415 ns in its last round. It comes from the ``clk_bx`` hub taps of the
``cfg_active`` registers, whose partners are the ``scan_cfg`` copies on three lifted ``clk_mem``
hub taps:

.. code-block:: text

   clk_bx tap         aims   its land  spread   partner tap         lift    partner tap's sinks
   clk_bx_hub_tap_7   3.415  3.300     0.080    clk_mem_hub_tap_2   0.522   3.380 to 3.510
   clk_bx_hub_tap_109 3.397  3.293     0.068    clk_mem_hub_tap_2   0.522   3.380 to 3.510
   clk_bx_hub_tap_14  3.391  3.276     0.080    clk_mem_hub_tap_21  0.250   3.374 to 3.522
   clk_bx_hub_tap_110 3.372  3.236     0.101    clk_mem_hub_tap_5   0.330   3.365 to 3.483

The divided window runs from 3.264 ns (the divided latest, 3.714 ns on the balance's estimates,
less 0.45) and those taps' earliest sinks land 0.10 to 0.12 ns above it, since the balance found
no lift in its menu that lands nearer. Their ``scan_cfg`` pins, behind the taps' clock gate copies, sit another 0.11
to 0.15 ns higher. A ``clk_bx`` crossing tap may land no more than 0.25 ns below its latest partner, and
with its own spread and the balance's margins (0.04 and 0.035 ns) it ends 0.04 to 0.07 ns over
the target. A finer lift for those three taps, or a smaller spread under them, would bring the
aim down by about as much; neither was tried in this run.

Routed, the limits themselves were met (see Clocks), because routing now adds less
to the hub's trees than in run r33.

Sign-off
--------

The run took 2 h 01 min and ended::

  SIGNOFF PASS ludvika_rtag: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` ended with exit code 0: the project's floorplan and scan check, the held-wire
case, the scan flush of all eight chains, the four-state reset checks on the RTL and the netlist,
the clock check in both modes at ss and ff, and the hand-off read-back passed, and each failing
case (faulty floorplan, changed held wire, damaged scan netlist, ``hreadyout`` without reset,
tightened clock limits, far crossing, moved pin) was rejected. ``signoff/pending`` was empty.

* ``slack``: setup +0.116 ns in ``func`` at ss (``kept_valid`` to the clock gate enable of the
  FIFO's entry 19), hold +0.075 ns in both modes at ff.
* ``electrical``: no pin over its slew, capacitance or fanout limit at any corner.
* ``clocks``: clock-pin slew at tt 133.1 ps (limit 150), ``clk_bx`` port skew at ss 0.217 ns
  (limit 0.5), ``scan_clk`` port skew 0.409 ns (limit 1.2).
* ``routing``, ``antenna``, ``drc``, ``lvs``, ``parasitics``: no open, short, marker or antenna
  net; LVS compared 394,818 instances, 41,873 nets and 321 ports, with the kit's SRAMs as black
  boxes.
* ``ir``: 0.038% on ``vccd1`` (0.69 mV) and 0.026% on ``vssd1``; ``power``: 136.8 mW on the
  workload at tt.

The command recorded these figures in ``runs/signoff.csv``:

.. list-table:: Figures recorded by the sign-off command
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r18 (release 1.1)
     - r34 (release 1.2)
   * - sustained hits per 1,000 cycles, worst latency
     - 1,000, 2,720
     - 1,000, 2,732
   * - cells after synthesis
     - 29,587
     - 32,564
   * - cell area (um2)
     - 483,086
     - 572,742
   * - wire length (m)
     - 2.96
     - 3.64
   * - power on the workload (mW, estimate)
     - 124.7
     - 136.8
   * - setup, hold slack (ns)
     - +0.066, +0.085
     - +0.116, +0.075
   * - timed endpoints
     - 45,516
     - 53,046

The hand-off views were written from the final database, one corner a session, and read back:
the trial top met every port budget through the models at ss and ff, and the GDS's pins, labels
and boundary matched the abstract. The pin file is identical to that of a rebuild of release 1.1's
commit (``ab9a959``), so no pin moved.

Earlier launches
----------------

* Commit ``a5f631f`` (without the ECO margin) was launched in the same way 53 minutes earlier and
  ran to its end alongside: the same database up to the ECO stage, setup -0.025 ns in ``func`` at
  ss after the ECO, and SIGNOFF FAIL on that miss and on the six rows of run r33 that
  ``signoff/pending`` still held while nothing failed under them (routing, antenna, DRC, LVS,
  parasitics, electrical). Every other check, and every own check, passed.
* Commits ``b3a2dfb`` and ``bd81160`` were launched and stopped within their first minutes, each
  time to take rows out of ``signoff/pending`` before the release run.

What was not done
-----------------

* The tree stage still misses its two release 1.2 targets (``clk_bx`` 3.382 ns against 3.35, the
  ``clk_mem`` skew 0.504 ns against 0.45), which the routed database meets with margin in the
  limits' own terms (3.478 ns against 3.5, 0.510 ns against 0.6). The run was routed with those
  two misses; their cause is above, and no fix was tried.
* The ECO route's obstructions give new wires the LEF's spacing from the wide trunk metal, not
  the trunk rule's double spacing; the sign-off command held the trunk-rule nets to the LEF's
  spacing too (its note), and found no marker.
* The remaining 25 detoured nets before detailed routing were not rerouted.
