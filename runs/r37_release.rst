=================================
Run r37: release 1.2 at fe383ad
=================================

Run r37 is one ``make signoff`` from a fresh clone of commit ``fe383ad`` with an empty ``build/``
and an empty ``HOME``, at 4 threads. It took 2 h 28 min, with a CI run of the same commit beside
it for its first 17 minutes. The sign-off command ended with SIGNOFF PASS (28 checks), every own
check of the project passed, the clock insertion and skew check included, and
``signoff/pending`` was empty. The tree stage met every tree-stage target before routing. Release
1.2 is therefore made at commit ``fe383ad`` with this run, in place of run r34, whose tree stage
missed two of those targets.

.. image:: images/r37_route.png
   :width: 420
   :alt: run r37 after routing

Changes since run r34
---------------------

* The clock stage trims a divided tap in place where no lift in the balance's menu lands it
  inside its window, and the route stage first checks the tree database against the tree-stage
  targets in both modes at ss and stops on a miss (run r35, review case H4).
* The ECO stage first takes clock nets of up to six pins off global-route detours
  (``flow/clock_detours.tcl``, run r36, review case H9).
* The ``backpressure`` bench run has a phase that fills the output FIFO to 8 words (commit
  ``58f9030``).

Repeatability
-------------

Every stage gave the databases of the earlier runs of the same flow at the same thread count.
The tree stage's report (``reports/cts.txt``) and the route stage's ``route.def`` are identical to
run r35's, a fresh clone of ``b6917d8``. The ECO reports and ``final.def`` are identical to run
r36's, which reran only the ECO stage onward at ``553cc0a``. The figures that the sign-off command
reports are those of run r36, number for number. The layout picture and the track map below are
the route stage's, and are the same files as run r35's.

Tree stage
----------

The route stage's check of the tree database against the tree-stage targets, func at ss,
estimated wires (``reports/clocks_func_slow_tree_targets.txt``):

.. code-block:: text

   tree          sinks    min ns    max ns   limit   skew ns   limit   status
   clk_bx         7240     2.936     3.300    3.35     0.365    0.45   ok
   clk_mem        1852     3.217     3.655    3.85     0.438    0.45   ok
   clk_out         410     3.239     3.592    3.85     0.353    0.45   ok
   hclk            744     2.069     2.418       -     0.349    0.45   ok
   clk_bx/clk_mem      774     0.205    0.25   ok
   clk_bx/clk_out     3507     0.228    0.25   ok
   hub: 4281 crossing pairs, 0 with an end outside   ok

In shift at ss every target was met as well. Eight divided taps were trimmed, as in run r35.

Routing and ECO
---------------

.. code-block:: text

   global route: 0 congested gcells, at most 0 tracks over
   global route: 153 nets of up to six pins on detours, 188.28 mm beyond their spans
   detours, after repair  22 nets, 19.88 mm
   setup WNS at ss        0.273 ns (guides, estimated)
   antenna rounds         110, 19 and 1 nets, then 0 antenna nets and 0 router markers
   utilization            49.25 %
   clock detours:         hclk_trunk_2_out  span 502.8 um, guides 2125.2 um, wire now 525.5 um
   ECO func at ss:        setup -0.668 -> +0.199 ns, 31 slew and 4 capacitance misses -> 0,
                          17 drivers upsized, 82 nets rerouted, 0 markers
   other ECO passes:      nothing to repair
   ECO antennas:          3 gate pins over the rule -> 0, 6 diodes, 0 markers

.. image:: images/r37_routing_map.png
   :width: 420
   :alt: routed track use of run r37

Clocks
------

The project's clock check on the final database, func at ss:

