==========================
Ludvika-RTAG design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults that they could show. Cases R1 to R14
come from that review. Cases S1 to S6 come from a second review of the revised plan. Cases T1 to
T9 come from a review of the clock trees as built and of the ECO stage on the routed database
(``flow/cts.tcl``, ``flow/hold.tcl``, ``flow/eco.tcl``, ``flow/antenna.tcl``), by a reviewer who
had no part in them. Cases T10 to T12 come from the reports of run r04,
and cases T13 to T16 from those of run r05. Case U1 comes from a review of the interface. Cases V1 to
V9 come from a review of the revised clock section, macro placement and ``hresetn`` release by a
reviewer who had only the requirements, the specification and the interface. Cases H1 to H4 come
from a review of the release 1.2 revision, which moves every crossing between ``clk_bx`` and the
divided clocks to the hub, by a reviewer who had the requirements, the plan and the specification.
Case H5 comes from the reports of run r29, and its fix from run r30. Cases H6 and H7 come from run
r33, case H8 from a trial of run r34's flow, and case H9 from run r35. Every fix below is part of *Ludvika-RTAG
specification*, *Ludvika-RTAG interface* or the flow scripts.

The last column names the testbench run (``test=``) or the flow run that shows each fix.

.. list-table:: Review cases
   :header-rows: 1
   :widths: 5 37 9 31 18

   * - Id
     - Case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``hit_ready`` rose four ``clk_bx`` cycles before the bank wrappers left reset. A hit taken
       then was lost while its index was still used, and the drain read a stale word.
     - serious
     - ``hit_ready`` and tower acceptance wait until the output domain is up, the maps are clear,
       the configuration is applied and ``bx_sync`` has started frame 0. ``hit_ready`` is first high
       in crossing 2 of frame 0.
     - test=reset_readout
   * - R2
     - After ``rst_n`` the tower maps kept old sums, so a stale large tower suppressed a real seed
       and its hits were lost. An asynchronous divider clear could also cut a ``clk_mem`` high phase
       below the macros' 0.978 ns.
     - serious
     - Both maps are cleared after every ``rst_n`` before frame 0. The dividers have a synchronous
       clear.
     - test=reset_readout, test=reset_both
   * - R3
     - A hit from crossing 1023 taken at crossing 0 of the next frame was timed 1,024 crossings
       late and missed its cluster. Nothing aligned the block's crossing count with the front ends.
     - serious
     - ``bx_sync`` added. An offset above the current crossing means the previous frame. Hits up
       to 255 crossings late and towers up to 64 go into their own frame's bank or map, and each
       bank has its own write registers. Later items are dropped and counted.
     - test=late, test=framing
   * - R4
     - With phi wrapping and modules not, a seed at phi 0 gave the module window [480, 63], which
       matched nothing and dropped every hit under that cluster.
     - serious
     - Modules are compared modulo 512 like time modulo 4096. Each phi entry has a valid bit, and a
       cluster with no valid bin loads no region.
     - test=towers
   * - R5
     - With registered macro inputs the tower write lands two ``clk_mem`` cycles after the read, not
       one. Deposits on one tower four crossings apart collided and the first was lost.
     - serious
     - The write follows the read by two cycles, and both sums in flight are forwarded, newest
       first.
     - test=towers
   * - R6
     - A frame whose last kept hits left early on the timeout had no word left to carry
       ``out_last``, and its end was never marked.
     - serious
     - An empty word with ``out_last`` closes such a frame. A frame still sends at most 256 words.
     - test=framing
   * - R7
     - A tower taken at crossing 1022 reached its map after the swap, while the finder held both
       ports of that map, so its deposit was lost, summed into the wrong map or left as stray energy
       after the clear.
     - serious
     - Each tower carries its map select from acceptance. A map is scanned only after its late
       window has closed and its sum pipeline is empty.
     - test=towers, test=late
   * - R8
     - With only sum and crossing in the map word, deposits of 50, 40 and 60 kept the crossing of
       the first.
     - moderate
     - The word keeps the sum, a code of the largest deposit's energy with five significant bits,
       and its crossing, with the earliest deposit winning a tie. Keeping only ``energy[11:4]``
       would still have kept the 50's crossing, since 50 and 60 share those bits.
     - test=towers
   * - R9
     - Divider, clock mux, a gate and a leaf took 2.1 to 2.4 ns of the 4.0 ns divided-clock
       insertion before any wire, with macro clock pins up to 2.45 mm away.
     - serious
     - SRAM clocks are not gated. The macros sit around the hub, turned so that every clock pin is
       within about 2.3 mm, and the divided trees are designed ``clkbuf_16`` trunks.
     - project clock check, final database of run r34 (``clk_mem`` latest 3.662 ns, ``clk_out``
       3.530 ns at ss)
   * - R10
     - The 0.04 ns slew limit on SRAM address and mask pins cannot be met by a register or any
       single buffer, but a strong inverter at the pin can. Listing every pin as unmeetable was
       therefore untrue.
     - serious
     - A dedicated driver at each such pin. Only pins that no cell can meet are listed, with the
       best slew reached.
     - placed timing report, run r02: still missed on 176 pins (0.094 ns worst); sign-off run
       r34: no slew or capacitance miss, with the pins that no cell meets listed as macro pins
   * - R11
     - 60 um channels gave 88 met3 tracks to the 150 nets of two bank rows, and ``dout1``'s 27.6 fF
       limit needs buffers inside the channel.
     - moderate
     - Channels that a data edge faces are sized from their nets, about 150 um.
     - global route, run r34 (0 congested gcells, no router marker)
   * - R12
     - The plan's 400 cells per region slot is about twice a bit-level count, which puts the block
       near 27,000 cells at 40 slots and 29,500 at 52.
     - moderate
     - The first synthesis sets ``REGION_SLOTS`` within 24 to 52 and corrects the planned size if
       52 slots fall short, with no padding and no cut.
     - first synthesis, run r01 (26,751 cells at 40 slots, so 52 slots)
   * - R13
     - The 45% utilization left out taps and the core margin, which put the real figure at 46.6 to
       47.5%.
     - minor
     - Utilization counts cells, taps and macros over the L core, and the outline is recomputed from
       the first synthesis.
     - floorplan check, run r02 (45.02% at the floorplan)
   * - R14
     - With the trees balanced at ss, the divided clocks arrive 0.2 to 0.3 ns earlier relative to
       ``clk_bx`` at ff, which makes ``clk_mem`` to ``clk_bx`` paths hold-critical as well.
     - minor
     - Hold is fixed at ff on crossings in both directions.
     - sign-off run r34 (hold +0.075 ns, the worst at ff); project clock check at ff (crossings
       0.190 and 0.174 ns)
   * - S1
     - With ``hit_ready`` low during a dropped frame, the hits that the source held back entered
       the next frame with their old offsets and were stored in the wrong frame.
     - serious
     - ``hit_ready`` stays high during a dropped frame. Its hits are taken, discarded and counted,
       and late hits of the previous accepted frame are stored.
     - test=backpressure
   * - S2
     - Under back-pressure five frames could hold regions at once, and a 2-bit frame tag made a
       region of frame G match the hits of frame G + 4.
     - serious
     - Each slot has one flag per bank. Only slots flagged for the draining bank match, the flag is
       cleared after that frame's last comparison, and a slot is free when no flag remains.
     - test=backpressure
   * - S3
     - A dropped frame loaded no regions, so the accepted frames beside it lost the hits of clusters
       near their boundary.
     - serious
     - Dropped frames are summed and scanned as usual, and their regions load for the accepted
       neighbours.
     - test=backpressure
   * - S4
     - In frame 0, late hits and towers naming the frame before it went to bank 3 and map 1, where
       frames 3 and 1 later found them as phantom hits and energy.
     - serious
     - During frame 0 every item naming the previous frame is dropped and counted. Frame 0 is the
       first frame scanned, drained and sent.
     - test=late
   * - S5
     - Late hits could take a frame past 1,024 hits, and the 10-bit index wrapped onto stored hits.
     - serious
     - The bank count has 11 bits, and hits past 1,024 are discarded and counted in
       ``HITS_BANK_FULL``.
     - test=late
   * - S6
     - The dividers' synchronous clear came from a reset that asserts asynchronously. Its edge could
       violate setup at the dividers and leave a runt divided clock at the macros.
     - serious
     - The divider clear comes from its own two-stage ``clk_bx`` synchroniser without asynchronous
       reset, which makes it synchronous at assertion and at release.
     - test=reset_readout, test=reset_both
   * - T1
     - The ECO rerouted only the nets of new, resized or moved cells, while ``repair_timing`` may
       also swap pins, clone gates and remove buffers. A pin swap on a cell that stays in place
       leaves its old wires on the other net's pin.
     - serious
     - The ECO's repairs run with ``-skip_pin_swap -skip_gate_cloning -skip_buffer_removal``.
     - run r04
   * - T2
     - The ``hclk`` mux's test input hung from a ``clk_bx`` leaf, so in scan shift ``hclk``
       registers arrived about 1.7 ns after ``clk_bx`` (6.05 ns against 4.30 ns mean at ss), and 620
       of 686 shift hold misses at ff before repair were on the ``hclk`` side.
     - moderate
     - Each mux's test input has its own delay chain from the pin, set so that its tree arrives
       in shift with the ``clk_bx`` registers. Routed, the ``hclk`` tree still arrives 0.6 to
       1.0 ns late at ss, because the wire to its mux is slower than estimated.
     - run r05, shift hold and port skew
   * - T3
     - In scan shift the divided trees arrive about 0.58 ns after ``clk_bx``, because their mux
       delay comes on top of the chain, and the shift hold repair also buffers functional
       ``clk_bx`` to ``clk_mem`` paths.
     - moderate
     - The same chains take the divided muxes' test inputs, each set to the arrival at the mux's
       functional input.
     - run r05, shift hold and setup figures
   * - T4
     - The slow-corner setup pass came after the fast-corner hold passes and could resize or remove
       their buffers unseen.
     - moderate
     - Setup passes run first, hold passes last, and no pass removes buffers.
     - run r04
   * - T5
     - The dividers sit on the pin buffer, 4 ns ahead of the ``clk_bx`` registers that follow them
       in the scan chain, without a lockup latch. The path needs about 4 ns of hold buffers in shift.
     - minor
     - The dividers form a scan tree of their own inside a chain, beside the nearest ``clk_bx``
       register. The chain enters them without a latch, since they clock first, and the lockup
       latch after them stays on the pin's net with them.
     - run r05, hold figures
   * - T6
     - The ECO and antenna stages set every locked cell to placed afterwards, the tap cells too.
     - minor
     - Each cell gets its previous placement status back.
     - run r04
   * - T7
     - The tree stage's inputs left out the shift-mode SDC, which its hold passes read, so a change
       to it would not rerun hold repair.
     - minor
     - The shift-mode SDC is one of the tree stage's inputs.
     - run r05
   * - T8
     - Several figures of the specification did not match the tree as built (fast-corner offset of
       the divided clocks, the ``clk_bx`` column, the divider cell).
     - minor
     - The specification gives the figures measured in run r04.
     - run r04
   * - T9
     - The tap balance could overshoot: a tap passed the latest one after a round, and the last
       round was not measured again.
     - minor
     - A fourth round only measures and logs the spread that remains, and the project's clock
       check measures the skew on the final database.
     - run r05, clock check
   * - T10
     - Clock-gate copies with up to 16 registers over 120 um gave 205 ps of slew at 1,231 clock
       pins at the typical corner, against 150 ps.
     - moderate
     - A copy takes at most 10 registers within 70 um.
     - run r05, sign-off clocks
   * - T11
     - The gate copies multiplied the loads of ``test_mode``, and ``repair_design`` leaves nets
       under case analysis alone, so 1,247 test-enable pins of the copies had up to 8.7 ns of slew
       at ss.
     - moderate
     - The tree and routing stages free ``test_mode`` and ``scan_en`` for ``repair_design`` and hold
       them again afterwards.
     - run r05, sign-off electrical
   * - T12
     - Side branches loaded the trunk nets toward the farthest taps, so those taps sat six to eight
       ``clkinv_16`` stages deep, 4.45 ns at ss, and balancing lifted every tap to them.
     - moderate
     - Long side branches that are shorter than the main branch start with a ``clkbuf_16`` of their
       own, and a trunk stage drives at most 0.12 pF or 500 um. The insertion limits are still
       missed (see the specification's clock section).
     - run r05, clock check
   * - T13
     - The ECO stage ran ``repair_design`` on extracted parasitics, which hold no wires for the
       nets of new buffers. It sized them as if unloaded: a ``clkbuf_1`` drove 0.28 pF, with
       5.24 ns of slew behind it and -0.776 ns of setup at ss.
     - serious
     - The ECO upsizes the drivers of violating nets, which keeps every net and its extracted
       wires, and buffers only a flop or gate output that no size can drive. Setup is repaired by
       sizing alone. The repair takes every pin within 5% of its limit, since later reroutes left
       one pin 0.45 fF over in r08.
     - runs r07 to r09, sign-off slack and electrical
   * - T14
     - The routing stage repaired slew and capacitance on guide estimates, which came to 0.62 to
       1.20 times the extracted slew, and before the antenna diodes loaded the nets. Routed, 896
       pins were over slew and 42 over capacitance.
     - moderate
     - The routing stage repairs to limits 20% below the Liberty's, again after the diodes.
     - run r07, ECO stage's figures before repair
   * - T15
     - No hold pass ran at the typical corner, which sign-off also times: scan-shift hold was
       -0.020 ns at tt while ss and ff were met.
     - moderate
     - The ECO stage has hold passes at tt in both modes.
     - run r07, sign-off slack
   * - T16
     - One ``clkbuf_16`` at the pin drove the 1.9 mm test wire to the ``hclk`` mux, with 30
       antenna diodes on it: 1.7 ns of slew at ss, and the routed ``hclk`` tree arrived 0.6 to
       1.0 ns late in shift.
     - moderate
     - A long test wire is repeated every 500 um like a trunk. Drawn straight in r08, it took the
       channel of the ``clk_mem`` trunk to bank 3, whose registers then clocked 0.17 ns later, so
       it now follows a grid path that does not run beside a trunk.
     - run r08 (repeaters), run r10 (path)
   * - U1
     - An AHB-Lite transfer in the first two ``hclk`` cycles after ``hresetn`` was released was
       answered OKAY and lost, because ``hresetn`` reached the register side through a two-stage
       synchroniser. A write there changed nothing, and a read returned 0.
     - serious
     - ``hresetn`` is taken as AHB-Lite defines HRESETn, asserted asynchronously and deasserted
       synchronously to ``hclk``, without a synchroniser. The slave leaves reset at the first
       ``hclk`` edge after the release. Recovery and removal of ``hresetn`` are timed against
       ``hclk`` with the AHB-Lite input budget instead of being cut.
     - test=ahb_reset, test=reset_host
   * - V1
     - ``clk_bx`` cannot reach 3.5 ns. The latest divided crossing end is at 3.87 ns before
       balancing, so its ``clk_bx`` partner must be at 3.47 ns or later, and at 3.62 ns or later
       with the balance's crossing target, while 3.5 ns less the routing margin is 3.35 ns.
     - serious
     - None made: it needs the crossings kept local to the hub (``clk_mem`` stages at the hub for
       the far banks' writes, the tower sums and the drain), an architecture change. The item
       stays in the pending list.
     - run r13, release run
   * - V2
     - The tree-stage figures of the flow's build already exceed the balance targets (0.50 and
       0.46 ns in the domains, 0.34 and 0.33 ns at the crossings), and routing made far taps 0.1 to
       0.3 ns later in run r10, which could take the crossings over 0.4 ns and the divided clocks
       over 4.0 ns.
     - serious
     - None before routing. The routed figures of the release run show whether the margins hold.
       A balance on the routed database would be the next step.
     - release run, ``make check-clocks``
   * - V3
     - The specification said that no tree change removes the packer's lateness while naming a
       shorter path to the packer as part of the fix.
     - moderate
     - The section now gives the trunks tried for the far ``clk_bx`` taps and their figures.
     - run r13
   * - V4
     - Gated clock slew is sized at the typical corner, while the requirements ask for the slow
       corner.
     - moderate
     - No change. That rule of the requirements applies to a clock-path slew limit in the SDC,
       which the constraints do not set. The 150 ps limit is sign-off's, at the typical corner.
     - release run, sign-off ``clocks``
   * - V5
     - The drain budget counted 0.70 ns of skew and 1.7 mm of wire, while the read clock pin ends
       a crossing (0.4 ns at most) and the far bits of bank 0, lane 0 lie 2.3 mm from the hub.
     - minor
     - Budget corrected to 0.40 ns and 2.3 mm. About 4.9 ns of slack remains.
     - release run, sign-off ``slack``
   * - V6
     - The NAND clock mux can pass a runt pulse when ``test_mode`` changes while both clock inputs
       are high, far under the macros' minimum pulse width.
     - minor
     - ``test_mode`` may change only while ``rst_n`` and ``hresetn`` are asserted.
     - interface, section Test ports
   * - V7
     - With ``clk_bx`` stopped during ``hresetn``, a stale acknowledge could end the next counter
       read with the old snapshot.
     - moderate
     - The acknowledge synchronisers already reset to 1 (busy), so the read waits for
       ``clk_bx``. The interface now states the reset values and asks for ``clk_bx`` running or
       ``rst_n`` asserted during ``hresetn``.
     - test=ahb_reset, test=reset_host
   * - V8
     - A counter read at the first edge after ``hresetn`` might end with ERROR, if the readout's
       alive flag restarts at 0.
     - minor
     - No change. The read tests the flag only in its wait state, by when the flag's synchroniser
       has settled, and a counter read at the first edge returns the count. The interface gives
       each synchroniser's reset value.
     - test=ahb_reset (``HITS_IN`` read at the first edge)
   * - V9
     - During ``hresetn`` the slave answers OKAY, so a master outside that reset could complete a
       transfer that does nothing.
     - minor
     - ``hresetn`` must be the HRESETn of every master that can address the slave, as AHB-Lite
       intends.
     - interface, section Resets
   * - H1
     - The output FIFO had no spare entry. 13 words could still arrive after ``drain_hold`` rose,
       so a 16-word FIFO raised it at 3 words used. Each ``clk_mem`` stage added on the drain adds
       two tokens. More tokens than entries would overwrite a word. A level of 3 words is also too
       low: once a one-cycle ``out_ready`` stall leaves two words waiting in the sustained workload,
       every word write raised the hold for one issue, the drain lost two to four issues per stall
       and the bus idled for them, so 60 such stalls (240 crossings) dropped four frames.
     - serious
     - ``drain_hold`` rises at 6 words used, one word above the least that keeps the bus busy
       while the drain restarts, and the FIFO holds the 14 words that the issue timing lets arrive
       after the hold (20 words). The specification derives both (section Output FIFO depth).
     - test=workload (1,000 hits per 1,000 cycles, no frame dropped), test=backpressure (its
       sustained-workload phase with 74 stalled cycles: no frame dropped, no idle bus cycle while
       words wait; fails on the release 1.2 RTL with four frames dropped; its deepest phase fills
       9 entries)
   * - H2
     - The drain's read request still crossed at the far banks. Its ``clk_bx`` issue registers at
       the hub fed each bank's ``clk_mem`` read registers beside the macro, where ``clk_mem``
       arrives at 3.7 to 3.87 ns, so their ``clk_bx`` partners had to follow above 3.45 ns.
     - serious
     - The request passes a ``clk_mem`` stage at the hub, and its cycles are counted in the
       tokens, the latency and the bank release.
     - project clock check: crossing pairs and their locations, tree stage (runs r20 to r26);
       final database of run r34 (4,281 pairs, every end in the hub)
   * - H3
     - The finder's configuration still crossed at the finder. Its ``clk_mem`` logic read about
       340 bits of ``cfg_active``, and the ``clk_bx`` cluster counter sampled the finder's seed
       pulse, which tied the hub's ``clk_bx`` registers to the finder's late clock pins.
     - serious
     - A ``clk_mem`` copy of the finder's configuration at the hub, loaded after each apply and
       before any scan. The scan's frame and bank mask travel with the request, and the seed pulse
       passes the hub register with the regions.
     - test=config (a change applied at a frame boundary and the scan that uses it, run r23),
       project clock check as for H2
   * - H4
     - The clock window had about one lift step of room. The far divided sinks sat at 3.84 to
       3.87 ns before lifting, which left 0.18 to 0.25 ns for the ``clk_bx`` crossing ends against
       a 0.22 ns ``clkbuf_4`` step.
     - serious
     - The divided latest is pulled down first by the trunk rule and, since run r28, by the
       trunk walk (longest branch first, an inverter at each side branch and at near-equal
       branches), each tap is lifted to its own target, and the input-pin ``clk_bx`` registers
       stay near the bottom of their window. The room is measured at the tree stage before the
       RTL change. Lifts lie 0.05 ns apart or closer only from 0.5 ns up, and none is under
       0.17 ns plus the end cells' offset, so a divided tap that no lift lands inside its window
       is trimmed in place (masters of its chain cells and tap cell, one chain cell fewer), each
       swap timed on estimated wires. The route stage stops if the tree misses a tree-stage
       target.
     - run r19 (measurement), project clock check at the tree stage (runs r21, r25, r28); final
       database of run r34 (``clk_bx`` 3.478 ns, crossings 0.208 and 0.217 ns), whose tree stage
       missed two targets; run r35 (tree stage: ``clk_bx`` 3.300 ns, ``clk_mem`` skew 0.438 ns,
       crossings 0.205 and 0.228 ns; routed ``clk_bx`` 3.387 ns); run r37, the release run (the same
       figures)
   * - H5
     - The hub's routing demand after the tree stage. The placed design routes globally with 3
       tracks of overflow, but the tree stage adds 4,031 clock nets and 2,331 clock gate copies
       (2,438 gates, 1,434 of them in the hub), each with the gate's enable and test-enable nets, and the same
       global route of the tree database leaves 4,106 tracks in the hub.
     - serious
     - The hub gains a second rectangle above the notch, under bank 2, which takes the
       packer's FIFO, so its cells cover 51.7% of it after the tree stage against 69.7%. The
       same global route keeps 11 gcells one track over, which the route stage leaves to
       detailed routing. Widening the hub west instead pushed the cluster finder out and the
       latest ``clk_mem`` sink to 3.94 ns or later.
     - run r29 (measurement), run r30 (tree database, global route), run r33 (detailed routing
       with no marker)
   * - H6
     - Global routing detours around the congested north half of the first hub rectangle. In run
       r33 a 350 um net from the matcher's ``kept_valid`` to the FIFO's write select was routed
       several millimetres around the tower maps, and the repair on the guides buffered it along
       that route with six ``buf_16`` cells. Setup at ss on extracted wires was -2.941 ns, and
       -1.014 ns after the ECO stage, which repairs by sizing only.
     - serious
     - The first global route began with 3,221 tracks of overflow in the hub, nearly all of it
       vertical, and removed it in 41 congestion iterations by detours: 391 nets of up to six pins
       ran 0.68 m beyond their spans, and setup on those guides was -5.86 ns before any repair.
       Global routing now holds back 0.20 of met2 and none of met4 (0.35 and 0.05 before). On
       the same tree database the hub begins with 809 tracks, the route converges in 13
       iterations with 176 such nets (0.22 m), setup on the guides after the repairs is
       +0.199 ns against -0.503 ns, and detailed routing ends with no marker. The route stage
       reports the detoured nets after its first global route and before detailed routing.
     - run r33 (measurement); trials on run r33's tree database; run r34 (setup +0.116 ns at ss,
       no slew or capacitance miss)
   * - H7
     - A second routing ECO on the same database breaks the trunk-rule nets. In run r33 the
       ``func`` pass at ss changed 103 cells and routed again without a marker, and the next pass
       that changed a cell (``func`` at ff, one cell) stopped in detailed routing with DRT-0206 on
       seven divided trunk nets that it had not touched. That pass, the ``shift`` pass at ff and
       the antenna pass kept their input databases, so a hold miss of -0.013 ns at ff stayed.
     - serious
     - The detailed router reads a routed net's wires back at the layer's default width and
       skips the rule of each path, so in a new session every trunk-rule net looked too narrow
       and was routed again: all 42 changed in run r33's first ECO route. Each ECO route now
       marks those nets' wires ``FIXED``, which the router neither reroutes nor writes back,
       with obstructions of the real width on their segments, marks them ``ROUTED`` again
       afterwards and stops if a held wire changed. On run r33's routed database every pass
       then completed with the 42 nets unchanged, and the ``func`` pass at ff repaired its hold
       miss (+0.027 ns).
     - ``make hold-wires-bad`` (a held wire changed between hold and release); ECO stage on run
       r33's routed database; run r34 (both ECO routes held the 42 nets, no open at sign-off)
   * - H8
     - The ECO stage's setup sizing is timed on the resized cells' old extracted wires. On the
       routed database of a trial that run r34 reproduced exactly, it reached +0.113 ns in its
       session and ended at -0.020 ns once the pass was routed and extracted, on the clock gate
       enable of the FIFO's entry 19.
     - moderate
     - The stage sizes for setup to 0.2 ns above zero. On the same database it sized one cell
       more and ended at +0.119 ns extracted.
     - trial on the same routed database; run r34 (+0.119 ns after the pass)
   * - H9
     - Global routing can send a clock net of a few pins around the hub. In run r35 the two-pin
       ``hclk`` trunk net ``hclk_trunk_2_out`` (503 um span) got 2,125 um of guides and 1,950 um of
       wire, 0.352 pF against 0.113 pF in run r34, and the ``hclk`` skew at ss rose to 0.649 ns
       (0.700 ns in ``shift``) against 0.6 ns. The route stage counts detours on signal nets only,
       and its repairs leave clock nets alone.
     - serious
     - The ECO stage first finds clock nets of up to six pins on detours by the route stage's
       rule, gives each guides of its own in an L shape through its pins' gcells that crosses no
       macro, and routes it again. An incremental global route had kept the old guides, since it
       reroutes only nets whose pins changed gcells. On run r35's routed database the net routed
       in 526 um with no marker.
     - run r35 (the miss); run r36 (``hclk`` skew 0.379 ns at ss, every own check passed); run r37,
       the release run (the same)
   * - H10
     - The trunk search joined each tap to the first trunk cell that it reached. On the placement
       of the release 1.3 RTL a ``clk_mem`` branch ran 350 um north of the root and back to reach
       the taps under the finder, seven inverters out, and the divided latest before the balance
       was 4.11 and 4.21 ns in runs r38 and r39, against 3.76 ns for release 1.2's placement.
     - serious
     - Each tap joins the first trunk cell reached whose path on to the root is at most 200 um
       longer than the shortest that the tap can reach. The divided latest before the balance is
       3.811 ns on run r39's placement. The tree then met every tree-stage target but the
       ``clk_bx``/``clk_out`` crossing pair, 2 ps over its 0.25 ns (case H11).
     - runs r38 and r39 (the miss); trials of the tree stage on three placements; run r40 (tree
       stage)
   * - H11
     - On run r40's placement the latest divided sinks sat behind clock-gate copies of ten
       registers, about 0.06 ns later than copies of five, and every other tap follows the divided
       latest. The balance then left ``clk_bx`` hub taps just under the bottom of their crossing
       windows, whose bottom lay at the full 0.25 ns target, and a ``clk_bx``/``clk_out`` pair
       ended at 0.252 ns.
     - moderate
     - Once the trunks are built, each gate copy of more than six registers is split in two on
       its own tap net, so the taps keep their loads. Each ``clk_bx`` crossing pin's window keeps
       0.02 ns inside the target at its bottom as well as at its top. On run r40's placement the
       tree stage then met every target, with crossings of 0.209 and 0.233 ns.
     - run r40 (the miss); run r41 (trials on run r40's placement); run r42, the release run
       (tree stage as in run r41, routed crossings 0.257 and 0.277 ns)
