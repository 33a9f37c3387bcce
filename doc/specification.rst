==========================
Ludvika-RTAG specification
==========================

Ludvika-RTAG tags tracker hits for the triggerless readout aggregator of the central detector. The
chip carries four of them, one per tracker sector. The block stores hits by 1,024-crossing frame,
sums the calorimeter towers of the same frame into a 16 x 16 map, finds clusters in that map, and
sends on only the hits that fall inside a cluster's region in time and in module. It is one hardened
level, ``ludvika_rtag``, in sky130hd, with a bunch-crossing clock ``clk_bx`` of 98.5 MHz, about
30,000 standard cells and ten SRAM macros.

Every rule that you can observe at the ports and registers is given in *Ludvika-RTAG interface*.
This document describes how the block is built and derives its main sizes and margins.


Data flow
=========

A hit enters on the west edge, takes the next index of its frame and is written into that frame's
bank. The calorimeter towers of the same frame are summed into a tower map. Once the frame's late
window has closed, the cluster finder scans the map and loads one region per cluster into the
region table. A frame's bank is drained only after the next frame has been scanned as well, so that
clusters on either side of a frame boundary cover it. Each drained hit is compared with every live
region, and the kept hits leave four to a 128-bit word on the east edge. The banks, the maps and the
finder run on ``clk_mem`` alone and the output pins on ``clk_out`` alone. Every change of clock
takes place in the hub beside the ``clk_bx`` pin (see Crossings at the hub).

.. list-table:: Units of the top level
   :header-rows: 1
   :widths: 22 14 64

   * - Unit (instance)
     - Clocks
     - Contents
   * - ``rtag_hit_store`` (``u_hits``)
     - ``clk_bx``, ``clk_mem``
     - hit input register, crossing and frame count, frame acceptance, write stage at the hub, bank
       write registers, four banks of two ``rtag_sram_512x32`` each, drain request stage and return
       register at the hub, lane register
   * - ``rtag_tower_path`` (``u_towers``)
     - ``clk_bx``, ``clk_mem``
     - tower input register, hub stages (``rtag_tower_hub``), sum pipeline, two tower maps of one
       ``rtag_sram_256x32`` each, map clear, cluster finder
   * - ``rtag_region_match`` (``u_regions``)
     - ``clk_bx``
     - region capture registers, region table of ``REGION_SLOTS`` slots in flops, keep-whole flags,
       matcher
   * - ``rtag_packer`` (``u_packer``)
     - ``clk_bx``, ``clk_out``
     - word assembly, output FIFO and read register at the hub, output and skid registers at the
       east edge, ``drain_hold``
   * - ``rtag_ahb_regs`` (``u_regs``)
     - ``hclk``
     - AHB-Lite slave, register file, ``hclk`` side of both handshakes
   * - ``rtag_cfg_apply`` (``u_apply``)
     - ``clk_bx``
     - active configuration ``cfg_active``, applied at frame boundaries
   * - ``rtag_counters`` (``u_counters``)
     - ``clk_bx``
     - twelve event counters and their snapshot
   * - ``rtag_clock_reset`` (``u_clocks``)
     - ``clk_bx``, ``hclk``
     - dividers, clock muxes, forwarded ``out_clk``, reset synchronisers, ``mem_phase`` and
       ``out_phase``

SRAMs, clock gates and synchronisers are always used through their wrappers (``rtag_sram_512x32``,
``rtag_sram_256x32``, ``rtag_clock_gate``, ``rtag_clock_mux``, ``rtag_clock_forward``, ``rtag_sync``
and ``rtag_reset_sync``). Every register that drives an SRAM pin is clocked by ``clk_mem``, the
macro's own clock.

Hit input and banks
-------------------

