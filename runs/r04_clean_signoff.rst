=========================================
Run r04: clean checkout to full sign-off
=========================================

Run r04 is one ``make signoff`` from a fresh clone with an empty ``build/``, at 4 threads, with
the clock trees rebuilt after r03. It went through synthesis, floorplan, grid, scan, placement,
the tree and hold passes, routing, the ECO stage, final views, GDS, routed timing, the project's
own checks, the hand-off views and the full sign-off run. The ECO stage stopped it three times;
each time the ECO scripts were fixed and ``make`` went on from that stage, since no earlier
stage's inputs had changed. The sign-off figures are in ``runs/signoff.csv``.

Clock trees
-----------

r03 balanced every tap to the latest gated branch and reached 5.5 ns. The tree stage was
redesigned on the r02 placement, judging each change at placement with estimated wires at ss:

.. list-table:: Tree experiments on the r02 placement, ss, estimated wires (ns)
   :header-rows: 1
   :widths: 46 27 27

   * - Tree
     - ``clk_mem``
     - ``clk_bx``
   * - r03: ``clkbuf_16`` trunks, gates below the taps, balanced
     - 5.18 to 5.70
     - 5.03 to 5.77
   * - gates one stage below the tap, copied to 16 registers; ``clkbuf_16`` trunk
     - 4.52 to 5.37
     - 4.69 to 5.22
   * - the same, gates also within 120 um; latest tap before balancing
     - 4.65
     - 4.22
   * - ``clkinv_16`` trunk and ``clkinv_16`` taps (0.69 pF on the root net)
     - 4.15
     - 4.58
   * - ``clkinv_16`` stages of at most 0.2 pF, ``clkinv_8`` for inverting taps
     - 4.16
     - 3.26 before the delay chain
   * - the same, balanced, delay chain set
     - 3.84 to 4.25
     - 3.98 to 4.35
   * - latest taps without their buffer (rejected: 0.74 ns skew in ``clk_mem``)
     - 3.36 to 4.10
     - 3.20 to 4.07
   * - balanced tree with a buffer at the ``clk_bx`` pin (this run)
     - 4.01 to 4.43
     - 4.15 to 4.53

A ``clkinv_16`` stage with 0.2 pF takes about 0.35 ns at ss, and a ``clkbuf_16`` about 0.55 ns,
so the trunk from the hub to bank 0 lane 0 (2.7 mm) takes about 2.2 ns. With the divider and the
mux (1.2 ns) and a tap and leaf (0.75 ns) the divided clocks cannot reach 4.0 ns on this floorplan,
and ``clk_bx``, which must match them at the crossings, cannot reach 3.5 ns. The pin buffer was
added because sign-off's clock check failed the r03 layout for two divider flops on the port's
own net.

Flow faults found on the way
----------------------------

The first two were found by earlier clean runs of the same session's scripts, the others by this
one.


- ``repair_design`` after the tree picked ``sky130_fd_sc_hd__probe_p_8``, and global routing
  stopped (GRT-0029, a pin without shapes below met4). The flow's own stages now bar the probe and
  lpflow cells.
- KLayout refused ``final.gds.new`` ("Cannot determine format from filename"); the stream now
  goes to a ``.gds`` name.
- Extraction in the ECO session rewrote the wires (DRT-1010 in the following detailed route); it
  now runs in a session of its own (``flow/extract.tcl``).
- The ECO's legalisation found no room while the decap cells were still in place (DPL-0036).
- In every ECO pass that changed a cell, the incremental detailed route stopped on one pin::

    [ERROR DRT-1231] Pin u_counters.g_count\[0\].low_q\[4\]$_DFFE_PN0P_/RESET_B does not have access point

  The pin's net was not touched by the pass, and a single new cell was enough. Rerouting the
  neighbouring nets in the same session started a full detailed route (19,120 markers in its
  first iteration), so that was dropped. The stage now records the pass as failed and keeps the
  database before it::

    func at slow: done            (setup WNS +0.018 ns, nothing to repair)
    shift at slow: FAILED, DRT-1231, database kept   (hold -0.040 ns, 1 buffer)
    func at fast: done            (hold WNS +0.066 ns, nothing to repair)
    shift at fast: FAILED, DRT-1231, database kept   (hold -0.089 ns, 19 buffers)
    antennas: FAILED, DRT-1231, database kept        (2 nets)

  On the scratch database of the same flow without the pin buffer the same stage repaired shift
  hold (22 cells, 44 nets, no marker) and cleared the last three antenna nets with six diodes, so
  the fault depends on the database. The next step is to repair shift hold on the guides before
  detailed routing, so that no routed ECO is needed.

Routing and timing
------------------

Global route had no congested gcell, with setup at +0.011 ns on the guides after repair.
Detailed routing ended with 0 router markers; three rounds of antenna repair after it took the
antenna nets from 74 to 2, with 6,406 diodes. Utilization is 47.53% without fill.

