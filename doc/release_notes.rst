=========================
Ludvika-RTAG release 1.3
=========================

Release 1.3 of ``ludvika_rtag`` is the block at commit ``495c87b``, built and checked by run r42
(one ``make signoff`` from a fresh clone with an empty ``build/`` and ``HOME``, which also runs
``make handoff``). The sign-off command passed all 28 of its checks in both modes at ss, tt and ff
(SIGNOFF PASS), every own check of the project passed, the clock insertion and skew check
included, and ``signoff/pending`` is empty. The tree stage met each of its own targets before
routing. No target of the block is missed.

Release 1.3 mends two faults of release 1.2 (commit ``fe383ad``, run r37), both found at the ports.

* After any ``out_ready`` stall in the sustained workload, ``drain_hold`` rose at every word write,
  and the drain lost two to four issues per stall. 60 single-cycle stalls, 240 crossings and well
  inside the bank reuse margin, dropped four frames. ``drain_hold`` now rises at 6 words used
  instead of 3 (*Ludvika-RTAG specification*, section Output FIFO depth).
* A configuration write whose register changed at the ``hclk`` edge at which a copy started went
  into that copy and also stayed pending, so ``apply_pending`` stayed at 1 one frame too long and
  a second apply with the same content ran. This happened for a write with its address phase at
  edge 2 after ``hresetn``, and for a write that landed as an earlier apply returned. The pending
  flag now clears at the edge that loads the copy (*Ludvika-RTAG interface*, section
  Configuration apply).

What the block delivers
=======================

The block tags tracker hits for the readout aggregator of one tracker sector. It takes one hit per
``clk_bx`` cycle at 98.5 MHz and one calorimeter tower every other cycle, stores the hits by
1,024-crossing frame in four banks of two 512x32 SRAMs, sums the towers into a 16 x 16 map held in
two 256x32 SRAMs, finds 3x3 local maxima over a seed threshold, and loads each cluster's time and
module window into a table of 52 region slots. A hit leaves, four to a 128-bit word with its own
forwarded ``out_clk``, only if a live region covers it, or if its frame is kept whole because the
table was full. An AHB-Lite slave on ``hclk`` holds the thresholds, windows, the phi-to-module map
and twelve event counters.

.. list-table:: Function and layout figures (run r42)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Requirement
     - Measured
   * - sustained hits per 1,000 ``clk_bx`` cycles (``test=workload``)
     - 1,000
     - 1,000
   * - worst hit latency in ``clk_bx`` cycles
     - 3,620
     - 2,732
   * - worst setup slack at ss, func
     - 0
     - +0.025 ns
   * - worst hold slack, func and shift at every corner
     - 0
     - +0.083 ns (func and shift at ff)
   * - latest ``clk_bx`` register from its pin at ss (midpoint of early and late arrival, without
       the 5% OCV derate)
     - 3.5 ns
     - 3.402 ns
   * - latest divided register from the ``clk_bx`` pin at ss (the same)
     - 4.0 ns
     - 3.729 ns
   * - skew at ss: in a domain; ``clk_bx`` to divided at crossings
     - 0.6 ns; 0.4 ns
     - 0.523 ns; 0.277 ns
   * - power on the workload run, typical corner (estimate, SRAMs typical only)
     - none
     - 137.7 mW, 71.6 mW in the macros
   * - static IR drop per rail
     - 2.5%
     - 0.038%

The block has full scan in eight chains, clock gating through ``sky130_fd_sc_hd__sdlclkp``, and a
scan shift mode at 25 MHz through the ``clk_bx`` pin. How to place, power, clock and time it is in
the *Ludvika-RTAG integration notes*, and its ports in the *Ludvika-RTAG interface*.

Changes since release 1.2
=========================

* The two repairs above. The bench's ``backpressure``, ``ahb_reset`` and ``config`` runs have
  checks for both that fail on the release 1.2 RTL.
* The clock stage's trunk search joins each tap within 200 um of the shortest path to the root,
  so that no branch runs away and back (review case H10, runs r38 to r40).
* Gate copies of more than six registers are split in two once the trunks are built, and each
  ``clk_bx`` crossing pin is held 0.02 ns inside the crossing target at both ends of its window
  (case H11, run r41).
