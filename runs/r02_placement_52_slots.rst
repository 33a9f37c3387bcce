==============================================
Run r02: synthesis and placement at 52 slots
==============================================

The block at ``REGION_SLOTS`` = 52, with the five-bit peak code in the tower sums and the
isolation cells barred, was taken through ``make place report check check-bad early`` (4
threads). The outline is unchanged from r01: a 3,100 x 2,900 um bounding box less the 1,400 x
1,550 um south-east notch, with a 10 um core margin, 6.69 mm2 of L core.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r01 (40 slots)
     - r02 (52 slots)
   * - Flat synthesis, standard cells
     - 26,751
     - 29,583
   * - Hierarchical synthesis, sum over units
     - 31,319
     - 34,520
   * - ``u_regions`` (hierarchical)
     - 10,485
     - 13,556
   * - Utilization at the floorplan (cells, taps, macros over the L core)
     - 44.67%
     - 45.02%
   * - Utilization after placement
     - 46.12%
     - 46.53%
   * - Scan chains
     - 8 x 1,026 to 1,027 flops
     - 8 x 1,106 to 1,107 flops, 3 lockup latches
   * - Worst setup slack at ss, clk_bx
     - +2.083 ns
     - +1.789 ns
   * - Worst setup slack at ss, clk_mem
     - +1.186 ns
     - +1.216 ns

Setup at ``ss_100C_1v60`` after placement (``build/flow/reports/timing_slow.txt``)::

  group             WNS ns     TNS ns  failing   WNS of period
  clk_bx             1.789      0.000        0    17.6 %
  clk_mem            1.216      0.000        0     6.0 %
  clk_out            3.138      0.000        0     7.7 %
  out_clk           15.191      0.000        0    37.4 %
  hclk               6.070      0.000        0    30.3 %
  asynchronous       4.543      0.000        0
  path delay         5.170      0.000        0

  SRAM address and mask pins: 216, 176 over 0.04 ns, worst 0.094 ns at u_hits.u_bank2.u_lane0.u_macro/addr0[5]

Worst paths: ``bx_sync`` port to ``u_hits.u_frame.crossing[9]`` (clk_bx, +1.789 ns); the scan
lockup latch to ``u_hits.u_bank0.lane1_addr[6]`` (clk_mem, +1.216 ns, a shift path that the
functional mode times); ``u_hits.u_input.slot_bank[2]`` to ``u_hits.u_bank0.lane1_data[12]``
(the worst functional clk_mem path, +1.571 ns, a clk_bx to clk_mem crossing across the L).

The project's floorplan check passed (utilization, keep-outs, pin sides, macro orientation,
routing layers, eight chains) and failed, as it must, on its faulty case in
``tests/cases/floorplan_faults.tcl`` (10 misses). ``signoff run --early`` on the placed database
passed lock, constrained, exceptions, sdc and the tap rule in both modes (41,441 timed endpoints,
10 exceptions, longest bound 10 ns).

After the SRAM driver nets and lockup latch nets were renamed apart from their cells (the
netlist written from the first r02 database did not read back in Yosys), placement was run again
with identical figures, and these sign-off checks were run on its netlist through a copy of the
configuration that names ``build/flow/place.odb`` as the layout::

  PASS  structure    7 of 7 items passed
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
        note: compared only with scan_en = 0, test_mode = 0
  PASS  gatesim      24 of 24 items passed, 300 s

Misses
------

- The 0.04 ns slew limit on SRAM address and mask pins is still missed on 176 pins (worst
  0.094 ns at ss). Clock trees, routing and the sign-off timing check have not been run on this
  database.

.. image:: images/r02_place.png
   :width: 60%
