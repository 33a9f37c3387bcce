=====================================
Run r03: first routed pass to GDS
=====================================

The first pass through the clock trees, routing, fill and GDS started from the r02 placement as
it stood before the net renaming (``flow/cts.tcl`` through ``make cts``; ``flow/route.tcl`` and
``flow/finish.tcl`` run by hand into a scratch folder, 4 threads). Its purpose was to find the
work of closure, and it is dirty. Sign-off was then run on its database for timing and layout.

Clock trees
-----------

``flow/cts.tcl`` builds the divided clocks and ``clk_bx`` as ``clkbuf_16`` trunks from the hub,
with a repeater every 600 um and a tap buffer for each 250 um square, and runs the tree builder
only on the tap nets, the larger gated nets and ``clk_host``. The project's clock check
(``flow/check_clocks.tcl``) on the routed database, func at ss::

  tree          sinks    min ns    max ns   limit   skew ns   limit   status
  clk_bx         6733     4.180     5.109     3.5     0.929    0.60   FAIL
  clk_mem        1254     3.594     4.919     4.0     1.325    0.60   FAIL
  clk_out         141     4.485     5.201     4.0     0.716    0.60   FAIL
  hclk            746     1.784     3.059       -     1.275    0.60   FAIL

  crossing          paths   skew ns   limit   status
  clk_bx/clk_mem     1552     1.214    0.40   FAIL
  clk_bx/clk_out      284     0.360    0.40   ok

At ss the divider's clock-to-output (0.8 ns) and the clock mux (0.38 ns) take 1.2 ns before the
trunk, and each ``clkbuf_16`` stage at least 0.3 ns. Each clock-gated register group adds the
gate and two or three tree levels (1.3 to 1.7 ns); the bank write gates and the counters'
snapshot gate give the latest taps. Balancing every tap to the latest one and delaying
``clk_bx`` to match the divided clocks puts all three readout trees near 5 ns. The write-port clock
pin of the farthest lane (bank 0, lane 0, ``clk0``) is 2.75 mm from the dividers, against the
plan's 2.3 mm, because the floorplan turns only each macro's busier pin toward them. The check
failed, as it must, on the case in ``tests/cases/clock_limits_tight.tcl``.

Routing
-------

Global route had no overflow (usage met1 18.8%, met2 20.7%, met3 15.2%, met4 11.5%). Detailed
routing on met1 to met4 ended with 0 router markers after 9 iterations (24,257 down to 0) in 34
minutes, with 2.95 m of signal wire and 327,957 vias. Five rounds of antenna repair inserted
5,853 diodes; 55 nets still break the antenna rule. Utilization without fill is 47.48%.

Sign-off on this database
-------------------------

``signoff run --only timing,layout,rtl,structure,crossings,size`` on the routed database::

  PASS  size, placement, corners, grid
  FAIL  slack        setup/func/ss   -0.904 ns, 12 endpoints (u_hits.u_input.slot_bank[2] to u_hits.u_bank0.lane1_data[12])
                     hold/func/ff    -0.051 ns, 3 endpoints (u_towers.u_finder.region[3] to u_regions.u_table.region_q[3])
                     hold/shift/ss   -1.925 ns, 370 endpoints; removal/shift/ss -2.116 ns, 267 endpoints
                     output_hold/shift -0.469 ns at ss (clk_bx to out_clk)
  FAIL  electrical   slew at ss: 1,564 pins over (worst 4.48 ns on a region-slot clock-gate enable)
                     capacitance at ss: 135 pins over (worst 618 fF against 353 fF)
  FAIL  parasitics   203 nets without parasitics at ss, among them lockup latches, clock trunks and SRAM drivers
  FAIL  antenna      55 nets after detailed routing
  FAIL  clocks       clock-pin slew at tt 619.8 ps (limit 150), 627 of 8,856 pins; port-register
                     skew at ss 0.531 ns for clk_bx (limit 0.5), 0.850 ns for hclk (limit 0.6),
                     1.895 ns for scan_clk (limit 1.2); clk_bx drives two registers with no tree
  ERROR rtl, structure, crossings, power, ir: the written netlist declares no wire for nets that
        share their cell's name (fixed for the next run in flow/place.tcl, flow/scan_stitch.tcl
        and flow/cts.tcl)
  PASS  macros, constrained, exceptions, sdc, routing (0 markers, no open, short or stray wire)

``signoff run --only decks`` on its GDS::

  PASS  lvs          11 of 11 items passed, 723 s
  PASS  drc          3 of 3 items passed, 1404 s
        note: black boxes, not checked inside: the kit's SRAM macros
        note: density was not checked

Causes and next fixes
---------------------

- Shift-mode hold and removal were never repaired: hold repair ran in func only. In shift the
  divided trees bypass the dividers and arrive about 1.3 ns before the delayed ``clk_bx`` tree,
  and the hclk tree, fed from a far ``clk_bx`` tap, about 2 ns after it. A hold pass with the
  shift SDC is needed.
- Slew and capacitance: ``repair_design`` was not run after the tree and routing; the worst
  nets are enables that fan out to all region-slot clock gates.
- Insertion delay: the divided trees need fewer levels behind the gates (larger gates driving
  their registers directly, gates placed at the trunk taps), and the other clock pin of each macro
  needs to be counted in the floorplan.
- Setup at ss: the clk_bx to clk_mem write path across the L to bank 0 needs repair at global
  route or a register nearer the bank.

.. image:: images/r03_route.png
   :width: 60%
