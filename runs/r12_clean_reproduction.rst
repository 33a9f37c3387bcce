=============================================
Run r12: clean make signoff, r10 reproduced
=============================================

Run r12 is one ``make signoff`` from a fresh clone with an empty ``build/`` and an empty
``HOME``, at 4 threads, at commit ``dbd2106``. No flow script had changed since run r10, which
had started from run r06's placement, so this run shows whether the committed files alone
rebuild that result.

Results
-------

The run took 2 h 49 min: synthesis and placement 10 min, the clock stage 2 min, routing 85 min,
the ECO stage 31 min, the final views and the project's checks 14 min, and the sign-off command
27 min. The final database is byte for byte the same as run r10's, and so are the project's
clock reports and ``runs/signoff.csv``::

  SIGNOFF PASS ludvika_rtag: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  setup_slack_ns=0.19952 hold_slack_ns=0.010955 power_mw=125.93 wire_length_um=3.0564e+06

The project's checks gave the same outcome as in r10. The floorplan check, the scan flush of all
eight chains and the four-state reset check on the RTL and the netlist passed, and each failing
case was rejected. The clock check failed at ss in both modes on the insertion delay alone
(``check_clocks: 3 over target``) and passed at ff, so ``make signoff`` ended with
``signoff: some checks failed``, as the pending row states.

Hand-off views
--------------

The hand-off script was then changed, and ``make handoff`` was run again on this run's
database with it. The timing models had been written with ideal clocks,
because the hand-off run did not mark the tree as built, so every port's timing left out the
tree. With propagated clocks the clock-to-output of ``hit_ready`` at ss went from 2.06 to
6.20 ns and the setup of ``hit_valid`` from 2.36 to -1.40 ns, with a hold of 1.51 ns. The model
writer also left out the output bus, since it relates a path only to a clock defined on a port,
and it gave ``out_clk`` an arc from itself. The script now adds ``out_clk`` as ``clk_bx``
divided by four, with its arc from ``clk_bx``, and arcs from ``clk_bx`` to every bus output and
for ``out_ready``. Like the rest of the model, these figures are late values without the
derates:

.. list-table:: Bus figures added to the models, run r12 database (ns)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ss
     - ff
   * - ``out_clk`` after the ``clk_bx`` edge
     - 4.570
     - 1.648
   * - latest bus output (``out_data[124]`` at ss, ``out_last`` at ff)
     - 6.721
     - 2.274
   * - ``out_ready`` setup against ``clk_bx``
     - 1.771
     - 0.343
   * - ``out_ready`` hold against ``clk_bx``
     - 2.394
     - 0.898

A small top-level netlist with the block, a register on ``out_data[124]`` and one driving
``out_ready``, both clocked from the block's ``out_clk``, was timed in OpenSTA with each model,
with the generated clock and multicycles that the integration notes give. ``out_clk`` reached
the top-level registers 4.570 ns after ``clk_bx`` at ss, through the model's arc, and the four
checks met with 38.185 and 2.225 ns (``out_data[124]`` setup and hold) and 33.621 and 2.767 ns
(``out_ready``) at ss, and with 39.918, 0.636, 38.425 and 0.939 ns at ff.

No layout picture is committed with this record, since the layout is that of run r10.

Not checked: the top-level netlist exercises two bus pins only, and no tool that reads the
models' ``generated_clock`` group was available to try them.