.. code-block:: text

   tree          sinks    min ns    max ns   limit   skew ns   limit   status
   clk_bx         7240     2.918     3.387     3.5     0.469    0.60   ok
   clk_mem        1852     3.144     3.703     4.0     0.558    0.60   ok
   clk_out         410     3.214     3.569     4.0     0.355    0.60   ok
   hclk            744     2.026     2.406       -     0.379    0.60   ok
   crossing          pairs   skew ns   limit   status
   clk_bx/clk_mem      774     0.225    0.40   ok   u_hits.u_drain.return_data[52] -> u_hits.u_drain.drain_hit[20]
   clk_bx/clk_out     3507     0.212    0.40   ok   u_packer.u_fifo.g_entry[11].data_q[81] -> u_packer.u_fifo.read_data[81]
   hub ...: 4281 crossing pairs, 0 with an end outside   ok

   shift at ss
   clk_bx         7240     2.918     3.387     3.5     0.469    0.60   ok
   clk_mem        1852     2.894     3.453     4.0     0.558    0.60   ok
   clk_out         410     3.028     3.383     4.0     0.355    0.60   ok
   hclk            744     3.201     3.581       -     0.379    0.60   ok

   func at ff
   clk_bx         7240     1.116     1.320     3.5     0.204    0.60   ok
   clk_mem        1852     1.113     1.369     4.0     0.256    0.60   ok
   clk_out         410     1.159     1.294     4.0     0.135    0.60   ok
   hclk            744     0.762     0.910       -     0.148    0.60   ok
   clk_bx/clk_mem      774     0.153    0.40   ok   u_apply.cfg_active[122] -> u_towers.u_hub.scan_cfg[122]
   clk_bx/clk_out     3507     0.136    0.40   ok   u_packer.u_fifo.published_pointer[0] -> u_packer.u_fifo.read_data[80]

In shift at ff every figure was met too (trees within 1.372 ns, ``hclk`` skew 0.166 ns). The
latest and earliest sinks at ss in ``func``:

.. code-block:: text

   clk_bx    2.918  scan_lockup_1/GATE_N (the lockup latch on the divider branch)
   clk_bx    2.950  u_towers.u_input.port_energy[8], [9]
   clk_bx    3.387  u_counters.snapshot[32], [33] (3.386 ns: snapshot[43])
   clk_mem   3.144  u_hits.u_bank0.lane1_csb
   clk_mem   3.703  u_hits.u_bank1.lane0_data[20] (3.702 ns: lane0_data[31], lane0_addr[1])
   clk_out   3.214  u_packer.skid_data[116], [119]
   clk_out   3.569  u_packer.skid_data[63], u_packer.out_data[79], [80]
   hclk      2.026  u_regs.g_phi[10].low_q[6]
   hclk      2.406  u_regs.cfg_hold[284], [286]

Against release 1.1 and the first release 1.2 run, at ss in ``func``:

.. list-table:: Clock check at ss, func, routed (ns)
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Figure
     - Limit
     - r18 (release 1.1)
     - r34
     - r37 (release 1.2)
   * - ``clk_bx`` earliest, latest
     - 3.5
     - 3.320, 3.881
     - 2.943, 3.478
     - 2.918, 3.387
   * - ``clk_mem``, ``clk_out`` latest
     - 4.0
     - 3.811, 3.705
     - 3.662, 3.530
     - 3.703, 3.569
   * - skew in ``clk_bx``, ``clk_mem``, ``clk_out``
     - 0.6
     - 0.561, 0.397, 0.260
     - 0.535, 0.510, 0.309
     - 0.469, 0.558, 0.355
   * - ``hclk`` earliest, latest, skew
     - 0.6 (skew)
     - not in the record
     - 2.034, 2.422, 0.388
     - 2.026, 2.406, 0.379
   * - crossing skew to ``clk_mem``, ``clk_out``
     - 0.4
     - 0.362, 0.370
     - 0.208, 0.217
     - 0.225, 0.212
   * - tree stage: ``clk_bx`` latest; ``clk_mem`` skew
     - 3.35; 0.45
     - not a target then
     - 3.382; 0.504 (both missed)
     - 3.300; 0.438

``clk_bx`` rose by 0.087 ns at its latest sink from the tree stage to the final database. The
``clk_mem`` skew rose from 0.438 to 0.558 ns: its latest sinks, bank 1's lane 0 registers, routed
0.048 ns later than on estimated wires, and its earliest are now bank 0's lane 1 registers at
3.144 ns, where on estimated wires the ``scan_cfg`` copies at 3.217 ns were earliest. The clock
check's failing cases (tightened limits, a planted far crossing) failed as expected.

Sign-off
--------

