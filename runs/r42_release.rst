=================================
Run r42: release 1.3 at 495c87b
=================================

Run r42 is one ``make signoff`` from a fresh clone of commit ``495c87b`` with an empty ``build/``
and an empty ``HOME``, at 4 threads. It took 3 h 12 min (11,512 s), with a CI run of the same
commit beside it for its first 27 minutes. The sign-off command ended with SIGNOFF PASS (28
checks), every own check of the project passed, the clock insertion and skew check included, and
``signoff/pending`` was empty. The tree stage met every tree-stage target before routing. Release
1.3 is therefore made at commit ``495c87b`` with this run.

.. image:: images/r42_route.png
   :width: 420
   :alt: run r42 after routing

Changes since run r37
---------------------

* RTL: ``drain_hold`` rises at 6 words used, and ``apply_pending`` clears at the edge that loads
  the copy (release 1.3's two repairs), with the bench checks for both.
* Clock stage: the trunk search of review case H10 (run r40), and the late split of heavy gate
  copies and the crossing window of case H11 (run r41).
* Hand-off: the clock tables have a column with the late arrival of each clock's latest sink.

Repeatability
-------------

The placed database is byte-identical to run r40's (``place.def``, same md5), and the tree stage
gave the figures of run r41's last trial to within 2 ps, after the hold passes that run r41 did not
make: the balance settled in round 10 with the same 1,062 lift cells.

Tree stage
----------

The route stage's check of the tree database, func at ss, estimated wires
(``reports/clocks_func_slow_tree_targets.txt``):

.. code-block:: text

   tree          sinks    min ns    max ns   limit   skew ns   limit   status
   clk_bx         7240     2.908     3.320    3.35     0.412    0.45   ok
   clk_mem        1852     3.249     3.695    3.85     0.446    0.45   ok
   clk_out         410     3.278     3.670    3.85     0.392    0.45   ok
   hclk            744     2.253     2.516       -     0.263    0.45   ok
   clk_bx/clk_mem      774     0.209    0.25   ok
   clk_bx/clk_out     3507     0.233    0.25   ok
   hub: 4281 crossing pairs, 0 with an end outside   ok

In shift at ss every target was met as well (``clk_mem`` 3.034 to 3.480 ns, ``clk_out`` 3.156
to 3.548 ns).

Routing and ECO
---------------

.. code-block:: text

   global route: 0 congested gcells, at most 0 tracks over
   global route: 177 nets of up to six pins on detours, 212.84 mm beyond their spans
   detours, after repair  15 nets, 11.09 mm
   setup WNS at ss        0.128 ns (guides, estimated)
   antenna rounds         94, 20 and 4 nets, then 0 antenna nets and 0 router markers
   utilization            49.25 %
   clock detours:         clk_mem_trunk_24_out  span 282.7 um, guides 690.0 um, wire now 308.1 um
   ECO func at ss:        setup -0.279 -> +0.025 ns, 12 slew and 2 capacitance misses -> 0,
                          7 drivers upsized, 1 repeater, 1 slow stage buffered, 37 nets rerouted,
                          0 markers
   other ECO passes:      nothing to repair

.. image:: images/r42_routing_map.png
   :width: 420
   :alt: routed track use of run r42

The worst setup path at ss in ``func`` after the ECO stage runs from the word packer's
``fill[0]`` to the enable of FIFO entry 0's clock-gate copy, whose tap carries a lift of its own:

.. code-block:: text

   clock_lift_1731/X (clkbuf_2)                         0.248   12.659
   clk_bx_hub_tap_42/Y (clkinv_8)             12 loads   0.179   12.837
   u_packer.u_fifo.g_entry[0].u_gate.u_cell_copy_44/CLK          12.839
   slack (MET)                                                    0.025

Clocks
------

The project's clock check on the final database, func at ss:

.. code-block:: text

   tree          sinks    min ns    max ns   limit   skew ns   limit   status
   clk_bx         7240     2.879     3.402     3.5     0.523    0.60   ok
   clk_mem        1852     3.222     3.729     4.0     0.507    0.60   ok
   clk_out         410     3.263     3.617     4.0     0.354    0.60   ok
   hclk            744     2.218     2.517       -     0.299    0.60   ok
   crossing          pairs   skew ns   limit   status
   clk_bx/clk_mem      774     0.257    0.40   ok   u_hits.u_drain.return_second -> u_hits.u_drain.second_pending
   clk_bx/clk_out     3507     0.277    0.40   ok   u_packer.u_fifo.g_entry[16].data_q[113] -> u_packer.u_fifo.read_data[113]
   hub ...: 4281 crossing pairs, 0 with an end outside   ok

   shift at ss
   clk_bx         7240     2.879     3.402     3.5     0.523    0.60   ok
   clk_mem        1852     3.025     3.532     4.0     0.507    0.60   ok
   clk_out         410     3.125     3.479     4.0     0.354    0.60   ok
   hclk            744     3.406     3.705       -     0.299    0.60   ok

   func at ff
   clk_bx         7240     1.098     1.312     3.5     0.214    0.60   ok
   clk_mem        1852     1.137     1.365     4.0     0.228    0.60   ok
   clk_out         410     1.180     1.318     4.0     0.138    0.60   ok
   hclk            744     0.839     0.954       -     0.115    0.60   ok
   clk_bx/clk_mem      774     0.109    0.40   ok
   clk_bx/clk_out     3507     0.095    0.40   ok

In shift at ff every figure was met too (trees within 1.325 ns). The latest sinks at ss in
``func`` are ``u_counters.snapshot`` registers for ``clk_bx`` (3.402 ns), the tower sums'
``port0_data`` and ``written_word`` registers for ``clk_mem`` (3.729 ns) and the output registers
``out_data`` for ``clk_out`` (3.617 ns). The clock check's failing cases (tightened limits, a
planted far crossing) failed as expected.