Routed timing with extracted parasitics (``flow/timing.tcl``)::

  timing at ss_100C_1v60, mode func      setup WNS    hold WNS
  clk_bx                                    0.018       0.402
  clk_mem                                   0.117       0.418
  clk_out                                   1.451       0.679
  hclk                                      1.412       0.473
  timing at ff_n40C_1v95, mode func         3.052       0.066
  timing at ff_n40C_1v95, mode shift        8.402      -0.089  (80 endpoints)
  timing at ss_100C_1v60, mode shift        7.627      -0.040  (2 endpoints)

The worst func path at ss is ``calo_valid`` to ``u_towers.u_input.port_pending`` against the
port's 5.1 ns budget. The worst shift hold path runs from ``hready`` to
``u_regs.addr_q[11]``: in shift the ``hclk`` registers clock about 1.7 ns after the mean of the
other trees, because the ``hclk`` mux's test input hangs from a ``clk_bx`` leaf (review case T2).

Clock check on the final database (``make check-clocks``), func at ss::

  tree          sinks    min ns    max ns   limit   skew ns   limit   status
  clk_bx         6733     4.091     4.677     3.5     0.586    0.60   FAIL
  clk_mem        1254     3.965     4.728     4.0     0.763    0.60   FAIL
  clk_out         141     4.214     4.576     4.0     0.361    0.60   FAIL
  hclk            746     1.588     1.968       -     0.380    0.60   ok
  clk_bx/clk_mem     1552     0.517    0.40   FAIL
  clk_bx/clk_out      284     0.337    0.40   ok

At ff every figure is within its limit. The earliest ``clk_mem`` sinks are the SRAM clock pins
behind their ``clkbuf_8`` drivers (3.97 ns), about 0.3 ns ahead of the registers, which sets the
``clk_mem`` skew.

Own checks
----------

All ran in ``make signoff`` on the final netlist: the floorplan check and its failing case, the
scan flush (all 8 chains of 1,106 or 1,107 flops pass; the case with one chain a flop short
fails), the four-state reset check on the RTL and the netlist (no unknown control output) and its
failing case, and the clock check and its failing case (as above).

Sign-off
--------

``signoff run signoff/ludvika_rtag.toml`` ran every check in both modes at every corner on the
final database, GDS and netlist. Its first run failed only on six pending rows left from r03
(rtl, structure, crossings, power, ir, parasitics), which now pass; ``signoff/pending`` was then
rewritten with the r04 figures and the command was run again on the same build::

  PASS  design size equiv bench coverage corners placement routing grid constrained exceptions
        sdc macros gatesim lvs mutants drc goals, and rtl structure crossings power ir parasitics
  OPEN  slack        hold/shift: -0.091 ns at ff (83 endpoints), -0.110 ns at tt (41),
                     -0.042 ns at ss (2), hwdata[4] to u_regs.g_phi[9].low_q[4]
  OPEN  electrical   slew at ss: 2,042 pins over, worst 8.71 ns at the clock-gate copies' SCE
                     (test_mode); capacitance at ss: 44 pins over, worst 434 fF (353 fF)
  OPEN  antenna      2 nets: met1 ratio 681 at a gate copy's SCE, met2 ratio 410 at _22153_/B
  OPEN  clocks       clock-pin slew at tt 205 ps (150) on 1,231 of 8,856 pins; scan_clk port
                     skew at ss 1.65 ns (1.2)

The second run ended::

  SIGNOFF OPEN ludvika_rtag (not signed off): 24 passed; open: antenna, slack, clocks, electrical

Equivalence passes with the 1,144 clock-gate copies, gate-level simulation passes on the routed
netlist, and DRC and LVS pass on the GDS (the kit's SRAMs as black boxes). Setup slack 0.018 ns,
func hold at ff 0.063 ns, cell area 459,412 um2, power 115.4 mW on the workload run (71.7 mW in
the macros), static IR drop 0.04% with each rail fed over its met5 supply pins, 3.0 m of wire.

Causes and next fixes
---------------------

- Shift hold and the ``scan_clk`` port skew: the ``hclk`` mux's test input goes behind the
  ``clk_bx`` delay chain with the other two (review case T2), and shift hold is repaired on the
  guides before detailed routing, which needs no routed ECO.
- Slew on ``test_mode``: ``repair_design`` skips the net because the SDC holds it by case
  analysis, and the gate copies put 1,144 SCE pins on it. The tree stage is to buffer it with the
  case analysis lifted, as the hold stage does for ``scan_en``.
- Clock-pin slew at tt: the worst pins are on the ``hclk`` gate copies of ``cfg_hold``; leaf
  clusters and gate copies need a tighter load for 150 ps at tt.
- Insertion and ``clk_mem`` skew: the SRAM pin drivers are to take the leaf buffers' delay, and
  the floorplan is to bring bank 0 lane 0's write registers and clock pins nearer the hub.

.. image:: images/r04_route.png
   :width: 60%