``rtag_hit_store`` registers ``hit_valid`` and ``hit_data`` at the port together with the crossing
and the frame number modulo 4. The next stage classifies the hit (see *Ludvika-RTAG interface*,
section Classification) and gives it the next index ``n`` of its frame from that bank's 11-bit hit
count. The crossing counter is 10 bits wide and the frame number is kept modulo 4, which is all that
the matcher's 12-bit times need. The hit counts and their clear are ``clk_bx`` registers, and only
``clk_bx`` logic reads them (the index and the drain's frame size), so they cross no clock.

Four banks rotate by frame (bank = frame modulo 4). A bank holds two 512x32 macros, lane 0 and lane
1, and hit ``n`` is written to lane ``n[0]`` at word ``n[9:1]``. The writes of one ``clk_mem``
cycle are paired in two slot registers, which are ``clk_bx`` registers at the hub loaded at the
``clk_mem`` falling edge. The write stage, a ``clk_mem`` register at the hub, takes both slots at
the next rising edge, each with its valid bit, bank, index and hit. Each bank has its own write
registers beside the bank, and they load from the write stage one ``clk_mem`` cycle later. The
current frame and the late hits of the previous frame therefore reach their two banks in the same
``clk_mem`` cycle. Two consecutive hits of one frame differ in ``n[0]`` and go to different macros,
and each macro takes at most one write per ``clk_mem`` cycle.

.. list-table:: Write path, in clk_bx edges after the edge that transfers the hit
   :header-rows: 1
   :widths: 60 20 20

   * - Register
     - Clock
     - Edge
   * - port register
     - ``clk_bx``
     - 0
   * - classification and index
     - ``clk_bx``
     - 1
   * - slot registers at the hub, loaded at the ``clk_mem`` falling edge
     - ``clk_bx``
     - 2 or 3
   * - write stage at the hub
     - ``clk_mem``
     - 3 or 4
   * - bank write registers beside the bank
     - ``clk_mem``
     - 5 or 6
   * - macro write on port 0
     - ``clk_mem``
     - 7 or 8

Port 0 of each macro writes and port 1 drains. An accepted frame D fills its bank during D, takes
its late hits during D+1 until the bank closes at crossing 255, waits for the scan of D+1 (which
runs in D+2), drains, and leaves the bank free. The last late hit of D is transferred in crossing
254 of D+1 and is in its bank by crossing 263, long before the drain of D begins in D+2, so a
bank is never written and drained at the same time.

Frame D drains when the scan of D+1 has loaded its regions and the drain of the previous accepted
frame has ended. When the scan has already finished, the first read of D is issued in the
``clk_mem`` cycle after the last read of the previous frame, because the drain runs at exactly the
input rate and any idle cycle between frames would accumulate (see Throughput). Each issue names the
bank and the word, and it reads both lanes on port 1.

The issue registers are ``clk_bx`` registers at the hub, loaded at the ``clk_mem`` falling edge. The
request stage, a ``clk_mem`` register at the hub, takes the read valid, bank and word at the next
rising edge, and the read registers beside each bank load from it within ``clk_mem``. The bank
select (4:1 of the banks' ``dout1``, both lanes) feeds a 64-bit return register on ``clk_mem`` at
the hub. It captures at the ``clk_mem`` rising edge one ``clk_bx`` period after the macro's falling
edge, so the path from the macro is a half-period ``clk_mem`` path (see Timing budget).

A 32-bit lane register on ``clk_bx`` at the hub reads lane 0 from the return register at the
``clk_mem`` falling edge and lane 1 at the next rising edge. The return register holds for a whole
``clk_mem`` period, so both lanes come from the same word pair. The lane register is the
``drain_hit`` that the matcher takes, one hit per ``clk_bx`` cycle. A token with ``drain_last``
marks the last hit of a frame, and a frame with no hits gives one token with ``drain_empty``. While
``drain_hold`` is 1 the drain issues no new read (see Output FIFO depth).

.. list-table:: Drain path, in clk_bx edges after the issue
   :header-rows: 1
   :widths: 60 20 20

   * - Register
     - Clock
     - Edge
   * - issue registers at the hub, loaded at the ``clk_mem`` falling edge
     - ``clk_bx``
     - 0
   * - request stage at the hub
     - ``clk_mem``
     - 1
   * - read registers beside the bank
     - ``clk_mem``
     - 3
   * - macro samples the address on port 1
     - ``clk_mem``
     - 5
   * - return register at the hub
     - ``clk_mem``
     - 7
   * - lane 0 token in the lane register
     - ``clk_bx``
     - 8
   * - lane 1 token in the lane register
     - ``clk_bx``
     - 9
   * - bank released after the frame's last read
     - ``clk_bx``
     - 9

The frame controller (``rtag_frame_ctrl``) sits at the hub as a whole. It reads three ``clk_mem``
signals, each from a ``clk_mem`` register at the hub:

* ``maps_ready`` is read as a level by one ``clk_bx`` register, ``armed``, which also takes
  ``out_domain_up`` and ``cfg_applied``. The crossing counter and the frame state read only
  ``armed``.
* ``scan_done`` is sampled with ``mem_phase`` and queues the frame before the scanned one for the
  drain.
* The return stage of the drain releases the bank when it holds the frame's last read, sampled with
  ``mem_phase``.

The scan request (``scan_req``, ``scan_frame_lsb`` and ``scan_bank_mask``) is loaded at the
``clk_mem`` falling edge and taken into ``clk_mem`` by the scan request stage of the tower path.

Tower sums and cluster finder
-----------------------------

``rtag_tower_path`` registers ``calo_valid`` and ``calo_data`` at the north pins, classifies the
tower and gives it the map select of its own frame (frame modulo 2). The select travels with the
tower, so a tower accepted just before a frame boundary still reaches the right map. The hand-over
register that follows sits at the hub and is loaded only at ``clk_bx`` edges with ``mem_phase`` = 0.
The hub stages of the tower path are one module, ``rtag_tower_hub`` (``u_towers.u_hub``). Its tower
stage takes the tower into ``clk_mem``, and the sum pipeline beside the maps reads the tower stage.
The path from the pins to the hub is thus a ``clk_bx`` path, and the path from the hub to the maps a
``clk_mem`` path with the whole 20.3 ns period.

The sum pipeline runs on ``clk_mem``. A deposit reads the map word on port 1 and writes the new word
on port 0 two ``clk_mem`` cycles after the read, because the macro's inputs come from registers. The
two sums still in flight are forwarded by address, newest first. Deposits on one tower are therefore
summed exactly in any order. The map word is ``map_word_t``, with ``sum[13:0]`` in bits 31:18,
``peak[7:0]`` in bits 17:10 and ``peak_crossing[9:0]`` in bits 9:0. The arithmetic is given in
*Ludvika-RTAG interface*, section Tagging.

After ``rst_n`` both maps are written with 0 on port 0 in parallel (256 ``clk_mem`` cycles). The end
of the clear reaches the frame controller through the ``maps_ready`` register at the hub.

The scan of frame G runs in frame G+1 and is never issued in frame 0. At crossing 80 the frame
controller raises ``scan_req`` for one ``clk_mem`` period with the scan's frame (``scan_frame_lsb``)
and bank mask (``scan_bank_mask``). All three pass the scan request stage at the hub before the sum
pipeline and the finder see them. A scan starts at the first ``clk_mem`` edge at which it is pending
and no deposit for its map is in the tower stage, the read stage or the update stage. A tower in the
hand-over register reaches the tower stage at the same edge as the request reaches the hub, so a
deposit that was on its way when the scan was requested is always seen. Late towers of the scanned
frame are taken no later than crossing 63, so in normal operation nothing blocks the start.

The scan reads the 256 words once on port 1 in address order and writes 0 one address behind on
port 0, which leaves the map clear when the scan ends. Two rows of sums are buffered to test each
tower against its eight neighbours. The finder's regions, its seed pulse and ``scan_done`` pass the
finder results stage at the hub in the order in which the finder presents them, at most one region
per ``clk_mem`` cycle. That stage attaches the scan's bank mask to each region, so the region
table, the cluster counter and the frame controller take everything in ``clk_bx`` from the hub.

.. list-table:: Scan of one map, in clk_mem cycles from the edge R0 at which the hub takes it
   :header-rows: 1
   :widths: 80 20

   * - Step
     - Cycles
   * - scan request stage, then the scan is pending in the sum pipeline
     - 1
   * - scan start, if no deposit for its map is in flight
     - 1
   * - 256 reads on port 1 and the capture of the last word
     - 258
   * - flush of the neighbour lines (steps 256 to 273)
     - 18
   * - seed, place, module and region stages, then ``scan_done``
     - 5
   * - finder results stage at the hub
     - 1
   * - total from R0 to ``scan_done`` at the hub
     - 284 (568 ``clk_bx``)

R0 ends crossing 81 or 82, so ``scan_done`` is at the hub at about crossing 651. The scan must end
before crossing 700, counted where the frame controller samples ``scan_done``.

The finder reads its configuration fields (``seed_threshold``, ``window_before``, ``window_after``
and the sixteen ``PHI_MAP`` entries, 336 bits) from a ``clk_mem`` copy at the hub, never from
``cfg_active`` directly. ``copy_load`` is loaded at edges with ``mem_phase`` = 0 and is high in
crossings 3 and 4, or 4 and 5, of every frame once the streams run. The copy loads through its own
clock gate at the ``clk_mem`` rising edge in that period, which ends crossing 3 or 4. A scan never
uses a configuration that is not yet copied, and the copy never changes under a scan, for three
reasons:

* The copy in frame G+1 is loaded at crossing 3 or 4, after the apply at the end of crossing 0.
* The scan of G reads the copy from its first word (about crossing 91 of G+1) to its last region.
* The scan ends before crossing 700, long before the next copy at crossing 3 of G+2.

No scan runs in frame 0, so the copy needs no reset value. After ``rst_n`` it is first loaded in
frame 0.

.. list-table:: Stages of the tower path at the hub
   :header-rows: 1
   :widths: 20 12 38 30

   * - Stage
     - Clock
     - Registers (bits)
     - Loaded
   * - tower hand-over (``rtag_calo_input``)
     - ``clk_bx``
     - ``tower_valid``, ``tower_map``, ``tower_address``, ``tower_energy``, ``tower_offset`` (32)
     - at edges with ``mem_phase`` = 0
   * - tower stage
     - ``clk_mem``
     - ``deposit_valid``, ``deposit_map``, ``deposit_address``, ``deposit_energy``,
       ``deposit_offset`` (32)
     - every edge, the fields only with ``tower_valid``
   * - scan request
     - ``clk_mem``
     - ``hub_scan_req``, ``hub_scan_frame_lsb``, ``hub_scan_bank_mask`` (7)
     - every edge, frame and mask only with ``scan_req``
   * - copy load
     - ``clk_bx``
     - ``copy_load`` (1)
     - at edges with ``mem_phase`` = 0
   * - configuration copy
     - ``clk_mem``
     - ``scan_cfg`` (336 used), behind its own clock gate
     - at the ``clk_mem`` edge that ends crossing 3 or 4
   * - map clear
     - ``clk_mem``
     - ``maps_ready`` (1)
     - every edge
   * - finder results
     - ``clk_mem``
     - ``region_valid``, ``seed_found``, ``scan_done`` (3), ``region`` (40),
       ``region_bank_mask`` (4)
     - every edge, region and mask only with a region
   * - cluster count
     - ``clk_bx``
     - ``ev_clusters`` (1)
     - every edge, from ``seed_found`` in cycles with ``mem_phase`` = 1

Region table and matcher
------------------------

Only the region capture registers of the table (``region_load``, ``region_q`` and ``bank_mask_q``,
45 bits) take data from ``clk_mem``. They sample the finder results stage at edges with
``mem_phase`` = 1. The window ends, the lowest free slot and the slot fields and flags load from
them in ``clk_bx``, so no slot ends a crossing path.

A slot of ``rtag_region_match`` holds four flags, one per bank, and a ``region_t``
(``time_low[11:0]``, ``time_span[9:0]``, ``mod_low[8:0]``, ``mod_span[8:0]``). A slot is free when
its flags are 0. A region is loaded into the lowest-numbered free slot with its flags set to the
bank mask that came with it, and a region that finds no free slot marks the frames of that mask
keep-whole. After the last comparison of a drained frame in bank ``b``, flag ``b`` is cleared in
every slot. Each slot's fields load through their own clock gate, because they change only a few
times per frame.

The matcher registers the drained hit in several copies, one per group of slots, so that no copy
drives more than about ten comparators. The next ``clk_bx`` stage computes, for every slot, the two
modular differences and their comparisons against the spans, and the stage after it OR-reduces the
matches. A frame marked keep-whole bypasses the comparison. From drain token to kept stream the
matcher takes at most four ``clk_bx`` cycles.

Packer and output bus
---------------------

``rtag_packer`` assembles words in ``clk_bx`` and writes them into a 20-word FIFO whose entries are
written on ``clk_bx``. A read register on ``clk_out`` takes the oldest word from the FIFO. The word
assembly, the FIFO and the read register sit at the hub beside the matcher. From the read register
the word travels on ``clk_out`` to the output registers at the east edge, which drive the bus and
leave with the forwarded ``out_clk``.

``out_ready`` reaches only the registers at the east edge. The read register sees a ready that the
east edge registers, one ``clk_out`` cycle late, so a skid register beside the output registers
takes the one word that the read register can send while the bus stalls. The output registers load
from the skid register before they take a new word, so no word is lost, repeated or reordered. With
``out_ready`` held at 1 the skid register stays empty and the bus takes one word in every
``clk_out`` cycle. ``drain_hold`` rises at the edge after which 6 or more words are used in the FIFO
(see Output FIFO depth).

.. list-table:: Registers of the packer
   :header-rows: 1
   :widths: 26 10 12 52

   * - Register
     - Clock
     - Place
     - Loads
   * - lanes 0 to 2, fill and idle count (``u_word``)
     - ``clk_bx``
     - hub
     - on every kept hit, lanes behind their own clock gates
   * - write pointer (``u_fifo``)
     - ``clk_bx``
     - hub
     - on every word written
   * - 20 entries of 133 bits (``u_fifo``)
     - ``clk_bx``
     - hub
     - on every word written, each behind its own clock gate
   * - published pointer (``u_fifo``)
     - ``clk_bx``
     - hub
     - at every ``clk_bx`` edge with ``out_phase`` = 0
   * - ``drain_hold`` (``u_fifo``)
     - ``clk_bx``
     - hub
     - at every ``clk_bx`` edge, from the read pointer as a level
   * - read register and read pointer (``u_fifo``)
     - ``clk_out``
     - hub
     - when a published word waits and the read register is empty or passes its word on
   * - output registers (``out_valid``, ``out_data``, ``out_mask``, ``out_last``)
     - ``clk_out``
     - east edge
     - when the bus takes a word or holds none, from the skid register first
   * - skid register
     - ``clk_out``
     - east edge
     - when the read register passes a word while the bus stalls

The read register and the output stage pass a word under a valid and ready pair of their own, whose
ready is the inverted valid bit of the skid register. At each ``clk_out`` edge the output stage
behaves as follows.

.. list-table:: Output stage at a clk_out edge
   :header-rows: 1
   :widths: 34 16 50

   * - Output registers
     - Skid register
     - Outcome
   * - empty, or taken at this edge
     - full
     - the output registers load the skid word, and the skid register empties
   * - empty, or taken at this edge
     - empty
     - the output registers load the read register's word, if any
   * - full and not taken
     - empty
     - the skid register loads the read register's word, if any
   * - full and not taken
     - full
     - nothing changes, and the read register keeps its word

Registers, configuration and counters
-------------------------------------

The register file lives in ``hclk``. Its configuration reaches the readout through a hold register
``cfg_hold`` (flops without reset) and the four-phase handshake ``cfg_req`` and ``cfg_ack``.
``rtag_cfg_apply`` copies ``cfg_hold`` into ``cfg_active`` at a frame boundary, so that no frame or
scan ever sees a change in the middle. ``cfg_need`` makes the readout fetch the current registers
after every ``rst_n``. The counters count one-cycle event pulses in ``clk_bx`` and are read through
a snapshot that the ``snap_req`` and ``snap_ack`` handshake copies. The register map, the apply
timing and the counters are specified in *Ludvika-RTAG interface*.


Clocking
========

.. list-table:: Clocks in mode ``func``
   :header-rows: 1
   :widths: 14 26 14 46

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``clk_bx``
     - port ``clk_bx`` (98.5 MHz)
     - 10.152 ns
     - hit and calorimeter inputs, crossing count, frame control, drain lane register, region
       table, matcher, word assembly and output FIFO entries, configuration apply, counters,
       dividers
   * - ``clk_mem``
     - ``clk_bx`` divided 2:1
     - 20.304 ns
     - every SRAM port, hub write stage, bank write and read registers, drain request and return
       stages, tower path hub stages and configuration copy, sum pipeline, cluster finder
   * - ``clk_out``
     - ``clk_bx`` divided 4:1
     - 40.608 ns
     - FIFO read register, output and skid registers, forwarded as ``out_clk``
   * - ``hclk``
     - port ``hclk``
     - 20.0 ns
     - AHB-Lite slave and register file, asynchronous to the other three

Dividers and clock muxes
------------------------

Two toggle registers clocked by ``clk_bx`` make the divided clocks (``sky130_fd_sc_hd__dfxtp`` in
synthesis, ``sdfxtp_2`` after the scan swap and the tree stage). The
2:1 register toggles on every edge. The 4:1 register toggles on the edges at which the 2:1 register
was 0. Both therefore rise on the same ``clk_bx`` edge, and every ``clk_out`` rising edge is also a
``clk_mem`` rising edge. Both are placed beside the ``clk_bx`` pin. Because their clear is
synchronous to ``clk_bx``, a divided clock only ever changes on a ``clk_bx`` edge and never has a
high phase shorter than one ``clk_bx`` period (the macros' typical view asks for 0.978 ns).

Each divided clock then passes a clock mux (``rtag_clock_mux``) that selects ``clk_bx`` when
``test_mode`` is 1 (after the tree stage, from a delay chain of its own that starts at the ``clk_bx``
pin). The mux is two NAND stages: a ``nand2b_2`` gates the divided clock with the inverted
``test_mode``, a ``nand2_2`` gates the test clock with ``test_mode``, and a ``nand2_4`` joins them.
The clock stage swaps that last NAND for a ``nand2_8``, because it drives the first trunk
inverter, which brings the far sinks 0.03 ns earlier (run r19).
At ss this takes 0.35 ns where a ``mux2_4`` took 0.41 ns. The generated clocks ``clk_mem`` and
``clk_out`` are created on the outputs of the last stage, and ``test_mode`` is held at 0 by case
analysis in ``func``. In ``shift`` it is held at 1, no generated clock is created, and every tree
carries ``scan_clk``. Like any clock mux, the NAND stages can pass a short pulse when
``test_mode`` changes while both clock inputs are high, so ``test_mode`` changes only while both
resets are asserted (see *Ludvika-RTAG interface*, section Test ports). ``hclk`` passes a third clock mux of the same kind, so that in test mode every register of
the block runs on the ``clk_bx`` pin. ``out_clk`` is ``clk_out`` through a clock buffer
(``rtag_clock_forward``) beside the east pins, and it is a generated clock on its own port.

Phases
------

``rtag_clock_reset`` derives two phase indicators in ``clk_bx`` from registers that mirror the
dividers, never from the clock nets. ``mem_phase`` is 1 in the ``clk_bx`` cycle that ends with a
``clk_mem`` rising edge, and ``out_phase`` is 1 in the cycle that ends with a ``clk_out`` rising
edge. ``out_phase`` implies ``mem_phase``. While the dividers are held, both are 0.

Crossings among clk_bx, clk_mem and clk_out
-------------------------------------------

The three readout clocks are related, and every path between them is timed as an ordinary
single-cycle path. There is no multicycle path and no false path among them. The tightest relation
that the timer finds is one ``clk_bx`` period, and the design keeps to it with these rules:

* A ``clk_bx`` register that ``clk_mem`` logic reads is loaded only at ``clk_bx`` edges at which
  ``clk_mem`` does not rise (enable ``mem_phase`` = 0). It then changes at the ``clk_mem`` falling
  edge, is stable half a ``clk_mem`` period on each side of every rising edge, and its reader sees
  each value once. A pulse that ``clk_mem`` must see lasts two ``clk_bx`` cycles.
* A ``clk_bx`` register that ``clk_out`` logic reads is loaded only at ``clk_bx`` edges that are not
  ``clk_out`` rising edges (enable ``out_phase`` = 0).
* A ``clk_mem`` or ``clk_out`` register that ``clk_bx`` logic reads is sampled once per period of
  its clock, with ``mem_phase`` or ``out_phase`` as the enable, or is used as a level.

The first two rules have two reasons. In zero-delay simulation the divided clocks rise a delta after
the ``clk_bx`` registers have updated, so a value loaded on a shared edge would race with its
reader. In silicon the real hold margin of these paths is then half a ``clk_mem`` period. The
timer does not see the enables, so it still checks hold at the shared edge, and the flow repairs
those paths at the fast corner as usual. No timing exception is used for either.

A crossing path thus has one ``clk_bx`` period, and its logic is held to about 6 ns at the slow
corner like any ``clk_bx`` path.

Crossings at the hub
--------------------

Every path between ``clk_bx`` and ``clk_mem`` or ``clk_out`` starts and ends inside the hub, a
region around the dividers and the ``clk_bx`` pin whose outline is given in section Floorplan.
Outside the hub each group of registers belongs to one readout clock only:

* ``clk_mem`` at the banks, the tower maps and the cluster finder.
* ``clk_out`` at the output pins.
* ``clk_bx`` at the hit and calorimeter input registers.

A path from the hub out to a far group stays in one clock and has that clock's whole period
(20.3 ns for ``clk_mem``, 40.6 ns for ``clk_out``), so the far groups tie no two trees together.
The drain path, from the macros back to the return register at the hub, is the one path between the
hub and a far group that has half a period, because the macros return data after the falling edge
(see Timing budget).

The flow holds every register that ends a crossing path in the hub region for global placement. The
project's clock check lists each crossing pair with its skew and the location of both ends, and it
fails if an end lies outside the hub. You can check its listing against this table, which gives
every crossing pair of the block.

.. list-table:: Crossing pairs between clk_bx and the divided clocks
   :header-rows: 1
   :widths: 24 9 24 9 9 25

   * - Launch
     - Clock
     - Capture
     - Clock
     - Bits
     - Rule
   * - slot registers (``u_hits.u_input``: ``slot_valid``, ``slot_bank``, ``slot_index``,
       ``slot_hit``)
     - ``clk_bx``
     - write stage (``write_valid``, ``write_bank``, ``write_index``, ``write_hit``)
     - ``clk_mem``
     - 90
     - ``mem_phase`` = 0 load
   * - issue registers (``u_hits.u_drain``: ``issue_valid``, ``issue_empty``, ``issue_bank``,
       ``issue_word``, ``issue_last``, ``issue_second``)
     - ``clk_bx``
     - request stage (``request_valid`` and the others)
     - ``clk_mem``
     - 15
     - ``mem_phase`` = 0 load
   * - return register ``return_data``
     - ``clk_mem``
     - lane register ``drain_hit``
     - ``clk_bx``
     - 64 to 32
     - held a whole ``clk_mem`` period, lane 0 read at its falling edge and lane 1 at the next
       rising edge
   * - return stage (``return_valid``, ``return_empty``, ``return_bank``, ``return_last``,
       ``return_second``)
     - ``clk_mem``
     - token registers (``drain_valid``, ``drain_bank``, ``drain_last``, ``drain_empty``,
       ``second_pending``, ``second_last``) and ``occupied`` in the frame controller
     - ``clk_bx``
     - 6 to 11
     - sampled once per ``clk_mem`` period
   * - ``scan_req``, ``scan_frame_lsb``, ``scan_bank_mask`` (frame controller)
     - ``clk_bx``
     - scan request stage (``u_towers.u_hub``)
     - ``clk_mem``
     - 7
     - ``mem_phase`` = 0 load
   * - tower hand-over (``u_towers.u_input``)
     - ``clk_bx``
     - tower stage (``u_towers.u_hub``)
     - ``clk_mem``
     - 32
     - ``mem_phase`` = 0 load
   * - ``cfg_active`` (``u_apply``)
     - ``clk_bx``
     - configuration copy ``scan_cfg``
     - ``clk_mem``
     - 336
     - copied only while stable (below)
   * - ``copy_load``
     - ``clk_bx``
     - enable latch of the copy's clock gate
     - ``clk_mem``
     - 1
     - ``mem_phase`` = 0 load
   * - ``maps_ready`` at the hub
     - ``clk_mem``
     - ``armed`` (frame controller)
     - ``clk_bx``
     - 1
     - level
   * - ``scan_done`` at the hub
     - ``clk_mem``
     - drain queue (``queue_bank``, ``queue_fill``)
     - ``clk_bx``
     - 1 to 11
     - sampled with ``mem_phase``
   * - ``seed_found``
     - ``clk_mem``
     - ``ev_clusters``
     - ``clk_bx``
     - 1
     - sampled with ``mem_phase``
   * - ``region_valid``, ``region``, ``region_bank_mask``
     - ``clk_mem``
     - region capture (``region_load``, ``region_q``, ``bank_mask_q``)
     - ``clk_bx``
     - 45
     - sampled with ``mem_phase``
   * - FIFO entries (``u_packer.u_fifo``)
     - ``clk_bx``
     - read register
     - ``clk_out``
     - 20 x 133 to 133
     - read only once the published pointer covers the entry, and not written again before the
       read pointer has passed it
   * - published pointer
     - ``clk_bx``
     - read register and read pointer
     - ``clk_out``
     - 6
     - ``out_phase`` = 0 load
   * - read pointer
     - ``clk_out``
     - ``drain_hold``
     - ``clk_bx``
     - 6 to 1
     - level
   * - ``rst_out_n`` (``u_clocks.u_out_reset``)
     - ``clk_out``
     - first stage of the synchroniser that gives ``out_domain_up``
     - ``clk_bx``
     - 1
     - level, through two stages

Every pair keeps to the rules of section Crossings among clk_bx, clk_mem and clk_out, with one
exception. A FIFO entry keeps to them through the published pointer, which covers the entry only
from an edge with ``out_phase`` = 0 on. The exception is ``cfg_active``, which is not loaded under
the ``mem_phase`` rule, because *Ludvika-RTAG interface*, section Configuration apply, fixes its
change at the ``clk_bx`` edge that ends crossing 0, and that edge can be a ``clk_mem`` rising edge
(frame 0 starts in whichever cycle ``bx_sync`` arrives). Before frame 0 it can change at any edge.
The copy therefore samples it only while it is stable, at the ``clk_mem`` edge that ends crossing 3
or 4, at least three ``clk_bx`` cycles after the last possible change. The path is still timed as a
single-cycle path like every other crossing.

Crossings with hclk
-------------------

``hclk`` is asynchronous to the readout. Only these signals cross, each through a two-stage
synchroniser (``rtag_sync``) or as data that a synchronised handshake qualifies:

.. list-table:: Crossings between hclk and the readout
   :header-rows: 1
   :widths: 24 22 54

   * - Signal
     - Direction
     - Scheme
   * - ``cfg_req``, ``snap_req``
     - ``hclk`` to ``clk_bx``
     - two-stage synchroniser
   * - ``cfg_ack``, ``cfg_need``, ``snap_ack``, ``running``, ``readout_alive``
     - ``clk_bx`` to ``hclk``
     - two-stage synchroniser
   * - ``cfg_hold`` (337 bits)
     - ``hclk`` to ``clk_bx``
     - stable while ``cfg_req`` is 1, read after the synchronised request
   * - ``snapshot`` (384 bits)
     - ``clk_bx`` to ``hclk``
     - stable while ``snap_ack`` is 1, read after the synchronised acknowledge
   * - ``rst_n``
     - port to each readout domain
     - asserted asynchronously, released through ``rtag_reset_sync``

Each of these paths, and each asynchronous input, is bounded by ``set_max_delay`` of 10 ns with
``-ignore_clock_latency`` and has its hold check removed by ``set_false_path -hold``. No clock
groups are declared, because they would remove the bound. The bound is enough for the data buses,
because the receiving side reads them no earlier than two periods of its own clock after the
qualifying signal first reaches its synchroniser (20.3 ns in ``clk_bx``, 40 ns in ``hclk``).

``hresetn`` is not a crossing. As AHB-Lite defines HRESETn, it is released synchronously to
``hclk`` outside the block, and it drives the register side's asynchronous resets directly. Its
recovery and removal are therefore timed against ``hclk`` with the input budget of the AHB-Lite
port, like a data input, and not bounded as an asynchronous input.

``rst_out_n`` is brought back to ``clk_bx`` as ``out_domain_up`` through a two-stage synchroniser as
well. That path lies between related clocks and is timed.


Resets and start-up
===================

.. list-table:: Reset domains
   :header-rows: 1
   :widths: 22 18 60

   * - Reset
     - Clock
     - Source and release
   * - ``rst_bx_n``
     - ``clk_bx``
     - ``rst_n``, two-stage release
   * - ``rst_mem_n``
     - ``clk_mem``
     - ``rst_n``, released on the second ``clk_mem`` edge after the dividers restart
   * - ``rst_out_n``
     - ``clk_out``
     - ``rst_n``, released on the second ``clk_out`` edge after the dividers restart
   * - ``rst_h_n``
     - ``hclk``
     - ``hresetn`` itself, released on an ``hclk`` edge outside the block, so the register side
       leaves reset at the next edge
   * - divider clear
     - ``clk_bx``
     - ``rst_n`` through its own two-stage synchroniser, whose flops have no asynchronous reset, so
       the clear is synchronous at assertion and at release

Readout logic uses its domain's synchronised reset as an asynchronous reset on every control
register (state, valid bits, counters, pointers and flags). Wide data registers go without reset
where no control output can depend on them after reset. ``cfg_hold`` has no reset on purpose, so
that ``hresetn`` never changes it under the readout.

After ``rst_n`` is released, the block starts in this order (edges of ``clk_bx`` counted from the
release):

.. list-table:: Start-up after rst_n
   :header-rows: 1
   :widths: 22 78

   * - ``clk_bx`` edge
     - Event
   * - 2
     - ``rst_bx_n`` releases
   * - 3
     - the divider clear releases (two synchroniser stages and the clear register)
   * - 4
     - first ``clk_mem`` and ``clk_out`` rising edges
   * - 6
     - ``rst_mem_n`` releases, and the map clear starts on the next ``clk_mem`` edge
   * - 8
     - ``rst_out_n`` releases
   * - 10
     - ``out_domain_up`` is 1
   * - about 522
     - both maps are clear (256 ``clk_mem`` cycles), and ``maps_ready`` at the hub is seen in
       ``clk_bx``
   * - about 523
     - ``armed`` is 1, if ``cfg_applied`` is already 1

The readout is armed one ``clk_bx`` cycle after ``out_domain_up``, ``maps_ready`` and
``cfg_applied`` are all 1, because ``armed`` is a register. The first ``bx_sync`` sampled while it
is armed starts frame 0, and ``hit_ready`` rises two crossings later. Which ports do what during
each reset, the minimum reset lengths and the first transfer after each reset are specified in
*Ludvika-RTAG interface*, sections Start-up and Resets.


Test mode and scan
==================

The modes are ``func`` and scan shift (``shift``). In ``func``, ``test_mode`` and ``scan_en`` are 0.
In ``shift`` both are 1, every clock mux selects the ``clk_bx`` pin, and ``scan_clk`` (40 ns on the
``clk_bx`` port, 25 MHz) shifts every register of the block. ``test_mode`` also bypasses the reset
synchronisers, so that each synchronised reset follows its port, and opens every clock gate through
the gate's ``SCE`` input.

The RTL declares ``scan_in[7:0]`` and ``scan_out[7:0]`` and ties ``scan_out`` to 0. The flow swaps
the registers for scan flops and stitches eight chains of about equal length. A chain stays inside
one clock tree where it can and takes a lockup latch where it passes to another. The two dividers
clock from the ``clk_bx`` pin, about 3.5 ns ahead of every tree at ss, so they sit inside a chain
beside the nearest ``clk_bx`` register: the chain enters them without a latch and leaves them
through a lockup latch that clocks with them.

Clock gates (``rtag_clock_gate``, ``sky130_fd_sc_hd__sdlclkp``) sit on each region slot, on the bank
write registers, on the sum pipeline, on the finder's configuration copy, on the packer's word
registers and on the register file. The SRAM clock pins are not gated, because a gate there would
cost insertion delay where the divided clocks have least of it, and the chip selects already stop
the macros' activity.


Memories
========

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 30 8 18 24 20

   * - Macro
     - Count
     - Size (um)
     - Use
     - Ports
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - 683.1 x 416.54
     - hit banks 0 to 3, lanes 0 and 1
     - port 0 writes, port 1 drains
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - 479.78 x 397.5
     - tower maps for even and odd frames
     - port 1 reads, port 0 writes

The macros cover 8 x 284,538 + 2 x 190,713 = 2,657,733 um\ :sup:`2`. Both kinds return read data
after the falling edge of their clock (0.38 to 0.53 ns at the typical corner), which is why they run
on ``clk_mem`` and the capture has half a ``clk_mem`` period. Their minimum pulse width is 0.978 ns
and their minimum period 1.956 ns.

The kit provides only a typical-corner timing view for both macros. The timer uses it at every
corner with a 10% derate, and every figure below that depends on a macro's delay, pin capacitance or
slew is an estimate. The address and mask pins have a 0.04 ns slew limit that no register meets
(about 0.081 ns) and no single buffer meets (0.042 ns or more). Each such pin is driven by a
dedicated strong inverter placed at the pin and fed by a second inverter, which reaches about 0.031
ns (estimate). Only pins that no cell can meet are listed as macro pins, with the best slew reached.
Each ``dout1`` pin (27.6 fF limit) drives a ``buf_4`` placed on the pin's edge just outside the
halo, about 13 um from the pin. Left to the repair after placement, the first buffer of a read net
stood about 100 um from its pin, and the router then reached five pins along the macro's edge (up to
68 fF in run r14).

The hit banks are never cleared, because no word is read before it has been written in the same
frame. The tower maps are cleared after every ``rst_n`` and by every scan.


Floorplan
=========

Outline
-------

The die is an L around the timing receiver, which owns the south-east notch. The first outline is a
3,100 x 2,900 um bounding box with a notch 1,400 um wide and 1,550 um high. That leaves an L of
3,100 x 2,900 - 1,400 x 1,550 = 6.82 mm\ :sup:`2` with its inner corner at (1,700, 1,550). The core
is inset 10 um on every edge. The notch carries no rows, cells, wires or grid, and the LEF abstract
shows the L. The outline is recomputed from the first synthesis (see Utilization and outline).

Macro placement
---------------

The placement follows the data flow. All eight bank macros send their drain data to the matcher, and
every divided clock starts at the dividers beside the ``clk_bx`` pin. The matcher, the drain select,
the region table and the dividers therefore form a hub at the inner corner. The banks are split two
and two between the arms around that corner, and the tower maps sit in the upper arm west of the
corner, with the cluster finder between them and the hub. A central band, about 480 um high in the
west arm and 250 um high east of the corner, runs past the corner and holds the hit input, the hub
and the path to the packer. The packer sits at the east edge of the upper arm beside the output
pins. Only the calorimeter input registers sit at the north pins, and the register file occupies the
free area above the tower maps. The far ends of the arms stay free.

Every macro is turned so that its read port (port 1) faces the central band. Of the two mirror
images that do this, the one is used that brings the farther of its two clock pins closer to the
dividers, because ``clk0`` and ``clk1`` sit at opposite corners of each macro and both are divided
sinks. Until run r12 only the read pin was turned toward the dividers, which left the write-port
pin of bank 0, lane 0 2.70 mm away. With both pins counted, the farthest clock pin lies 2.30 mm
from the dividers.

.. list-table:: Macro placement (run r13 floorplan, lower-left corners, um)
   :header-rows: 1
   :widths: 24 26 12 12 26

   * - Macros
     - Lower-left corners
     - Orientation
     - Port 1 faces
     - ``clk0`` and ``clk1`` from the dividers (mm)
   * - bank 0, lanes 0 and 1
     - (69.9, 336.4), (812.8, 336.4)
     - MY
     - north
     - 2.02 and 2.30, 1.28 and 1.56
   * - bank 1, lanes 0 and 1
     - (69.9, 881.5), (812.8, 881.5)
     - MY
     - north
     - 1.47 and 1.75, 0.73 and 1.01
   * - tower maps 0 and 1
     - (523.9, 1,852.7), (1,063.5, 1,852.7)
     - R180
     - south
     - 1.45 and 1.47, 0.91 and 0.93
   * - bank 2, lanes 0 and 1
     - (1,603.6, 1,854.4), (2,346.5, 1,854.4)
     - MX
     - south
     - 0.80 and 0.96, 1.43 and 1.71
   * - bank 3, lanes 0 and 1
     - (1,603.6, 2,399.5), (2,346.5, 2,399.5)
     - MX
     - south
     - 1.34 and 1.51, 1.97 and 2.25

The distances count from the dividers at about (1,660, 1,490). Macros sit on the manufacturing grid
with a 10 um halo.

Hub region
----------

Every register that launches or captures a path between ``clk_bx`` and a divided clock is placed
in the hub region, which is made of two rectangles. The first, from (1,000, 1,310) to
(1,690, 1,840) um, reaches from the top of the west-arm banks to the foot of the tower maps and
bank 2, and its east side runs along the notch edge, where ``clk_bx`` enters and the dividers sit.
The second, from (1,690, 1,560) to (2,400, 1,840) um, continues east above the notch and under
bank 2. Outside the hub every register belongs to one readout clock only (see Crossings at the
hub), so the far ends of the arms tie no two trees together.

The hub holds about half of the block's standard-cell area. With the first rectangle alone, its
cells covered 70% of it after the tree stage, and a global route of the tree database (without
the trunk rule) with the route stage's 50 iterations kept 4,106 tracks of overflow there (run
r29). Widened to the west instead, the hub routed with 10 to 14 tracks of overflow, but it pushed
the cluster finder out past the tower maps, and the latest ``clk_mem`` sink moved from 3.68 to
3.94 ns or later (run r30). The second rectangle takes space that only wires and the SRAM pin
cells used before. With it, the same global route kept 11 gcells one track over, and the latest
``clk_mem`` sink stayed at 3.64 ns (run r30).

The placement stage (``flow/place.tcl``) finds these registers from the timer, with every distinct
launch register of each capture register. With them go the hclk registers of the configuration that
load them, directly or through one other hclk register (672 in run r27): the hold registers and the
staging registers that the AHB-Lite port writes. Held by the north pins, the staging registers sent
about 220 nets across the row of tower maps between those pins and the hub (run r27). The design is
placed globally in two passes. The first, driven by wirelength, places every cell freely. The hub's
registers are then spread evenly over the region, 30 um inside its outer edges: sorted by x into 20
um columns, each column taking a share in proportion to its height, and each column by y, so that
they keep their order from the first pass. They are held there, and the second pass, driven by
timing, places the rest of the logic around them. All of it is then legalised together, except the
two dividers, which keep the place that the floorplan gave them. The registers that drive the output
bus and the AHB-Lite outputs, and those that take the AHB-Lite inputs other than the
configuration's, are held beside their pins on the east and north edges (run r24). The stage stops
if the crossing registers would fill more than half of the region. Held instead in columns filled to
85% (runs r24 and r26), the registers filled the hub on their own and pushed the logic that joins
them out of it, and a short global route found 68,330 tracks of overflow, against 9,990 with the two
passes (run r27).

Both passes aim at 50% of each bin and keep one site free to the right of every cell, and the
legaliser keeps that site too. The standard cells take about 11% of the core that the macros leave
free, so the target binds only where cells crowd, as in the hub band. At 60% without the free site
the band held cells over 56% of the hub's area and about 70% in its western half, and a global
route of 50 iterations kept 456 tracks of overflow there (run r27). With the site and 50% it ended
with 3 (run r28), and at 40% and 30% without it with 74 and 54.

.. list-table:: Hub region at placement (run r21)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - crossing registers
     - 3,990
   * - their area
     - 111,818 um\ :sup:`2`
   * - share of the region's 365,700 um\ :sup:`2`
     - 31%

The floorplan check holds the placed design to this rule, and the project's clock check lists every
crossing pair with the locations of both registers on the final database and fails if an end lies
outside the region.

Channels
--------

A channel that a macro's data edge faces carries about 150 nets. Between the two rows of a bank
pair, for example, the lower bank's read side meets the upper bank's write side. At the met3 pitch
of 0.68 um, 150 nets need 102 um of tracks, and with about 70% of the tracks usable beside macro
pins that is about 146 um. The floorplan script (``flow/floorplan.tcl``) sizes each channel from
the nets that actually cross it, with 80% of the tracks usable, and in run r02 the channels that a
data edge faces came out at 128 um. Global routing of run r03 found no overflow in them.
The channels on the outer side of the west arm and beside the notch face only address and control
pins and are at least 60 um. The mouths of the channels carry soft placement blockages so that
logic does not fill them.

Pins
----

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 24 46 10 20

   * - Edge
     - Ports
     - Pins
     - Layer and position
   * - notch, inner vertical edge (x = 1,700 um)
     - ``clk_bx``, ``rst_n``, ``bx_sync``
     - 3
     - met3, within 100 um below the inner corner
   * - west
     - ``hit_valid``, ``hit_data[31:0]``, ``hit_ready``
     - 34
     - met3, level with the central band
   * - north
     - ``calo_valid``, ``calo_data[31:0]``, ``hclk``, ``hresetn`` and the AHB-Lite signals
     - 128
     - met2, calorimeter from x 620 to 1,036 um, AHB-Lite from x 1,140 to 1,516 um
   * - east, upper arm
     - ``out_clk``, ``out_valid``, ``out_data[127:0]``, ``out_mask[3:0]``, ``out_last``,
       ``out_ready``
     - 136
     - met3, from y 1,570 to 1,840 um, ``out_clk`` between the control signals and
       ``out_data``
   * - south, west arm
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - met2

The densest group, the output bus on the east edge, has its pins 1.36 um (two met3 tracks) apart
and about 2 um apart on average, level with the packer. Run r10's abstract gives these positions,
and the *Ludvika-RTAG integration notes* list the order.

Power grid
----------

The supply nets are ``vccd1`` and ``vssd1``, the macros' own names. The cells' ``VPWR`` and
``VPB`` pins join ``vccd1``, and ``VGND`` and ``VNB`` join ``vssd1``. The grid has three levels
(``flow/pdn.tcl``):

* met1 rails, 0.48 um wide, on every row of standard cells.
* met4 straps, vertical, 1.6 um wide, at a 27.14 um pitch, so that every row segment, including
  those in a narrow channel, reaches a strap of each net.
* met5 straps, horizontal, 1.6 um wide, at a 27.2 um pitch.

The met5 straps are the block's supply pins, and the chip's met5 straps join them. Over each macro
the met5 straps cross the macro's met4 supply bars and take them with vias. The grid leaves the
notch empty.

Routing
-------

Signals and clocks route on met1 to met4. met5 carries only the grid and the chip's straps. A
clock net that drives only tree cells (a trunk or branch net, which reaches no register) is routed on
met3 and met4 alone, the layers on whose resistance the tree is built. In run r15 one 480 um
``clk_bx`` trunk net took met1 and met2 at 0.39 pF and put the calorimeter port registers 0.4 ns
later than the rest of their tree. In run r17, a global route of r15's clock-tree database with
the trunk layers set, the same net's guides came out on met3 and met4 at 0.13 pF, and the latest
``clk_bx`` sink on the guides moved from 4.16 to 3.96 ns. In run r18, the first full run with the trunk
layers set, every routed crossing met its 0.4 ns skew limit (0.362 ns to ``clk_mem``, 0.370 ns to
``clk_out``), and the latest ``clk_bx`` sink was at 3.881 ns.

Global routing runs 50 congestion iterations on the tree database and holds back 45%, 35%, 10%
and 5% of the tracks on met1 to met4, more on the lower layers because the cell pins and the met1
rails crowd them. With 15% and 10% on met3 and met4, run r32's tree database kept 18 gcells one
track over, and none with 10% and 5%. The route stage stops before detailed routing when more than
50 gcells overflow, or any gcell by more than one track, because detailed routing then runs for
hours (run r29 kept 3,492 gcells, up to 5 tracks over). A few gcells one track over are left to the
detailed router, and its remaining markers are reported with the stage and judged by sign-off.

The repairs after global routing use wire estimates from the guides. Where global routing has left a
congested gcell, they use placement estimates instead, because on congested guides every cell that a
repair adds makes the router reroute the nets through the congested gcells: in run r31, with 18 of
them, ``repair_design`` had reported nothing past its first progress line after 30 minutes.

The repairs after placement and on the guides keep a signal wire under 1 mm between repeaters. In
run r14 two scan hops of 1.9 and 2.1 mm, each driven by a single ``buf_16``, reached 2.40 and 1.80
ns of slew against 1.5 ns and carried 33 and 50 antenna diodes. The ECO stage splits any wire that
its largest driver still can't drive, with a ``buf_8`` at most every 450 um.


Sizes and margins
=================

The figures in this section are planning figures. The first synthesis and the placement replace
them with measured values in the run records.

Cell budget
-----------

.. list-table:: Cells by unit
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Planned, 40 slots
     - Bit-level, 40 slots
     - Bit-level, 52 slots
   * - ``rtag_clock_reset``
     - 500
     - 500
     - 500
   * - ``rtag_hit_store`` (input 1,500, banks and drain 2,000)
     - 3,500
     - 3,500
     - 3,500
   * - ``rtag_tower_path`` (sums 2,000, finder 5,000)
     - 7,000
     - 7,000
     - 7,000
   * - ``rtag_region_match``
     - 16,000
     - 8,000
     - 10,400
   * - ``rtag_packer``
     - 3,000
     - 3,000
     - 3,000
   * - ``rtag_ahb_regs``, ``rtag_cfg_apply``, ``rtag_counters``
     - 5,000
     - 5,000
     - 5,000
   * - Total
     - 35,000
     - 27,000
     - 29,400

The first estimate allowed 400 cells per region slot. A bit-level count gives about 200: 44 flops
(four flags and 40 region bits), about 60 cells for the two modular differences of 12 and 9 bits,
about 50 for the two comparisons against the spans, about 30 for the flags, their bank select and
the match, and about 15 as the slot's share of the hit copies and the OR tree. The region table
therefore moves the size most, and ``REGION_SLOTS`` is the block's sizing parameter.

The first synthesis decides ``REGION_SLOTS`` within 24 to 52, choosing the value that comes nearest
35,000 cells. If 52 slots still fall short, as the bit-level count suggests, ``REGION_SLOTS`` is 52
and the planned size is corrected to the synthesized count. The design is neither padded nor cut to
reach a size. More slots trade clusters per frame, never throughput.

The first synthesis (run r01 in ``runs/``) gave 26,751 cells at 40 slots, about 166 cells a slot,
so ``REGION_SLOTS`` is 52. At 52 slots the block synthesises to 29,583 cells (run r02), which is
its corrected planned size. The cluster finder takes about 1,200 cells instead of 5,000, because it
compares each arriving tower with its earlier neighbours instead of buffering whole windows, and
the packer takes about 7,800 instead of 3,000, because its output FIFO holds every word that can be
in flight when the drain is held. That FIFO holds 20 words (see Output FIFO depth). Release 1.2 also adds the hub stages of the hit store and the tower path,
the finder's configuration copy at the hub, and the packer's read and skid registers.

Latency
-------

A hit that is accepted at crossing ``c`` of frame F, with index ``n``, waits for two full frames,
for the scan of F+1 in frame F+2 and for its own place in the drain. Release 1.2 adds a ``clk_mem``
stage at the hub to the scan (4 cycles), the drain's request stage and lane register (3 cycles) and
the packer's read register (4 cycles). The table gives both releases, counted the same way.

.. list-table:: Worst hit latency without back-pressure, in clk_bx cycles
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Release 1.1
     - Release 1.2
   * - rest of frame F and all of F+1
     - 2,048 - ``c``
     - 2,048 - ``c``
   * - scan request at crossing 80 of F+2, into ``clk_mem`` at the end of crossing 81 or 82
     - 82
     - 82
   * - map reads, finder flush and stages, ``scan_done`` (at the hub in release 1.2)
     - 564
     - 568
   * - ``scan_done`` sampled by the frame controller, drain queued, first drain read issued
     - 7
     - 7
   * - drain up to index ``n`` (two hits per ``clk_mem`` cycle)
     - ``n``
     - ``n``
   * - read of hit ``n``, lane register, matcher, word assembly, FIFO, read register (release 1.2),
       output register and transfer
     - 25 to 50
     - 32 to 57
   * - Total, with ``n`` at most ``c``
     - about 2,750
     - about 2,760

On-time hits arrive at most one per crossing, so ``n`` is at most ``c``. A late hit of F arrives at
crossing ``c'`` of F+1. The first row then becomes 1,024 - ``c'`` while ``n`` can reach 1,023, and
the sum has the same bound. The last row is at its low end when kept hits are dense and at its high
end when a word waits for sparse hits (three more hits up to eight cycles apart). The earlier figure
of about 2,700 for release 1.1 left out the finder's flush and stages, about 50 cycles.

The worst case is thus about 2,760 ``clk_bx`` cycles against the 3,620 required, a margin of about
860 cycles. With the scan at its latest allowed end, crossing 700, it is about 2,810. The
testbench's workload run on the release 1.2 RTL gave a worst latency of 2,732 cycles, against 2,720
for release 1.1. Its kept hits are dense, so it sits at the low end of the last row.

Throughput
----------

.. list-table:: Rate of each stage
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Rate in hits per ``clk_bx`` cycle
   * - hit port
     - 1 (one per crossing)
   * - bank writes
     - 2 lanes x 1 write per ``clk_mem`` cycle = 1
   * - drain
     - 2 words per ``clk_mem`` cycle = 1
   * - matcher
     - 1
   * - output bus
     - 4 hits per ``clk_out`` cycle = 1

Every stage runs at exactly one hit per crossing, and there is no spare capacity anywhere. The hub
stages of release 1.2 add latency but no idle cycle. A full frame of 1,024 hits takes 1,024
``clk_bx`` cycles to drain, which is why the drain has no idle cycle between frames. The read
register passes one word to the output stage in every ``clk_out`` cycle, and the skid register lets
it do so although it sees ``out_ready`` one cycle late. Without back-pressure a frame sends at most
256 words. In the sustained workload every crossing carries a hit and every hit is kept. Each frame
then sends exactly 256 words, and the output bus is busy in every ``clk_out`` cycle, exactly at its
capacity.

Bank reuse margin
-----------------

When the frame controller samples ``scan_done`` in crossing ``s`` of frame D+2 and D holds 1,024
hits, the first read of D is issued five edges later, the last read 1,022 edges after the first,
and the bank is released nine edges after that (five in release 1.1). The bank is therefore free
from crossing ``s`` + 12 of D+3 (``s`` + 8 in release 1.1), and it is next needed at crossing 0 of
D+4. In the sustained workload the hub stage of the finder results moves ``s`` from 648 to 652.

.. list-table:: Bank reuse margin of a full frame, in crossings
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - Release 1.1
     - Release 1.2
   * - sustained workload (``s`` = 648 in release 1.1, 652 in release 1.2)
     - 368
     - 360
   * - ``scan_done`` sampled in crossing 700, the latest allowed
     - 316
     - 312

This margin is also the total back-pressure that the sustained workload can absorb. Because the
output bus has no spare capacity there, stalls do not catch up, and once they add up to more than
the margin, four consecutive frames are dropped, and then the drain has caught up. With lighter
traffic the drain catches up between frames.

Output FIFO depth
-----------------

``drain_hold`` is a ``clk_bx`` register that rises at the edge after which 6 or more words are
used, counting the word written at that edge. The hold level is set by the drain's restart, and the
depth by the words that can still arrive after the hold rises.

With ``out_ready`` at 1 from the start of the sustained workload, the matcher closes one word every
fourth ``clk_bx`` cycle and the read register takes one in every ``clk_out`` cycle, so at most two
words wait in the FIFO. Each stalled ``clk_out`` cycle then leaves one more word waiting, because the
bus has no spare capacity to work it off. After a few such stalls the fill reaches the hold level,
and from then on ``drain_hold`` rises for single issue cycles and holds the drain back by the words
that the stalls added. The bus must meanwhile carry a word in every ``clk_out`` cycle, so that each
stall costs the bus, and the bank reuse margin, only its own length.

The fill falls only at a ``clk_out`` edge, when the read register takes a word. If that read, at edge
r, leaves 5 words, ``drain_hold`` falls at the next ``clk_bx`` edge, and the drain issues at the
``clk_mem`` falling edge after it. The first word that the drain then completes takes two issues,
the drain path to the lane register, the matcher and the word assembly. It is written 18 ``clk_bx``
edges after r and first read at edge r + 20, the fifth ``clk_out`` edge after r. The words left at
r must therefore feed the four reads at r + 4 to r + 16, so the level must be at least 5. It is 6,
which leaves one word to spare. The 18 edges were measured in simulation of the sustained workload
with stalls of one to 40 ``clk_out`` cycles, on a copy of the RTL with a probe on the FIFO, outside
the repository. There level 4 left the bus idle for one ``clk_out`` cycle after each long stall,
and levels 5 to 7 left it idle in none.

When the hold rises at most 6 words are used, and the FIFO must still take every word that can
close afterwards. A token closes at most one word (its word's fourth hit, its frame's end, or an
empty frame's only token). Every other word that closes after the hold is closed by its timeout,
and only the word already in assembly when the hold rose can close that way without a token of its
own.

The drain reads ``drain_hold`` at each issue, at the ``clk_mem`` falling edge. An issue at the edge
at which ``drain_hold`` rises still goes out, because it used the value before the edge, and its
lane 1 token follows nine edges later. While the drain runs a token leaves at every edge, so at most
nine tokens follow the edge at which ``drain_hold`` rises.

.. list-table:: Words that can arrive after drain_hold rises
   :header-rows: 1
   :widths: 70 30

   * - Source
     - Words
   * - drain tokens, counted from the issue timing
     - 9
   * - tokens in the matcher
     - 4
   * - partial word in assembly, closed on its timeout
     - 1
   * - words after the hold
     - 14
   * - words used when the hold rises
     - 6
   * - FIFO entries
     - 20

The FIFO therefore holds 6 + 14 = 20 entries, which lets every token close a word. A word closes
only at its fourth hit or its frame's end, or once on its timeout, so far fewer words arrive. The
deepest fill that the bench reaches is 9 words, in its ``backpressure`` run, measured on a copy of
the RTL with a probe on the fill outside the repository, because the bench may not read inside the
block. Under
back-pressure the words in the read register, the output registers and the skid register are
outside the FIFO's count, so they take nothing from this margin.

Clock insertion and skew
------------------------

The locked limits are 3.5 ns of insertion delay from the ``clk_bx`` pin for ``clk_bx`` and 4.0 ns
for the divided clocks, 0.6 ns of skew within a domain and 0.4 ns between ``clk_bx`` and either
divided clock at crossing registers. Each limit holds for every sink, not for a tree's mean.

Window budget
~~~~~~~~~~~~~

The crossing limit ties the two clocks pin by pin, and only at the registers of crossing paths
(with an SRAM's clock pin where its ``dout`` starts the path). This gives each sink a window:

* Every ``clk_bx`` sink lies at or below 3.5 ns, and within 0.6 ns of the other ``clk_bx`` sinks.
* A divided register that ends a crossing path lies within 0.4 ns of its ``clk_bx`` partner, so at
  or below 3.9 ns.
* A divided sink that ends no crossing may use the whole 4.0 ns, within 0.6 ns of its domain.

The windows also set the lower bound for ``clk_bx``. Its latest crossing register can be no earlier
than the latest divided crossing end less 0.4 ns, whatever its own tree needs.

The tree stage balances on estimated wires, and routing made the far taps of run r10 0.1 to 0.3 ns
later than their estimates. The balance therefore keeps 0.15 ns of each limit for routing, and
``clk_bx`` must end at or below 3.35 ns at the tree stage.

With every crossing at the hub, the far divided sinks set the divided latest and end no crossing.
The divided crossing ends at the hub are lifted to within 0.45 ns of that latest, and their
``clk_bx`` partners to within 0.25 ns of them, so the ``clk_bx`` crossing ends have a window from
the divided latest less 0.70 ns up to 3.35 ns. Run r19 measured that room on run r18's placement
before the RTL was changed: 0.144 ns with the first netlist's mux, and 0.177 ns with a ``nand2_8``
at the mux output (divided latest 3.873 ns). In run r21, the first tree with the hub and with the
hub's leaves on branches of their own, the divided latest before any lift was 3.681 ns, which
leaves 0.37 ns.

.. list-table:: Skew windows of the balance (ss, estimated wires)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Window
     - Limit (ns)
     - Balance target (ns)
     - Kept for routing (ns)
   * - sinks of one domain (``clk_bx``, or ``clk_mem`` and ``clk_out`` together)
     - 0.6
     - 0.45
     - 0.15
   * - the two clock pins of a crossing path
     - 0.4
     - 0.25
     - 0.15

Fixed path
~~~~~~~~~~

Every divided sink starts with the same fixed path from the pin to the trunk. The clock mux and the
divider size were chosen for it (see Dividers and clock muxes).

.. list-table:: Fixed path of the divided clocks at ss, from the tree stage's setup report (ns)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - Run r10
     - Run r13
     - Floor
   * - pin and its driver
     - 0.11
     - 0.11
     - 0.11
   * - hub buffer (``clkbuf_8``)
     - 0.25
     - 0.25
     - 0.21
   * - divider (``sdfxtp_4``, then ``sdfxtp_2``)
     - 0.68
     - 0.65
     - 0.62
   * - clock mux (``mux2_4``, then two NAND stages)
     - 0.41
     - 0.35
     - 0.30
   * - total to the trunk
     - 1.45
     - 1.36
     - 1.24

The floor is the fastest cell of each kind at its load. Every sky130hd flip-flop takes 0.62 to
0.70 ns from clock to output at ss at 10 fF, and a buffer or a pair of clock inverters at the pin
takes 0.21 to 0.25 ns at the hub's 12 fF (a ``clkinv_2`` and ``clkinv_4`` pair measured 0.25 ns in
place, because of the pin's slew). For ``clk_bx`` to stay at 3.5 ns, less the 0.15 ns kept for
routing, its partners may end crossings at no more than 3.35 + 0.25 = 3.60 ns on estimated wires.
The latest divided crossing end sits at 3.87 ns before balancing, so the fixed path would have to
lose another 0.27 ns, and the floor leaves 0.12 ns.

Construction
~~~~~~~~~~~~

The trees are built by the flow's own clock stage, not by a stock tree builder, in this order.

#. A ``clkbuf_8`` at the ``clk_bx`` pin drives the two dividers and the lockup latch that follows
   them in their scan chain. The pin also drives a ``clkbuf_16``, the root of the ``clk_bx`` tree,
   and the test clock wires (last step).
#. Each clock gate drives its registers directly. A gate with more than 10 registers, or with
   registers spread over more than 70 um (width plus height), is copied, and every copy takes the
   same clock, enable and test-enable nets. This keeps the slew at the gated clock pins under
   150 ps at the typical corner.
#. The other registers of each 250 um square are clustered, at most 24 within 160 um, each
   cluster driven by a ``clkbuf_16`` (``clkbuf_8`` for 8 registers or fewer). Each SRAM clock
   pin has a ``clkbuf_8`` of its own.
#. These first-level loads are grouped into taps of at most 12 loads. A trunk from the mux output
   (from the root buffer for ``clk_bx``) runs on a 20 um grid through the channels to every tap,
   with a ``clkinv_16`` stage wherever the net reaches 0.12 pF or 500 um of wire. Taps join the
   trunk nearest first, each by the shortest free path to the nearest trunk cell whose path on to
   the root is at most 200 um longer than the shortest that the tap can reach. Joined at the first
   trunk cell reached, the branch to the finder's taps ran 350 um north of the root and back, and
   the divided latest before the balance was 4.11 ns (run r38's placement). The trunk is
   walked longest branch first, so that the path to the farthest taps takes each net's budget and a
   side branch that comes later starts with a stage of its own. A side branch of 200 um or more that
   is shorter than the main branch by at least 500 um starts with a ``clkinv_16`` of its own, so
   that its wire does not load the path to the farthest taps. Two long branches whose reach differs
   by 200 um or less each start with a ``clkinv_16`` where they part. Each tap is a ``clkbuf_16``,
   or a ``clkinv_8`` behind an odd number of inverters. On run r27's placement, walked shortest
   branch first with a ``clkbuf_16`` (0.46 ns at ss) at each side branch, the latest divided sink
   before the balance was 3.896 ns, and 3.748 ns with both changes (run r28). On run r28's placement
   the split at two near-equal branches brought it from 3.91 to 3.73 ns, where the second branch had
   taken a repeater 17 um from the root and another 80 um further on. The loads in the hub region
   have a trunk of their own, so that they do not load the trunks to the far sinks, with taps on a
   125 um pitch. The ``clk_bx`` hub trunk starts at a ``clkbuf_16`` of its own at the root. A
   divided hub trunk starts at the mux output beside the main trunk, because its taps carry crossing
   ends, and a late one sets the ``clk_bx`` latest: behind a ``clkbuf_16`` of their own the
   ``clk_mem`` hub taps arrived at 3.16 to 3.53 ns before the balance, and ``clk_bx`` ended at 3.463
   ns, against 3.382 ns without it (run r30). The divided trunk nets are drawn at twice the width
   and twice the spacing on met3 and met4, a rule that routing keeps.
#. Once the trunks are built, every gate copy with more than 6 registers is split in two on its own
   tap net. At ss a copy with 10 registers switched about 0.06 ns later than one with 5 on the same
   tap, and such copies held the latest divided sinks (run r40). Split this late, the taps keep the
   loads that they were grouped from. Copies of at most 6 registers from the start gave other taps,
   and the divided latest before the balance was 3.897 ns, against 3.789 ns with the late split and
   3.811 ns with neither (run r41, on run r40's placement).
#. Each clock mux's test input is wired from the pin. Where the
   mux lies more than 300 um away, the wire to it starts at a ``clkbuf_16`` at the pin and is
   repeated by a ``clkinv_16`` every 500 um, an even number of inverters in all, along a path on the
   trunks' grid that crosses the trunks but does not run beside them. These wires load the pin, so
   they are drawn before the balance.
#. The crossing pairs are read from the timer, as the project's clock check reads them. Each tap
   is then lifted to its own window by a chain of cells ahead of it: a single ``clkbuf_1``,
   ``clkdlybuf4s15_2`` or ``clkbuf_16``, or a chain that starts and ends with a ``clkbuf_16`` with
   ``clkbuf_2``, ``clkbuf_4`` and ``clkbuf_16`` cells between (0.174, 0.222 and 0.231 ns each at
   ss). A chain's shift depends on the cells at both of its ends, so each round measures where
   every lift landed and predicts the next lift at that tap from it, or from the measured offset
   of the same end cells elsewhere, and rebuilds a lift only if the new one lands at least
   0.01 ns better. The divided taps are planned first, to within 0.45 ns of the divided latest.
   Each ``clk_bx`` crossing pin is then held within 0.23 ns of where its partner will land, 0.02 ns
   inside the tree stage's target for landings that miss their aim. The other ``clk_bx`` taps go
   to within 0.45 ns of the ``clk_bx`` latest, the input-register taps near the bottom of that
   window, and every ``hclk`` tap to the latest ``hclk`` tap. The stage
   runs at most twelve rounds. No tap is made earlier, so the latest sinks stay where the trunks
   put them.
#. A divided tap that no lift in the menu brings inside its window is trimmed in place, once a
   round rebuilds fewer than 50 taps. The masters of its chain cells (``clkbuf_1`` to
   ``clkbuf_16`` and ``clkdlybuf4s15_2``) and of the tap cell (down to ``clkbuf_4`` or
   ``clkinv_4``) are swapped one position at a time, each swap timed in place, and a chain that
   still lands above its aim is tried without its first cell. A swap is kept where the tap lands
   at least 5 ps nearer its aim and no clock pin below it exceeds 0.5 ns of slew at ss. On the
   release 1.2 placement the menu's landings at three ``clk_mem`` hub taps lay 0.12 to 0.14 ns
   apart, wider than their 0.08 ns windows, and one tap needed 0.05 to 0.15 ns, under the
   shortest chain. In run r35 eight divided taps were trimmed, and each landed within 0.015 ns
   of its aim at its last trim.
#. Each test input then gets a chain of ``clkbuf_4`` cells at its mux, set so that, in scan shift,
   the mux's tree arrives with the ``clk_bx`` registers: the test input's arrival equals the
   functional input's arrival plus the ``clk_bx`` mean less the tree's own mean.
#. In scan shift ``out_clk`` is an output like any other, timed against a register at the mean
   clock arrival. With the early derate on the forwarded clock and the late one on that register,
   and with the ``hclk`` tree 0.58 ns late in shift through its 2 mm test wire, its hold check
   needs the forwarded clock well after the mean. The tap of the output registers and the
   forwarding cell is therefore aimed within 0.1 ns of the top of the divided window, and the
   hold pass in shift adds ``clkbuf_4`` cells to the ``clk_out`` test input, one at a time, until
   ``out_clk`` meets hold with the pass's 0.1 ns margin. On run r28's placement, without either
   step, ``out_clk`` missed hold in shift by 0.150 ns at ff and 0.171 ns at ss after the tree
   stage.

``hclk`` gets the same structure from its mux. The balance uses placement estimates, and the
routed figures come from the project's clock check on the final database. Before routing, the
route stage runs the same check on the tree database against the tree-stage targets (3.35 ns for
``clk_bx``, 3.85 ns for the divided clocks, 0.45 ns in a domain and 0.25 ns across a crossing) in
both modes at ss, and stops if any is missed.

Limits missed before release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Until run r12 every divided tap was lifted to the latest one and ``clk_bx`` was then lifted to the
divided mean, so every tree sat at about 4.0 to 4.2 ns. Run r13 tried, at the tree stage, a shorter
fixed path, the macro images of the floorplan (see Macro placement), trunks of their own for the far
taps in each direction, and the window balance. With the window balance and the revised floorplan
the divided clocks come within their limits at the tree stage, and ``clk_bx`` does not, for two
reasons that the tree changes tried here do not remove:

* The latest divided crossing ends lie at the far ends of the arms. With the revised images they
  are bank 0 lane 0's write registers and read clock pin in the south-west, bank 1 lane 0's write
  registers and the tower-sum registers north of the maps, the first at the latest divided sink
  (3.87 ns before balancing) and the others within 0.3 ns of it. With the earlier images the east
  lanes of banks 2 and 3 were latest (4.00 ns).
  They pair with the hit input, drain capture and calorimeter input registers, so those ``clk_bx``
  registers must follow them to within 0.4 ns, and the rest of ``clk_bx`` to within 0.6 ns.
* ``clk_bx``'s own latest sinks, the packer's FIFO registers at the east end of the upper arm, are
  at 3.56 ns before any balancing. On the earlier images they were at 3.24 ns, and in run r13 a
  trunk of their own for the far ``clk_bx`` taps, hung on the same root buffer, brought them only
  to 3.21 ns, while a trunk for each direction made them 3.32 ns.

Meeting 3.5 ns for ``clk_bx`` would take crossings kept local to the hub, with a ``clk_mem``
register stage at the hub ahead of each far bank's write registers and the tower sums and one after
the drain select, together with a shorter ``clk_bx`` path to the packer. Release 1.2 makes that
change (see Crossings at the hub). At its tree stage in run r33 every insertion was within its limit
(``clk_bx`` 2.962 to 3.382 ns, divided 3.151 to 3.655 ns), and so were the crossing pairs (0.206 and
0.219 ns), while ``clk_bx`` and the ``clk_mem`` skew (0.504 ns) missed their tree-stage targets.
Routed, ``clk_bx`` reached 3.616 ns, against 3.881 ns in release 1.1, and the ``clk_mem`` skew
(0.751 ns) and its crossing skew (0.607 ns) missed their limits: the ``scan_cfg`` registers in the
north half of the first hub rectangle routed 0.25 ns later than at the tree stage, and their
``clk_bx`` partners had followed them (review case H6). With the global routing derates of release
1.2 the same trees routed in run r34 to ``clk_bx`` 2.943 to 3.478 ns, ``clk_mem`` 3.151 to
3.662 ns (skew 0.510 ns) and ``clk_out`` 3.221 to 3.530 ns, with crossing skews of 0.208 and
0.217 ns, every figure within its limit at ss and at ff. With the trims (see Construction) the tree
stage of run r35 met every target (``clk_bx`` 2.936 to 3.300 ns, ``clk_mem`` 3.217 to 3.655 ns,
crossing pairs 0.205 and 0.228 ns), and ``clk_bx`` routed to 3.387 ns. In that run one ``hclk``
trunk net was routed on a detour, and the ``hclk`` skew at ss reached 0.649 ns against 0.6 ns
(review case H9). The ECO stage now takes such nets off their detours first, and in run r36 the
``hclk`` skew at ss was 0.379 ns. Run r37, the release 1.2 run from a fresh clone, gave the same
trees and figures at every stage.

.. list-table:: Trees at ss at the tree stage, estimated wires, func (run r13, ns)
   :header-rows: 1
   :widths: 34 18 18 18 12

   * - Trial
     - ``clk_bx``
     - ``clk_mem``
     - ``clk_out``
     - Crossings
   * - A: shorter fixed path, every tap lifted to the latest
     - 3.83 to 4.23
     - 3.73 to 4.11
     - 3.83 to 4.04
     - 0.34, 0.30
   * - B: A and the window balance
     - 3.35 to 3.85
     - 3.47 to 3.96
     - 3.61 to 3.84
     - 0.34, 0.40
   * - D: B and the revised macro images
     - 3.33 to 3.83
     - 3.38 to 3.84
     - 3.43 to 3.68
     - 0.34, 0.33

Trial C, trunks of their own for the far taps in each direction, made the latest divided tap later
(4.62 ns against 4.00 ns before balancing), because the mux then drove four trunk roots, and was
dropped. The flow builds trial D.

.. list-table:: Routed trees at ss, final database of run r14, project's clock check (ns)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Tree
     - Earliest
     - Latest
     - Skew
     - Insertion limit
   * - ``clk_bx``
     - 3.323
     - 3.872
     - 0.548
     - 3.5
   * - ``clk_mem``
     - 3.349
     - 3.931
     - 0.582
     - 4.0
   * - ``clk_out``
     - 3.537
     - 3.770
     - 0.232
     - 4.0
   * - ``hclk``
     - 1.808
     - 2.191
     - 0.383
     - none

Against run r12 (3.75 to 4.23 ns for ``clk_bx``, up to 4.15 and 4.22 ns for the divided clocks),
the divided clocks now meet 4.0 ns and ``clk_bx`` is 0.36 ns lower, but still over 3.5 ns. Routing
took the crossings from 0.336 and 0.326 ns at the tree stage to 0.475 ns (``clk_bx`` and
``clk_mem``) and 0.407 ns (``clk_bx`` and ``clk_out``), over the 0.4 ns limit, so the 0.15 ns
kept for routing was not enough at the crossings (review case V2). At ff every figure is within
its limit. In scan shift at ss the ``hclk`` tree arrives at 3.575 to 3.958 ns against 3.323 to
3.872 ns for ``clk_bx``, 0.09 to 0.25 ns later, where run r10 had 0.3 to 0.4 ns.

Timing budget
-------------

Setup and hold are signed off in both modes at ``ss_100C_1v60`` and ``ff_n40C_1v95``, with
extracted parasitics, a 5% derate (early and late) on cells and nets and a 10% derate on the
macros, whose only view is typical. Setup uncertainty is 3% of each clock's period and hold
uncertainty 50 ps.

.. list-table:: Uncertainty by clock (ns)
   :header-rows: 1
   :widths: 30 20 25 25

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_bx``
     - 10.152
     - 0.305
     - 0.05
   * - ``clk_mem``
     - 20.304
     - 0.610
     - 0.05
   * - ``clk_out``, ``out_clk``
     - 40.608
     - 1.219
     - 0.05
   * - ``hclk``
     - 20.0
     - 0.600
     - 0.05
   * - ``scan_clk`` (``shift``)
     - 40.0
     - 1.200
     - 0.05

No inter-clock uncertainty is declared, and a crossing path therefore carries the uncertainty of the
clock that captures it. A ``clk_bx`` to ``clk_out`` path therefore has 10.152 ns with 1.219 ns of
uncertainty. After clock to Q (about 0.6 ns), setup (about 0.3 ns), the scan mux (about 0.2 ns), 0.4
ns of skew and the derate, that still leaves more than 6 ns of logic, which is the target for every
``clk_bx`` path and crossing. Placement timing at the slow corner must be within 5% of each period
(for example -0.51 ns on ``clk_bx``) before routing starts.

The port budgets (see *Ludvika-RTAG interface*, section Ports) leave about 5.2 ns inside the block
for the hit inputs and ``bx_sync``, 5.7 ns for ``hit_ready``, 4.7 ns for the calorimeter inputs and
about 10 ns each way for AHB-Lite, after the setup uncertainty. Every input and output port is
registered. The output bus is timed against the forwarded ``out_clk`` at its pin. Its hold check
with a 0 ns minimum delay requires the data to change after ``out_clk`` at the pin, which is met by
clocking the output registers and the forwarding buffer from one branch of the ``clk_out`` tree at
the east edge.

The drain path from the farthest bank ends in the ``clk_mem`` return register at the hub. It keeps
the window of one ``clk_bx`` period from the macro's falling edge, and it carries the ``clk_mem``
uncertainty and the skew within ``clk_mem`` instead of the crossing limit.

.. list-table:: Drain path from bank 0 to the return register (ns, slow corner)
   :header-rows: 1
   :widths: 75 25

   * - Item
     - ns
   * - window from the SRAM's falling ``clk_mem`` edge to the next ``clk_mem`` rising edge
     - 10.152
   * - setup uncertainty of ``clk_mem``
     - -0.610
   * - ``clk_mem`` at the macro later than at the return register, at most the skew limit within
       a domain
     - -0.60
   * - 5% derate on both clock paths beyond their common root
     - -0.28
   * - duty-cycle error of ``clk_mem`` at the macro (estimate)
     - -0.20
   * - setup of the return register with its scan mux
     - -0.50
   * - **available**
     - **about 8.0**
   * - ``clk1`` to ``dout1``, 0.53 typical with the 10% derate (estimate)
     - 0.58
   * - buffer at ``dout1``
     - 0.30
   * - buffered wire to the hub, up to 2.3 mm for the far bits of bank 0, lane 0, at 0.6 ns/mm
     - 1.40
   * - 4:1 bank select
     - 1.20
   * - 5% derate on the data path
     - 0.15
   * - **needed**
     - **about 3.6**

The drain path thus has about 4.3 ns of slack. That figure rests on the macro's typical view and is
an estimate. The lane register reads the return register through a 2:1 select beside it, one
``clk_bx`` period after the return register loads.

IR drop
-------

.. list-table:: Power used for the IR budget
   :header-rows: 1
   :widths: 60 20 20

   * - Load
     - mW
     - mA at 1.80 V
   * - 8 macros of 512x32 at 5 mW
     - 40
     - 22
   * - 2 macros of 256x32 at 3 mW
     - 6
     - 3
   * - logic, until the workload run measures it
     - 30 to 50
     - 17 to 28
   * - total
     - 76 to 96
     - 42 to 53

The limit is 2.5% on each rail, 45 mV at 1.80 V. This is the block's share of the chip's budget,
because the drop in the chip's own straps adds to it. The sign-off feeds each net at the block's
met5 pins, and the drop of this block therefore lies in met4, met1 and the vias between them. 50 mW
of logic placed at about 65% density over 0.62 mm\ :sup:`2` gives 0.08 uW/um\ :sup:`2`, and the
estimate uses 0.1 uW/um\ :sup:`2`:

* A met1 rail (0.26 ohm/um) fed by straps 50 um apart loses about 0.01 mV.
* The via stack from met1 to met4 (about 2.6 ohm) carries about 8 uA and loses 0.02 mV.
* A met4 strap segment (0.029 ohm/um) between met5 straps 100 um apart collects 0.28 mA and loses
  about 0.1 mV.
* A 512x32 macro draws 2.8 mA through about eight via4 connections of about 0.1 ohm each, which
  loses about 0.03 mV.

The sum is well under 1 mV against 45 mV, so the strap pitches are set by the row connections and by
the met4 tracks they take (about 10%), not by IR drop. The sign-off figure on the placed grid
replaces this hand estimate. The macro figures are the values stated for IR analysis, not model
output.

Utilization and outline
-----------------------

Utilization is counted as the sign-off counts it: standard cells, taps and macros over the core of
the L inside its 10 um margin. The taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``, 1.25 um\ :sup:`2`) go
every 28 um along each row, which is 1.64% of the row area. The target is 45%.

.. list-table:: Utilization of the first outline
   :header-rows: 1
   :widths: 40 20 20 20

   * - Area (mm\ :sup:`2`)
     - 35,000 cells
     - 27,000 cells
     - Note
   * - standard cells (11.4 um\ :sup:`2` each)
     - 0.40
     - 0.31
     - from synthesis
   * - taps (about 53,000)
     - 0.07
     - 0.07
     - 1.64% of rows
   * - macros
     - 2.66
     - 2.66
     - fixed
   * - core of the L (6.82 less 12,000 um of perimeter x 10 um)
     - 6.70
     - 6.70
     -
   * - utilization
     - 46.7%
     - 45.3%
     -

Counting taps and the margin puts the planned 35,000 cells at 46.7%, above the target, while the
bit-level count lands on it. The outline is therefore recomputed from the cell area ``A_cells`` of
the first synthesis. With the tap share folded in, the core must be::

   core = (A_cells + 0.9836 x A_macros) / 0.4336

and the die adds 0.12 mm\ :sup:`2` for the margin. The bounding box grows or shrinks by the same
length on both sides, and the notch keeps its size. At 0.40 mm\ :sup:`2` of cells, for example, the
core is 6.95 mm\ :sup:`2`, the die 7.07 mm\ :sup:`2` and the bounding box 3,142 x 2,942 um. Because
the first outline is close to the smallest L that holds the macro rows with their channels, a lower
cell count keeps it. The recomputed outline becomes the goal on ``die_area_um2`` at RTL freeze.

At 29,583 cells the first outline gives 45.02% at the floorplan and 46.53% after placement
(run r02), so the outline is kept: 3,100 x 2,900 um less the 1,400 x 1,550 um notch.