* The hand-off's clock tables also give the late arrival of each clock's latest sink, with the
  OCV derate.

Changes since release 1.1
=========================

* Every path between ``clk_bx`` and ``clk_mem`` or ``clk_out`` starts and ends in a hub region
  around the dividers and the ``clk_bx`` pin, and outside it each group of registers belongs to
  one readout clock (*Ludvika-RTAG specification*, section Crossings at the hub). Hit writes, the
  drain's request and return, the tower path, the finder's regions, seed pulse and ``scan_done``,
  a ``clk_mem`` copy of the finder's configuration, and the packer's FIFO and read register cross
  at the hub; a ``clk_out`` stage carries the words to the output registers at the east edge. The
  FIFO holds 20 words. In release 1.1 the crossings ended in the arms, and ``clk_bx`` reached
  3.881 ns against its 3.5 ns limit, and in release 1.2 3.387 ns.
* The hub is two placement rectangles, from the top of the west-arm banks to the foot of the
  upper-arm macros and on above the notch, and the project's clock check fails on a crossing end
  outside it (review cases H1 to H5).
* A hold cell is kept only where setup still holds through it in both modes at every corner
  (run r22). Global routing holds back less of met2 and met4, so the hub's nets no longer detour
  (case H6), ECO routes keep the divided trunks' wires as they are (case H7), and the ECO stage
  sizes for setup with a 0.2 ns margin (case H8).
* The clock stage trims a divided tap in place where no lift lands it inside its window, and the
  route stage stops unless the tree meets every tree-stage target (case H4, run r35). The ECO
  stage first takes clock nets of up to six pins off global-route detours (case H9, run r36).
* The hand-off views and pins are as in release 1.1; the clock insertion changed (see the
  *Ludvika-RTAG integration notes*).

Changes in release 1.1
======================

* A ``buf_4`` sits beside every SRAM read pin, so each read net is about 13 um long. In release
  1.0 five read outputs were over their capacitance limit (run r15).
* The repairs after placement and on the routing guides keep every wire under 1 mm between
  repeaters, and the ECO stage splits a wire that its largest driver still cannot drive. No pin is
  over its slew or capacitance limit at any corner (runs r15 and r16).
* Clock nets that drive only tree cells are routed on met3 and met4, on whose resistance the trees
  are built. In run r15 one ``clk_bx`` trunk net on met1 and met2 made the calorimeter port
  registers 0.4 ns late (run r17). The crossing skew now meets its limit.

Changes in release 1.0
======================

* ``hresetn`` is taken as AHB-Lite defines HRESETn, deasserted synchronously to ``hclk``, without a
  synchroniser. The slave leaves reset at the first ``hclk`` edge and takes a transfer there.
  Before, transfers in the first two edges were answered OKAY and lost (review case U1).
* The clock trees are balanced to the skew windows of the limits instead of being lifted to the
  latest divided tap, the clock mux is two NAND stages, and each macro takes the mirror image that
  brings its farther clock pin nearer the dividers (run r13). The divided clocks now meet their 4.0 ns insertion limit (3.93 and 3.77 ns at ss), and
  ``clk_bx`` fell from 4.23 to 3.87 ns.
* The hand-off views are read back as the top level will read them (trial top in OpenROAD, GDS
  against LEF), and the timing models carry arcs for every port, the ``clk_bx`` insertion and
  power pins.

Views
=====

``make handoff`` writes these into ``build/handoff/`` from the final database and reads them back.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 40 60

   * - File
     - Contents
   * - ``ludvika_rtag.gds``
     - layout, standard cells and SRAM macros streamed in
   * - ``ludvika_rtag.lef``
     - abstract with the L's obstructions, pins by edge, met5 supply pins, the notch free
   * - ``ludvika_rtag_slow.lib``, ``ludvika_rtag_fast.lib``
     - timing models of mode ``func`` at ``ss_100C_1v60`` and ``ff_n40C_1v95``, one session each,
       with propagated clocks, ``out_clk`` as ``clk_bx`` divided by four and the output bus arcs
   * - ``ludvika_rtag.v``
     - gate-level netlist with the scan chains and the final trees
   * - ``ludvika_rtag_slow.spef``, ``ludvika_rtag_fast.spef``
     - extracted parasitics
   * - ``ludvika_rtag_func.sdc``, ``ludvika_rtag_shift.sdc``
     - the constraints of each mode
   * - ``ludvika_rtag_pins.txt``
     - pin order by edge, with layer and centre
   * - ``ludvika_rtag_clocks_slow.txt``, ``ludvika_rtag_clocks_fast.txt``
     - clock insertion from the clock pins
   * - ``ludvika_rtag_scan_chains.txt``
     - the flops of each chain in shift order

