========================================
Run r15: electrical repair at its causes
========================================

Run r15 is one ``make signoff`` from a fresh clone of commit ``a7653db`` with an empty ``build/``
and an empty ``HOME``, at 4 threads. During its placement stage, commits ``acddfe8`` and
``dfdcae0`` were checked out in the same clone. They change only ``flow/eco_electrical.tcl``, which
no stage before the ECO stage reads, so every stage ran the scripts of ``dfdcae0``. The run
repaired every slew and capacitance miss of run r14 and ended 0.145 ns short of setup at ss.

Causes
------

Run r14 failed the sign-off command's electrical check on two kinds of net.

* Five SRAM read outputs were over their 27.56 fF limit at every corner, worst
  ``u_hits.u_bank0.u_lane1.u_macro/dout1[3]`` at 68.27 fF. Each drove a buffer that the repair
  after placement had put about 100 um (Manhattan) from the pin, and the router reached it along
  the macro's edge to the macro's corner and back (about 400 um for ``dout1[3]``)::

    path met3   pt 1314850 753100   pt 1497990 753100
    path met2   pt 1497990 753100   pt 1497990 818210
    path met1   pt 1346650 819230   pt 1483730 819230

* 107 pins were over the 1.5 ns slew limit at ss, on four nets. Two were scan hops of 1.9 and 2.1 mm,
  each driven by one ``buf_16`` from the route stage's repairs, with 33 and 50 antenna diodes at the far end (2.40 and 1.80 ns). A third was a
  ``buf_16`` with 900 um to three loads (1.78 ns), and the fourth the ``test_mode`` net of 55
  clock-gate test enables over 1.5 mm (1.59 ns). The repair after the antenna passes had stopped
  with EST-0104 and run on placement estimates, and the ECO stage upsizes but does not split wires.

Fixes
-----

#. Placement puts a ``buf_4`` beside every SRAM read pin with a load, on the pin's edge just outside
   the halo (320 receivers), so that each read net is about 13 um long.
#. The repairs after placement and on the guides insert repeaters so that no wire is longer than
   1 mm.
#. The route stage estimates on placement before the guides for the repair after the antenna
   passes, which clears the estimator state behind EST-0104.
#. The ECO stage sets aside every net still over a limit after upsizing, gathers the loads of a
   net whose driver is the largest buffer into groups no wider than 300 um, each behind a
   ``buf_8``, and puts ``buf_8`` repeaters at most 450 um apart on the line to the rest.

Trials
------

Each fix was tried on run r14's databases before this run.

.. list-table:: Trials on run r14's databases
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - repair after the antenna passes, on r14's tree database
     - stopped with EST-0104 as in r14; with placement estimates first it ran on the guides (78 slew
       and 27 capacitance misses, 68 buffers)
   * - ECO slow pass with line repeaters, on r14's routed database
     - 194 slew and 11 capacitance misses before, 6 and 5 after (setup +0.049 to +0.047 ns); the
       sign-off command's electrical check on that database still found the three loads of a
       ``buf_16`` that its fourth upsizing round had made, at 1.78 ns, and the five read pins
   * - with the nets left over by the last round set aside
     - 20 slew misses: one ``buf_8`` at the centre of the 55 test enables drove 1.55 ns
   * - with the loads gathered into groups
     - 0 slew and 5 capacitance misses (the read pins), setup +0.046 ns, hold +0.281 ns
   * - receivers, placement from r14's synthesis
     - placement repair inserted 471 buffers in 353 nets instead of 2,477 in 410; setup +0.909 ns at
       the tree stage
   * - receivers and their pin nets kept from repair, to global route
     - stopped in the antenna repair: a read net needs a diode, and a kept net takes none
       (``ODB-0373 Attempt to connect iterm to dont_touch net sram_receive_117_pin``)
   * - receivers alone kept, first start of this run
     - stopped in the route stage's first repair, which had to buffer one read pin net
       (``RSZ-3006 Failed to insert buffer before loads for net sram_receive_117_pin``); the
       receivers are now free for every repair

Results
-------

Synthesis to the tree stage took 13 min, routing 86 min. The stages before detailed routing
against run r14:

.. list-table:: Run r14 against run r15 before detailed routing
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - r14
     - r15
   * - buffers of the repair after placement
     - 2,477 in 410 nets
     - 471 in 353 nets (320 receivers placed before)
   * - setup WNS at the tree stage (estimated wires)
     - +1.020 ns
     - +0.909 ns
   * - repair after the antenna passes
     - on placement estimates (EST-0104)
     - on the guides: 73 slew and 2 capacitance misses, 157 buffers
   * - setup WNS on the guides
     - -0.093 ns
     - +0.053 ns
   * - antenna nets after detailed routing, rounds
     - 50, 6, 1, then 0 (6,984 diodes)
     - 82, 8, 1, then 0 (6,397 diodes)