The command ended::

  SIGNOFF PASS ludvika_rtag: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` ended with exit code 0: the project's floorplan and scan check, the held-wire
case, the scan flush of all eight chains, the four-state reset checks on the RTL and the netlist,
the clock check in both modes at ss and ff, and the hand-off read-back passed, and each failing
case (faulty floorplan, changed held wire, damaged scan netlist, ``hreadyout`` without reset,
tightened clock limits, far crossing, moved pin) was rejected. ``signoff/pending`` was empty.

* ``slack``: setup +0.198 ns in ``func`` at ss (``u_packer.u_word.fill[1]`` to the clock gate
  enable of the FIFO's entry 19), +8.174 ns in ``shift`` at ss; hold +0.074 ns in both modes at ff
  (``u_counters.g_count[4]`` to ``snapshot[132]``), +0.286 ns (func) and +0.335 ns (shift) at ss,
  +0.174 and +0.148 ns at tt.
* ``electrical``: no pin over its slew, capacitance or fanout limit at any corner.
* ``clocks``: clock-pin slew at tt 132.7 ps (limit 150), ``clk_bx`` port skew at ss 0.222 ns
  (limit 0.5), ``scan_clk`` port skew 0.375 ns (limit 1.2).
* ``routing``, ``antenna``, ``drc``, ``lvs``, ``parasitics``: no open, short, marker or antenna
  net; LVS compared 395,170 instances, 41,841 nets and 321 ports, with the kit's SRAMs as black
  boxes.
* ``ir``: 0.038% on ``vccd1`` (0.69 mV) and 0.026% on ``vssd1`` (0.47 mV); ``power``: 136.6 mW on
  the workload at tt, 71.6 mW of it in the macros.

The command recorded these figures in ``runs/signoff.csv``:

.. list-table:: Figures recorded by the sign-off command
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r18 (release 1.1)
     - r34
     - r37 (release 1.2)
   * - sustained hits per 1,000 cycles, worst latency
     - 1,000, 2,720
     - 1,000, 2,732
     - 1,000, 2,732
   * - cells after synthesis
     - 29,587
     - 32,564
     - 32,564
   * - cell area (um2)
     - 483,086
     - 572,742
     - 574,151
   * - wire length (m)
     - 2.96
     - 3.64
     - 3.64
   * - power on the workload (mW, estimate)
     - 124.7
     - 136.8
     - 136.6
   * - setup, hold slack (ns)
     - +0.066, +0.085
     - +0.116, +0.075
     - +0.198, +0.074
   * - timed endpoints
     - 45,516
     - 53,046
     - 53,046

Hand-off
--------

The views were written from the final database, one corner a session, and read back: the trial
top met every port budget through the models at ss and ff, and the GDS's pins, labels and
boundary matched the abstract. The pin file is identical to run r34's, so no pin moved. The
clock insertion that the views give, from ``ludvika_rtag_clocks_slow.txt`` and
``ludvika_rtag_clocks_fast.txt``:

.. code-block:: text

   clock    from     ss earliest  mean   latest    ff earliest  mean   latest
   clk_bx   clk_bx       2.918   3.174   3.387         1.116   1.213   1.320
   clk_mem  clk_bx       3.144   3.467   3.703         1.113   1.254   1.369
   clk_out  clk_bx       3.214   3.351   3.569         1.159   1.207   1.294
   hclk     hclk         2.026   2.213   2.406         0.762   0.832   0.910

The worst port slack at the trial top at ss, setup and hold (the block's own in brackets): hit
port 1.276 (0.969) and 0.724 (0.514) ns, calorimeter 1.245 (0.967) and 1.221 (1.022), AHB-Lite
5.946 (5.677) and 0.727 (0.719), output bus 13.274 (12.935) and 0.610 (0.461), scan 2.278
(2.219) and 1.324 (1.093), resets 4.075 (3.657) and 1.813 (1.551). The integration notes give
these and the ff figures.

Clock nets on detours
---------------------

The ECO stage's clock detour step looks only at clock nets of up to six pins. A probe outside the
flow (not in the repository) measured every clock net of the final database against a rectilinear
minimum spanning tree of its pins: of 4,512 clock nets, none is over the route stage's detour rule
against that tree, and the largest excess is 137.8 um, on the two-pin ``clk_mem_trunk_3_out``
(643.1 um for a 505.3 um span); the next are 45.9 um and less. A shortest tree of more than two
pins can be up to a third shorter than the spanning tree. Against that lower bound the largest
excess is 196.9 um, on the three-pin ``clk_mem_trunk_18_out`` (542.3 um of wire, spanning tree
518.0 um), under the rule's 300 um.

What was not done
-----------------

* The route stage still routes ``hclk_trunk_2_out`` on a detour; the ECO stage's first step
  reroutes it (525.5 um).
* ECO routes keep new wires at the LEF's spacing from the wide trunk metal, not at the trunk
  rule's double spacing; the sign-off command held the trunk-rule nets to the LEF's spacing too
  and found no marker.
* The remaining 22 signal nets on detours before detailed routing were not rerouted.
