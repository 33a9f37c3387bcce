===============================================
Run r13: fixed path, floorplan and skew windows
===============================================

Run r13 is a set of trials of the clock stage, each judged with the project's clock check on the
clock-stage database (``cts.odb``: trees, setup repair and the four hold passes, estimated wires).
Two placements were used, both from this commit's RTL (``hresetn`` without synchroniser, the NAND
clock mux): P1 with the macro images of run r12, and P2 with the revised images. Nothing in this run
was routed. The combination that the flow now builds, trial D, is routed by the release run.

Causes
------

Run r12 ended with ``clk_bx`` at 3.75 to 4.23 ns, ``clk_mem`` at 3.75 to 4.15 ns and ``clk_out`` at
4.03 to 4.22 ns at ss. The old balance lifted every divided tap to the latest one and then
``clk_bx`` to the divided mean, so every tree sat at the latest divided tap. Three causes were
treated, one trial each:

#. The fixed path from the pin to the trunk, 1.45 ns in the r12 placement::

     0.107   20.411 ^ clk_bx (in)
     0.241   20.652 ^ clk_bx_hub/X (sky130_fd_sc_hd__clkbuf_8)
     0.683   21.336 ^ u_clocks.div_mem_q$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
     0.414   21.750 ^ u_clocks.u_mem_mux.u_cell/X (sky130_fd_sc_hd__mux2_4)

#. The far divided sinks. Bank 0 lane 0's write clock pin lay 2.70 mm from the dividers, because
   only the read pin was turned toward them.
#. The balance, which used none of the skew windows.

Trials
------

.. list-table:: Clock check at ss, func, on the clock-stage database (ns)
   :header-rows: 1
   :widths: 30 8 16 16 16 14

   * - Trial
     - Place
     - ``clk_bx``
     - ``clk_mem``
     - ``clk_out``
     - Crossings
   * - A: NAND clock mux and ``sdfxtp_2`` dividers, old balance
     - P1
     - 3.825 to 4.227
     - 3.732 to 4.111
     - 3.827 to 4.043
     - 0.341, 0.297
   * - A': A with two clock inverters as the hub
     - P1
     - 3.831 to 4.201
     - 3.725 to 4.104
     - 3.838 to 4.054
     - 0.354, 0.224
   * - B: A and the window balance (sink windows 0.45 and 0.28 ns)
     - P1
     - 3.348 to 3.853
     - 3.473 to 3.959
     - 3.612 to 3.835
     - 0.335, 0.398
   * - C: B with trunks of their own for the far taps in three directions
     - P1
     - not checked
     - latest tap 4.617 before balancing
     - 
     - 
   * - D: B on P2, crossing window 0.25 ns
     - P2
     - 3.330 to 3.833
     - 3.383 to 3.837
     - 3.429 to 3.681
     - 0.336, 0.326

Trial A cuts the fixed path to 1.36 ns (divider 0.654 ns, NAND stages 0.143 and 0.206 ns). The
latest divided tap before balancing moved by only 0.005 ns on P1 between A and A', and the hub
inverters measured 0.253 ns in place against 0.245 ns for the ``clkbuf_8``, because of the pin's
slew, so A' was dropped. With every tap lifted to the latest, trial A leaves the trees where they
were, since the latest divided tap (3.995 ns before balancing on P1) sets all of them.

Trial B lifts each tap only into its windows. ``clk_bx`` falls by 0.37 ns and the divided clocks
meet 4.0 ns, but the ``clk_out`` crossing reached 0.398 ns after the hold passes. Trial C put the far
taps of each clock on one trunk per direction, as run r11's diagnosis suggested, but the mux then
drove four trunk roots (0.169 pF, 0.578 ns, 0.756 ns slew), and the far taps came 0.6 ns later::

     0.578   22.069 ^ u_clocks.u_mem_mux.u_cell/Y (sky130_fd_sc_hd__nand2_4)
     0.397   22.466 v clk_mem_west_trunk_0/Y (sky130_fd_sc_hd__clkinv_16)

Trial D turns each macro, of the two images that keep its read port toward the central band, to
the one whose farther clock pin is nearer the dividers. The farthest clock pin went from 2.70 to
2.30 mm, the latest divided sink before balancing from 4.03 to 3.87 ns, and the clock-stage setup
slack at ss from 0.38 to 1.02 ns. In D the test wire to the ``hclk`` mux is repeated by
``clkinv_16`` cells behind a ``clkbuf_16`` at the pin: with ``clkbuf_16`` repeaters it reached the
mux 0.34 ns after its target once ``clk_bx`` had come down, and a ``clkinv_16`` at the pin added
38 fF to the pin and made every tree 0.13 ns later. In shift, ``hclk`` now arrives at 3.137 to
3.506 ns against 3.330 to 3.833 ns for ``clk_bx``, which leaves room for the routed test wire.

Outcome
-------

Trial D is the flow's clock stage and floorplan. At the clock stage it meets every clock limit but
``clk_bx`` insertion, 3.833 ns against 3.5 ns. That figure is set by the crossings, not by the
``clk_bx`` tree: bank 0 lane 0's write registers and read clock pin, bank 1 lane 0's write
registers and the tower sums end crossing paths at up to 3.87 ns before balancing, and their
``clk_bx`` partners at the hub must follow to within 0.4 ns. ``clk_bx``'s own latest sink before
balancing is at 3.559 ns. ``clock_insertion`` therefore stays in ``signoff/pending``. The cause and
what would remove it (crossings made local to the hub) are in the specification, section Clock
insertion and skew.

Not run: routing of any trial, the ECO stage and sign-off. The figures are estimates on placement
wires, taken after the four hold passes. The layout picture (``images/r13_cts.png``) shows P2 after
the clock stage.
