================================================
Run r41: the tree stage again on r40's placement
================================================

Run r41 is the clock stage alone, run four times on run r40's placed database with changed copies
of ``flow/cts.tcl``, each followed by the project's clock check against the tree-stage targets
(func at ss, estimated wires, on ``tree.odb``, before the hold passes). Run r40 had met every
tree-stage target but one, a ``clk_bx``/``clk_out`` crossing pair at 0.252 ns, with ``clk_bx`` at
3.343 ns against 3.35 and the ``clk_mem`` skew at 0.449 against 0.45 ns. The last version is
commit ``495c87b``, which run r42 takes to sign-off from a fresh clone.

.. image:: images/r42_cts.png
   :width: 420
   :alt: the tree stage of the last version, as run r42 built it on the same placement

The picture is run r42's tree stage, which rebuilt the last version's tree on the same placement.

Cause
-----

The whole tree follows the divided latest: every other divided tap is lifted to within 0.45 ns of
it, the ``clk_bx`` crossing taps to within the crossing window of their divided partners, and the
rest of ``clk_bx`` follows those. In run r40 the divided latest was 3.717 ns, against 3.655 ns in
release 1.2, so the ``clk_bx`` window started higher and the crossing windows had no room.

The latest divided sinks sat behind clock-gate copies of ten registers. Launch clock paths at ss
on run r40's tree database (late arrivals, with the 5% OCV derate):

.. code-block:: text

   clk_mem_tap_34/Y (clkinv_8)                            10 loads   0.219   3.448
   u_towers.u_sums.u_port0_gate.u_cell_copy_5/GCLK        10 loads   0.460   3.908
   clk_mem_tap_32/Y (clkinv_8)                             8 loads   0.187   3.416
   u_towers.u_sums.u_pipeline_gate.u_cell_copy_21/GCLK     5 loads   0.400   3.816

On ``clk_mem_tap_34`` itself a copy of five registers (``u_cell_copy_2``) took 0.354 ns with the
early derate, about 0.39 ns late, so a copy of ten switched about 0.06 ns later than one of five.
The three latest ``clk_mem`` taps were two such copies on ``clk_mem_tap_34`` and
``clk_mem_tap_33`` (3.717 and 3.673 ns) and a ``clkbuf_16`` leaf of 22 registers on
``clk_mem_tap_14`` (3.667 ns).

The balance then ended with ``clk_bx`` hub taps just under the bottom of their crossing window.
Each round measures where each lift landed and predicts the next, but at the ``clk_bx`` hub taps
the landings moved by more than the 0.04 ns between a tap's aim and the bottom of its window.
Logged per round in the trial with the late split, ``clk_bx_hub_tap_13`` landed at 3.035 ns with a
0.444 ns lift, then at 3.016 ns with 0.405 ns and at 2.988 ns with 0.462 ns, against a window
bottom of 3.099 ns, and the worst pair went from 0.282 ns in round 6 to 0.361 ns in round 9.

Trials
------

.. list-table::
   :header-rows: 1

   * - clock stage
     - divided latest before the balance
     - ``clk_bx``
     - ``clk_mem`` skew
     - crossings ``clk_mem``, ``clk_out``
     - targets
   * - run r40 (commit ``1df2cbb``)
     - 3.811 ns
     - 2.961 to 3.343 ns
     - 0.449 ns
     - 0.227, 0.252 ns
     - one missed
   * - gate copies of at most 6 registers from the start
     - 3.897 ns
     - 3.032 to 3.443 ns
     - 0.423 ns
     - 0.259, 0.266 ns
     - three missed
   * - gate copies of at most 4 registers from the start
     - 3.905 ns
     - 3.008 to 3.444 ns
     - 0.430 ns
     - 0.256, 0.308 ns
     - three missed
   * - copies over 6 registers split in two after the trunks
     - 3.789 ns
     - 2.894 to 3.287 ns
     - 0.430 ns
     - 0.250, 0.260 ns
     - one missed
   * - the late split, and the crossing window's bottom 0.02 ns inside the target
     - 3.789 ns
     - 2.906 to 3.318 ns
     - 0.446 ns
     - 0.209, 0.233 ns
     - all met, in func and in shift

Smaller copies from the start change the first-level loads from which the taps are grouped, so
the trunks took another shape and the divided latest rose (bank 3's ``lane1_data`` registers at
3.809 ns after the balance with 6 registers). Split after the trunks, the 51 copies of more than
six registers keep their taps, and the divided latest fell by 0.022 ns before the balance and
0.024 ns after it. That moved the ``clk_bx`` window down by as much and left 0.063 ns under the
``clk_bx`` target, but the crossing pairs still ended at 0.260 ns.

With the bottom of each ``clk_bx`` crossing pin's window 0.02 ns inside the crossing target, as
its top already was, the balance settled in round 10 with no tap left to rebuild, and the worst
pair fell to 0.233 ns. ``clk_bx`` rose by 0.031 ns, as the crossing taps sat higher.

The last version's check (``clocks_func_slow_tree_targets.txt``):

.. code-block:: text

   tree          sinks    min ns    max ns   limit   skew ns   limit   status
   clk_bx         7240     2.906     3.318    3.35     0.412    0.45   ok
   clk_mem        1852     3.247     3.693    3.85     0.446    0.45   ok
   clk_out         410     3.276     3.668    3.85     0.392    0.45   ok
   hclk            744     2.253     2.516       -     0.263    0.45   ok

   crossing          pairs   skew ns   limit   status
   clk_bx/clk_mem      774     0.209    0.25   ok
   clk_bx/clk_out     3507     0.233    0.25   ok

In shift the same database gave ``clk_bx`` 2.906 to 3.318 ns and domain skews of 0.412, 0.446 and
0.392 ns, all within the targets. The tree stage's setup WNS at ss was +0.504 ns, with 1,062 lift
cells.

Not checked
-----------

The trials were judged on ``tree.odb``, before the hold passes, while the route stage's gate reads
``cts.odb`` after them. Nothing after the tree stage ran in run r41. The ``clk_mem`` skew of
0.446 ns leaves 4 ps under its tree-stage target. The balance's landing prediction at the
``clk_bx`` hub taps is no better than before, and the trials did not change it.