.. list-table:: Clock check at ss, func (ns)
   :header-rows: 1
   :widths: 34 12 27 27

   * - Figure
     - Limit
     - r37 (release 1.2)
     - r42 (release 1.3)
   * - ``clk_bx`` earliest, latest
     - 3.5
     - 2.918, 3.387
     - 2.879, 3.402
   * - ``clk_mem``, ``clk_out`` latest
     - 4.0
     - 3.703, 3.569
     - 3.729, 3.617
   * - skew in ``clk_bx``, ``clk_mem``, ``clk_out``
     - 0.6
     - 0.469, 0.558, 0.355
     - 0.523, 0.507, 0.354
   * - ``hclk`` skew
     - 0.6
     - 0.379
     - 0.299
   * - crossing skew to ``clk_mem``, ``clk_out``
     - 0.4
     - 0.225, 0.212
     - 0.257, 0.277
   * - tree stage: ``clk_bx`` latest; ``clk_mem`` skew; crossings
     - 3.35; 0.45; 0.25
     - 3.300; 0.438; 0.205, 0.228
     - 3.320; 0.446; 0.209, 0.233

Routing added 0.082 ns to the ``clk_bx`` latest, 0.061 ns to the ``clk_mem`` skew and 0.044 ns
to the worst ``clk_bx``/``clk_out`` pair, inside the 0.15 ns that the tree-stage targets keep.

Sign-off
--------

The command ended::

  SIGNOFF PASS ludvika_rtag: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``make signoff`` ended with exit code 0: the project's floorplan and scan check, the held-wire
case, the scan flush of all eight chains, the four-state reset checks on the RTL and the netlist,
the clock check in both modes at ss and ff, and the hand-off read-back passed, and each failing
case was rejected. ``signoff/pending`` was empty.

* ``slack``: setup +0.025 ns in ``func`` at ss (``u_packer.u_word.fill[0]`` to the clock-gate
  enable of FIFO entry 0), +8.091 ns in ``shift`` at ss; hold +0.083 ns in both modes at ff,
  +0.205 ns (func) and +0.375 ns (shift) at ss, +0.164 and +0.176 ns at tt.
* ``electrical``: no pin over its slew, capacitance or fanout limit at any corner.
* ``clocks``: clock-pin slew at tt 140.7 ps (limit 150), ``clk_bx`` port skew at ss 0.208 ns
  (limit 0.5), ``scan_clk`` port skew 0.475 ns (limit 1.2).
* ``routing``, ``antenna``, ``drc``, ``lvs``, ``parasitics``: no open, short, marker or antenna
  net; LVS compared 394,778 instances, 41,938 nets and 321 ports, with the kit's SRAMs as black
  boxes.
* ``ir``: 0.038% on ``vccd1`` (0.69 mV) and 0.026% on ``vssd1`` (0.47 mV); ``power``: 137.7 mW on
  the workload at tt, 71.6 mW of it in the macros.
* ``mutants``: 27 of 30 and 18 of 20 control mutants caught, the five survivors of release 1.2.

.. list-table:: Figures recorded by the sign-off command (``runs/signoff.csv``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r37 (release 1.2)
     - r42 (release 1.3)
   * - sustained hits per 1,000 cycles, worst latency
     - 1,000, 2,732
     - 1,000, 2,732
   * - cells after synthesis
     - 32,564
     - 32,603
   * - cell area (um2)
     - 574,151
     - 574,232
   * - wire length (m)
     - 3.64
     - 3.66
   * - power on the workload (mW, estimate)
     - 136.6
     - 137.7
   * - setup, hold slack (ns)
     - +0.198, +0.074
     - +0.025, +0.083
   * - timed endpoints
     - 53,046
     - 53,092

Hand-off
--------

The views were written from the final database, one corner a session, and read back: the trial
top met every port budget through the models at ss and ff, and the GDS's pins, labels and
boundary matched the abstract. The clock tables now carry the late arrival of each clock's latest
sink (this is the first run that wrote that column):

.. code-block:: text

   clock    from     ss earliest  mean  latest   late    ff earliest  mean  latest   late
   clk_bx   clk_bx       2.879   3.156   3.402  3.572        1.098   1.206   1.312  1.377
   clk_mem  clk_bx       3.222   3.506   3.729  3.924        1.137   1.265   1.365  1.437
   clk_out  clk_bx       3.263   3.404   3.617  3.805        1.180   1.230   1.318  1.388
   hclk     hclk         2.218   2.383   2.517  2.650        0.839   0.893   0.954  1.005

The worst port slack at the trial top at ss, setup and hold (the block's own in brackets): hit
port 1.908 (1.661) and 0.814 (0.604) ns, calorimeter 1.469 (1.217) and 1.144 (0.955), AHB-Lite
5.423 (5.140) and 0.758 (0.755), output bus 12.369 (11.981) and 0.649 (0.460), scan 2.175
(2.110) and 1.141 (0.896), resets 4.573 (4.172) and 1.795 (1.530).

What was not done
-----------------

* Setup at ss in ``func`` closes with 0.025 ns, against 0.198 ns in release 1.2. No further ECO
  round was run for margin.
* The probe of clock nets of every pin count against the detour rule, run outside the flow on
  release 1.2, was not run on this database.
* ECO routes keep new wires at the LEF's spacing from the wide trunk metal, not at the trunk
  rule's double spacing; the sign-off command held the trunk-rule nets to the LEF's spacing too
  and found no marker.
* The remaining 15 signal nets on detours before detailed routing were not rerouted.