The route stage ended with 0 congested gcells, 0 router markers and 0 antenna nets, at 47.92%
utilization. Extracted at ss, the routed database had 8 slew and 1 capacitance misses (r14: 194
and 11), which the ECO's slow pass repaired by upsizing one driver. Setup was the new miss::

  eco: func at slow, setup WNS -0.359 ns, hold WNS 0.174 ns, 8 slew and 1 capacitance misses
  final |       0 |       3 |        0 |      0 |     0 |    +0.0% |   -0.142 |  ... | u_hits.u_bank0.lane0_addr\[2\]$_DFF_P_/SCD
  after: setup WNS -0.145 ns, hold WNS 0.173 ns, 0 slew and 0 capacitance misses

Sizing mended the input paths from ``bx_sync`` into the crossing counter (-0.359 ns), but not the
scan path from a lockup latch into bank 0's write registers, which ``func`` times from the falling
``clk_bx`` edge to the next ``clk_mem`` edge::

  1  0.196  0.857  1.545  20.901 ^ scan_lockup_1/Q (sky130_fd_sc_hd__dlxtn_4)
  1  0.191  0.348  0.634  21.535 ^ wire10758/X (sky130_fd_sc_hd__buf_12)
  1  0.107  0.184  0.514  22.049 ^ wire10757/X (sky130_fd_sc_hd__buf_16)
  1  0.186  0.301  0.478  22.527 ^ wire11789/X (sky130_fd_sc_hd__buf_16)
 12  0.153  0.251  0.429  22.956 ^ wire10756/X (sky130_fd_sc_hd__buf_16)
                                    -0.171   slack (VIOLATED)

The latch is the largest ``dlxtn`` and drives 0.20 pF to its first repeater, and the ECO repairs
setup by sizing alone. The same path was the worst at tt and ff in run r14, with 2.36 ns to spare.
The ECO now buffers such a stage at its output pin (run r16).

The clock check found a new miss. ``clk_bx`` now reaches the calorimeter port registers at
4.233 ns (r14: 3.872 ns at the latest sink), and the tree spreads 0.891 ns::

  clk_bx         6733     3.342     4.233     3.5     0.891    0.60   FAIL
  clk_bx/clk_mem     1552     0.688    0.40   FAIL   u_towers.u_input.tower_map$_DFF_P_/CLK -> ...

The tree and its placement are those of run r14, and the tree stage estimated 3.853 ns as before.
The cause is one trunk net, ``clk_bx_trunk_16_out``, 480 um from (1564, 1928) to (1544, 2409). In
r14 it was routed mostly on met3 and met4. In r15 the router took it over 21 met1 and 23 met2
segments, and it carries 0.39 pF, so the stage into ``clk_bx_trunk_17`` takes 0.82 ns::

  8  0.194  0.201  0.227  0.823 ^ clk_bx_trunk_14/Y (sky130_fd_sc_hd__clkinv_16)
  1  0.390  0.380  0.325  1.148 v clk_bx_trunk_16/Y (sky130_fd_sc_hd__clkinv_16)
  7  0.240  0.298  0.820  1.968 ^ clk_bx_trunk_17/Y (sky130_fd_sc_hd__clkinv_16)

Rerouting that net alone on the routed database, with the signal layers or with the clock layers
set to met3 and met4 for the incremental global route, gave the same layers and the same 0.39 pF.

The sign-off command ended::

  FAIL  electrical   19 of 20 items passed
        fail pending/*: nothing fails under the pending row ludvika_rtag:electrical: remove the row
  FAIL  slack        47 of 48 items passed
        fail setup/func/ss_100C_1v60: -0.30688 ns (at least 0), calo_valid to u_towers.u_input.port_pending$_DFFE_PN0P_/D
  FAIL  clocks       18 of 19 items passed
        fail port_skew/func/ss_100C_1v60/clk_bx: 0.50818 ns (at most 0.5), u_towers.u_input.port_crossing[2]$_DFFE_PP_/CLK at 4.174, mean 3.666
  SIGNOFF FAIL ludvika_rtag (not signed off): 25 passed; failed: slack, clocks, electrical

Electrical failed only on its stale pending row: every slew, capacitance and fanout item passed.
The other two misses follow from the late trunk. The calorimeter port registers behind it raise the
mean port-register arrival of ``clk_bx`` from 3.541 to 3.666 ns, against which the input budgets
count, so the calorimeter input paths into the earlier registers lose that much, and two port
registers lie more than 0.5 ns from the mean. The setup miss at ss that the flow's own timing
found (-0.145 ns after the ECO) is a different path, which run r16 repairs.

Not run
-------

The hand-off views were written and read back, and every other check passed: DRC, LVS, routing,
antennas, IR drop (the figures are in run r16, which shares this routed database). No run from a
fresh clone of the commit that closes the ECO's setup miss was made.