The trial top of the read-back met every port budget through the models at ss and ff, and the
GDS's pins, labels and boundary matched the abstract (run r42). The figures and their differences
from the block's own are in the *Ludvika-RTAG integration notes*, section Timing model.

Open items
==========

Release 1.3 leaves nothing open: ``signoff/pending`` was empty in run r42.

Known weaknesses
================

* Five mutants of the sign-off's mutation check survive in run r42, as in release 1.2, and no test
  at the ports can show them. ``slot_index[7]`` inverted on its flop's output flips back at the edge
  at which its ``clk_mem`` reader first samples it, so only a simulation with real delays could see
  it. ``row_start_sum[8]`` flips exactly 14 times between load and use, because a scan streams its
  256 map words without a gap. ``deposit_address[0]`` stuck at 0 while the tower stage holds changes
  only a field that nothing reads without its valid bit. Of the control mutants, ``out_phase`` stuck
  at 0 sends some words one ``out_clk`` period earlier, with the same content and order, which the
  interface leaves free. ``frame_empty`` without reset can change no output, because the drain uses
  it only while ``frame_active`` is set and the assignment that sets ``frame_active`` loads it at
  the same edge. The check still passes (90% of each draw caught).
* Setup at ss in ``func`` closes with 0.025 ns, on the path from the word packer's fill to the
  clock-gate enable of FIFO entry 0, against 0.198 ns in release 1.2.
* At the tree stage the ``clk_mem`` skew was 0.446 ns against its target of 0.45 ns, so the tree
  has little room on this placement.
* The bench holds at most twelve runs, so the ``ahb_reset`` run took the place of the second
  random seed. Coverage and the mutation check pass without it.
* The SRAMs have a typical view only. They carry a 10% derate, and every figure that passes through
  them is an estimate. Their 0.04 ns input slew limit on address and mask pins is met by no
  sky130hd cell at ss, so those pins are listed as macro pins.
* The timing models are of mode ``func`` only. The output bus and the arcs added for the divided
  clocks are single values at the block's 20 fF load. ``clk_mem`` and ``clk_out`` are internal and
  not declared, so their ports' arcs start at ``clk_bx``. The trial top derates its own logic and
  not the model, because the model cannot remove the clock-path pessimism that the bus shares with
  ``out_clk``.
* The tree stage balances on estimated wires, with targets that keep 0.15 ns of each limit for
  routing. Routing added 0.061 ns to the ``clk_mem`` skew (0.446 ns at the tree stage, 0.507 ns
  routed, against 0.6 ns), 0.082 ns to the ``clk_bx`` latest (3.320 to 3.402 ns) and 0.044 ns to
  the worst ``clk_bx``/``clk_out`` crossing pair (0.233 to 0.277 ns, against 0.4 ns).
* The route stage sends the two-pin ``clk_mem_trunk_24_out`` on a detour (690 um of guides for a
  283 um span); the ECO stage's first step reroutes it in 308 um. That step looks only at clock
  nets of up to six pins, and no probe of longer clock nets was run on run r42's database.
* The tree stage's hold passes run at ff and ss on placement estimates. Hold at tt is repaired only
  by the ECO stage, on extracted wires.
* ECO routes keep new wires at the LEF's spacing from the divided trunks' wide metal, not at the
  trunk rule's double spacing.
* The clock muxes can pass a short pulse when ``test_mode`` changes, so the interface asks for both
  resets to be asserted while it changes.
* The block has 32,603 cells after synthesis at 52 region slots, against about 35,000 planned. The
  size was corrected in the specification, with neither padding nor cut function.
