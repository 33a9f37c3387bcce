======================
Ludvika-RTAG interface
======================

``ludvika_rtag`` takes tracker hits on a 32-bit valid/ready stream and calorimeter towers on a
32-bit valid stream, both on ``clk_bx``. It sends the hits that it keeps four to a 128-bit word on a
valid/ready bus that leaves with its own forwarded clock ``out_clk``. An AHB-Lite slave on ``hclk``
holds the configuration and the counters. This document gives everything that a testbench sees at
those ports and registers. How the block is built, and why its sizes are what they are, is in
*Ludvika-RTAG specification*.


Ports
=====

Port budgets count from the mean clock arrival at the block's registers, except on the output bus,
which is timed against ``out_clk`` at its pin. Every minimum delay is 0 ns. Every input is driven by
a ``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF. In scan shift every port has 10 ns each
way against ``scan_clk``.

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 6 6 10 14 16 30

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ns)
     - Function
   * - ``clk_bx``
     - in
     - 1
     - own
     - notch, inner edge
     - 10.152 period
     - bunch-crossing clock, 98.5 MHz, from the timing receiver, and ``scan_clk`` (40 ns) in shift
   * - ``rst_n``
     - in
     - 1
     - none
     - notch, inner edge
     - asynchronous
     - readout reset, active low
   * - ``bx_sync``
     - in
     - 1
     - ``clk_bx``
     - notch, inner edge
     - in 4.6
     - one-cycle pulse at crossing 0 of every frame
   * - ``hit_valid``
     - in
     - 1
     - ``clk_bx``
     - west
     - in 4.6
     - a hit is offered
   * - ``hit_data``
     - in
     - 32
     - ``clk_bx``
     - west
     - in 4.6
     - hit word
   * - ``hit_ready``
     - out
     - 1
     - ``clk_bx``
     - west
     - out 4.1
     - the block takes a hit at this edge
   * - ``calo_valid``
     - in
     - 1
     - ``clk_bx``
     - north
     - in 5.1
     - a tower is present
   * - ``calo_data``
     - in
     - 32
     - ``clk_bx``
     - north
     - in 5.1
     - tower word
   * - ``hclk``
     - in
     - 1
     - own
     - north
     - 20.0 period
     - AHB-Lite clock, any phase to ``clk_bx``; other periods are outside this interface
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - in 9
     - AHB-Lite reset, active low, asserted asynchronously, deasserted synchronously to ``hclk``
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``,
       ``hready``
     - in
     - 1 to 4
     - ``hclk``
     - north
     - in 9
     - AHB-Lite control
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - north
     - in 9
     - byte address
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - in 9
     - write data
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - out 9
     - read data
   * - ``hreadyout``, ``hresp``
     - out
     - 1
     - ``hclk``
     - north
     - out 9
     - transfer done, error response
   * - ``out_clk``
     - out
     - 1
     - own
     - east, upper arm
     - 40.608 period
     - ``clk_out`` forwarded with the bus, 24.625 MHz
   * - ``out_valid``, ``out_last``
     - out
     - 1
     - ``out_clk``
     - east, upper arm
     - out 22 at the pin
     - word present, last word of a frame
   * - ``out_data``
     - out
     - 128
     - ``out_clk``
     - east, upper arm
     - out 22 at the pin
     - four hit lanes
   * - ``out_mask``
     - out
     - 4
     - ``out_clk``
     - east, upper arm
     - out 22 at the pin
     - one bit per filled lane
   * - ``out_ready``
     - in
     - 1
     - ``out_clk``
     - east, upper arm
     - in 20 at the pin
     - the receiver takes the word at this edge
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south, west arm
     - in 3.05 in ``func``
     - test controls, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - south, west arm
     - in 3.05 in ``func``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - south, west arm
     - out 3.05 in ``func``
     - chain outputs

The output bus is on a divided clock and leaves with it. A receiver samples ``out_valid``,
``out_data``, ``out_mask`` and ``out_last`` on the rising edge of ``out_clk``, and the block samples
``out_ready`` on the same edge. The test ports are timed against ``clk_bx`` in ``func``, where 30%
of its period is 3.05 ns.


Data formats
============

.. list-table:: Hit word (``hit_t``)
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - ``module_id``
     - 31:23
     - detector module, 0 to 511
   * - ``strip``
     - 22:15
     - strip within the module, carried unchanged
   * - ``offset``
     - 14:5
     - crossing of the hit within its frame, 0 to 1023
   * - ``charge``
     - 4:0
     - charge, carried unchanged

.. list-table:: Tower word (``tower_t``)
   :header-rows: 1
   :widths: 22 14 64

   * - Field
     - Bits
     - Meaning
   * - ``eta``
     - 31:28
     - eta bin, 0 to 15, not wrapping
   * - ``phi``
     - 27:24
     - phi bin, 0 to 15, wrapping (the 16 bins cover the ring)
   * - ``energy``
     - 23:12
     - deposit energy
   * - ``offset``
     - 11:2
     - crossing of the deposit within its frame
   * - ``reserved``
     - 1:0
     - ignored

The front ends count ``offset`` from the same frame start as the block, which ``bx_sync`` marks. A
kept hit leaves in exactly the 32 bits in which it arrived.


Streams
=======

Crossings
---------

A crossing is one ``clk_bx`` cycle. An input belongs to the crossing of the cycle that ends with the
rising edge at which the block samples it. A registered output that is high in crossing ``c`` is
high during that cycle. After frame 0 has begun (see Start-up), crossings count 0 to 1023 within a
frame and frames count up without end. The block keeps the frame number modulo 4.

Hits
----

A hit is transferred at a rising edge of ``clk_bx`` at which ``hit_valid`` and ``hit_ready`` are
both 1, so at most one hit is transferred per crossing. ``hit_ready`` does not depend on
``hit_valid``. The source may change ``hit_valid`` and ``hit_data`` in any cycle. A hit offered
while ``hit_ready`` is 0 is not taken and is not counted.

``hit_ready`` is 0 until crossing 2 of frame 0 and during ``rst_n``, and 1 at every other time. The
block never refuses a hit for back-pressure or for a dropped frame.

Towers
------

A tower is taken at every rising edge of ``clk_bx`` at which ``calo_valid`` is 1, from crossing 2 of
frame 0 on. Earlier towers are ignored and not counted. There is no ready signal. The source must
leave at least one crossing without a tower between two towers, and the closest two towers come in
crossings ``c`` and ``c + 2``. Towers in two consecutive crossings are outside this interface, and
the block's result for them is not specified.

Frame sync
----------

The timing receiver pulses ``bx_sync`` for one cycle at crossing 0 of every frame. Before frame 0
the block ignores ``bx_sync`` except as the start of frame 0 (see Start-up), and does not count it.
After frame 0 has begun, a ``bx_sync`` at crossing 0 has no effect, and a ``bx_sync`` at any other
crossing increments ``SYNC_ERRORS`` and is otherwise ignored. The crossing count is never realigned,
and a missing ``bx_sync`` is not detected.


Frames
======

Frame F uses bank F modulo 4 for its hits and tower map F modulo 2 for its towers. Inside the block
the time of an item of frame F is the 12-bit value ``{F[1:0], offset}``, compared modulo 4096.

Acceptance and dropping
-----------------------

At crossing 0 of frame F the block examines bank F modulo 4. If the bank is free, frame F is
accepted into it. The bank is free if it has not been used since ``rst_n``, or if the frame that it
last held had finished draining before crossing 0 began. A bank that becomes free during crossing 0
counts as busy. Frames 0 to 3 are therefore always accepted. A frame that is not accepted is
dropped, and the decision is never revisited:

* ``FRAMES_DROPPED`` increments once.
* Its hits, on time and late, are still transferred, then discarded and counted in
  ``HITS_DROPPED_FRAME``.
* It sends nothing on the output bus, not even an ``out_last`` word.
* Its towers are summed and its map is scanned as for any frame, so its clusters still tag the
  accepted frames on either side of it.

Late hits of the previous frame that arrive during a dropped frame are stored normally. A bank is
busy at crossing 0 only when back-pressure has held up the drain (see Output bus).


Classification
==============

A hit transferred in crossing ``c`` of frame F with offset ``o`` is handled as follows. The first
matching row decides, and every transferred hit increments exactly one of the four counters named.

.. list-table:: Hits
   :header-rows: 1
   :widths: 46 14 40

   * - Condition
     - Frame
     - Outcome
   * - ``o > c`` and (F = 0 or ``c + 1024 - o > 255``)
     - none
     - too late, discarded, ``HITS_TOO_LATE``
   * - its frame was dropped
     - F or F-1
     - discarded, ``HITS_DROPPED_FRAME``
   * - its frame's bank already holds 1,024 hits
     - F or F-1
     - discarded, ``HITS_BANK_FULL``
   * - ``o <= c`` (on time)
     - F
     - stored, ``HITS_IN``
   * - ``o > c``, F > 0 and ``c + 1024 - o <= 255`` (late)
     - F-1
     - stored, ``HITS_IN``

A hit may thus be up to 255 crossings late, and late hits can arrive only until crossing 254. A
stored hit gets the index ``n`` equal to the number of hits its frame already holds (0 to 1023). On
time and late hits share one index sequence in order of transfer.

A tower taken in crossing ``c`` of frame F with offset ``o`` is handled in the same way with a late
limit of 64 crossings. Every tower taken increments exactly one of two counters.

.. list-table:: Towers
   :header-rows: 1
   :widths: 46 14 40

   * - Condition
     - Frame
     - Outcome
   * - ``o <= c`` (on time)
     - F
     - summed into map F modulo 2, ``TOWERS_IN``
   * - ``o > c``, F > 0 and ``c + 1024 - o <= 64`` (late)
     - F-1
     - summed into map (F-1) modulo 2, ``TOWERS_IN``
   * - ``o > c`` otherwise
     - none
     - too late, discarded, ``TOWERS_TOO_LATE``

Towers of dropped frames are summed like any other. In frame 0 every hit or tower that names the
previous frame is too late, so frame 0 is the first frame that is scanned, drained and sent.


Tagging
=======

Tower sums
----------

Each map word holds ``sum`` (14 bits), ``peak`` (8 bits) and ``peak_crossing`` (10 bits), and every
word of a map is 0 when its frame begins. A tower with energy ``e`` and offset ``o`` deposits on the
word at address ``{eta, phi}`` (``eta x 16 + phi``) of its frame's map:

* ``sum`` becomes ``min(sum + e, 16383)``.
* If ``code(e) > peak``, or the old ``sum`` is 0, then ``peak`` becomes ``code(e)`` and
  ``peak_crossing`` becomes ``o``, otherwise both keep their values.

``code(e)`` keeps five significant bits of the energy under a 3-bit exponent: with ``x`` the
exponent, 0 when ``e`` < 32 and otherwise the position of the highest set bit less 4,
``code(e) = {x[2:0], (e >> x)[4:0]}``. Codes order as energies do, and two energies get one code
only when they differ by less than one part in 16 (exactly equal below 32). Deposits of 50, 40 and
60 therefore keep the crossing of the 60.

Deposits apply in the order in which the towers were taken, and among equal peaks the earliest
deposit is kept. Deposits on one tower are summed exactly whatever their order and spacing.

Clusters
--------

The map of frame G is scanned during frame G+1, with the seed threshold, window and phi map in force
in frame G+1 (see Configuration apply). A tower with sum ``S`` is a cluster seed when ``S >
seed_threshold`` and, for each of its neighbours (eta plus or minus 1 without wrap, phi plus or
minus 1 modulo 16, up to eight):

* ``S`` is greater than the neighbour's sum if the neighbour's address is lower than its own.
* ``S`` is greater than or equal to the neighbour's sum if the neighbour's address is higher.

Every seed increments ``CLUSTERS``.

Regions
-------

A seed at (eta, phi) with ``peak_crossing`` ``p`` gives a region:

* Its time is ``T = {G[1:0], p}`` and its time window runs from ``T - window_before`` to
  ``T + window_after``, modulo 4096.
* Its module window is built from the phi bins phi - 1, phi and phi + 1 (modulo 16), in that order.
  The window starts at ``phi_low`` of the first of them whose ``phi_valid`` is 1, and ends at
  ``phi_high`` of the last of them whose ``phi_valid`` is 1, counting upward modulo 512. It may wrap
  past module 511.
* It serves the accepted frames among G - 1, G and G + 1.

A seed none of whose three bins is valid, or whose three frames are all dropped, loads no region but
is still counted in ``CLUSTERS``.

Keeping a hit
-------------

A stored hit of frame D, with ``module_id`` ``m`` and time ``t = {D[1:0], offset}``, is kept when
its frame is keep-whole, or when at least one loaded region that serves D has ``t`` in its time
window and ``m`` in its module window. Both tests are modular. For time the test is ``(t - time_low)
mod 4096 <= time_span``, with ``time_low = T - window_before`` and ``time_span = window_before +
window_after``. For modules it is ``(m - mod_low) mod 512 <= mod_span``, with ``mod_low`` the
window's first module and ``mod_span`` its last module less its first, modulo 512. Every kept hit
increments ``HITS_KEPT``.

Frame D is keep-whole when ``keep_all`` is 1 in the configuration in force in frame D, or when the
scan of D - 1, D or D + 1 lost a region to a full table.

Region table
------------

The table has ``REGION_SLOTS`` slots (register ``INFO``). A scan loads its regions in the order in
which it finds the seeds, which is address order, each into the lowest-numbered free slot. A slot is
in use until the last frame that its region serves has been drained. A region that finds no free
slot in its cycle is lost and is not retried. Every accepted frame among G - 1, G and G + 1 then
becomes keep-whole, so no hit that the lost cluster would have covered is dropped, and
``TABLE_FULL`` increments once for the scan however many regions it lost.

While the scan of G runs, slots are held by the scans of G - 1 and G - 2 and, until the drain of G -
2 ends, by the scan of G - 3. Without back-pressure that drain ends close to the end of the scan of
G when frame G - 2 is full. A test that must predict ``TABLE_FULL`` exactly therefore either keeps
frame G - 2 short (its drain then ends long before) or finds more than ``REGION_SLOTS`` seeds in one
scan. A full table never drops a hit, it only makes frames keep-whole.


Output bus
==========

Transfers
---------

A word is transferred at a rising edge of ``out_clk`` at which ``out_valid`` and ``out_ready`` are
both 1. Once ``out_valid`` is 1, it and ``out_data``, ``out_mask`` and ``out_last`` hold their
values until the word is transferred. While ``out_valid`` is 0 the other outputs carry no meaning.
The receiver may change ``out_ready`` in any cycle, and ``out_valid`` does not depend on it.

Packing
-------

Kept hits of a frame fill the lanes of a word from lane 0 upward. Lane ``i`` is
``out_data[32i+31:32i]``, ``out_mask[i]`` is 1 for each filled lane, and unfilled lanes are 0.
``out_mask`` is therefore 0001, 0011, 0111 or 1111 for a word with hits, and 0000 for an empty word.
A word never holds hits of two frames.

A word that holds hits is closed and sent when one of these comes first:

* Its fourth hit.
* The end of its frame, and then it carries ``out_last``.
* Eight consecutive ``clk_bx`` cycles without a new kept hit, and then it leaves without
  ``out_last``.

If the frame end and the eighth idle cycle coincide, the word closes at the frame end with
``out_last``. Without back-pressure the drain presents one stored hit per ``clk_bx`` cycle in index
order, and the packing then follows from the indices. A word whose last hit has index ``p`` takes
the frame's next kept hit if its index is at most ``p + 8``. It closes at the frame end if the
frame's last stored hit has an index of at most ``p + 8``, and otherwise it closes on its own after
``p + 8``. Under back-pressure the drain can pause, and words may then close on the idle rule where
they otherwise would not. Content, order and framing stay exact.

End of frame
------------

Every accepted frame ends with exactly one word that has ``out_last`` at 1. This is the frame's last
word with hits when that word closes at the frame end, which includes a full word whose fourth hit
is the frame's last stored hit. When the frame's last word with hits has
already left (full, or on the idle rule), or the frame kept no hit, or it stored none, an empty word
with ``out_mask`` 0000 and ``out_data`` 0 carries ``out_last``. Without back-pressure a frame sends
at most 256 words. Under back-pressure each pause of the drain can close one more, partial, word.
Dropped frames send nothing.

Order
-----

Words leave in frame order, and within a frame the kept hits leave in index order. That is the order
in which the frame's hits were transferred, with its late hits after its on-time hits. The bus
carries no frame number. A testbench that must tell frames apart under back-pressure can mark its
own hits (for example in ``strip``), because the block passes hit words unchanged.

Back-pressure
-------------

While ``out_ready`` is 0 the output FIFO fills and then the drain stops. No hit is lost to
back-pressure, and ``hit_ready`` does not change. A stalled drain keeps its bank busy, so a later
frame whose bank is still busy at its crossing 0 is dropped. With ``out_ready`` held at 1 the drain
never pauses.

Throughput and latency
----------------------

In the sustained workload every crossing carries a hit, every hit is kept, and ``out_ready`` stays
at 1 for at least 16 frames. The block must then send at least 1,000 hits per 1,000 ``clk_bx``
cycles (figure ``bench_hits_per_kcycle``), every frame after frame 0 sends 256 full words, and no
frame is dropped.

The latency of a hit is counted in ``clk_bx`` cycles from the edge that transfers it at the hit port
to the ``out_clk`` edge that transfers its word. With ``out_ready`` held at 1 it must be at most
3,620 cycles for every kept hit (figure ``bench_latency_max_cycles``). The first word of frame 0
leaves no earlier than about 2,660 ``clk_bx`` cycles after frame 0 begins.


AHB-Lite slave
==============

The slave follows AHB-Lite with a 12-bit address and 32-bit data. A transfer is taken when ``hsel``,
``htrans[1]`` and ``hready`` are 1 at a rising edge of ``hclk``. IDLE and BUSY transfers, and cycles
with ``hsel`` or ``hready`` at 0, get OKAY with no wait state and have no effect. ``hburst`` and
``hprot`` are ignored, and bursts are served beat by beat. A write takes ``hwdata`` at the end of
its data phase.

.. list-table:: Responses
   :header-rows: 1
   :widths: 46 30 24

   * - Access
     - Response
     - Wait states
   * - write to ``CTRL``, ``SEED``, ``WINDOW`` or ``PHI_MAP``
     - OKAY, register updated at the end of the data phase
     - 1
   * - read of a configuration register, ``STATUS`` or ``INFO``
     - OKAY
     - 1
   * - read whose address phase follows a write
     - OKAY, returns the value after that write
     - 1
   * - write to ``STATUS``, ``INFO`` or a counter
     - OKAY, ignored
     - 1
   * - read of a counter
     - OKAY with the counter's value, or ERROR while the readout is in reset
     - at most 16
   * - ``hsize`` other than 2 (word), ``haddr[1:0]`` not 0, or an unmapped address
     - ERROR
     - 1 before the two ERROR cycles

Every transfer has at least one wait state, because the slave registers the address phase and
decodes it in the next ``hclk`` cycle, with ``hreadyout`` low. An ERROR response then takes two
cycles, the first with ``hresp`` 1 and ``hreadyout`` 0, the second with both at 1. ``hrdata`` carries no data with ERROR. The unmapped addresses are 0x014 to 0x03C and
0x0B0 to 0xFFC.


Register map
============

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 18 10 20 38

   * - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0000
     - control
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000_0002
     - readout state, apply state
   * - 0x008
     - ``SEED``
     - RW
     - 0x0000_0100
     - seed threshold
   * - 0x00C
     - ``WINDOW``
     - RW
     - 0x0010_0010
     - time window sides
   * - 0x010
     - ``INFO``
     - RO
     - ``REGION_SLOTS``
     - build parameter
   * - 0x040 + 4p, p = 0 to 15
     - ``PHI_MAP[p]``
     - RW
     - see below
     - phi-to-module map
   * - 0x080 to 0x0AC
     - counters
     - RO
     - 0 after ``rst_n``
     - see Counters

Configuration registers take their reset values on ``hresetn``. Bits not listed below read 0 and
ignore writes.

.. list-table:: CTRL (0x000)
   :header-rows: 1
   :widths: 12 20 10 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``keep_all``
     - 0
     - 1 makes every accepted frame keep-whole, and all its stored hits are sent

.. list-table:: STATUS (0x004)
   :header-rows: 1
   :widths: 12 20 10 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``running``
     - 0
     - frame 0 has begun and ``rst_n`` has not been asserted since, seen through a synchroniser
       (up to three ``hclk`` cycles late)
   * - 1
     - ``apply_pending``
     - 1
     - a configuration change is waiting for, or taking part in, an apply

.. list-table:: SEED (0x008)
   :header-rows: 1
   :widths: 12 20 10 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 13:0
     - ``seed_threshold``
     - 256
     - a seed's sum must be greater than this

.. list-table:: WINDOW (0x00C)
   :header-rows: 1
   :widths: 12 20 10 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 8:0
     - ``window_before``
     - 16
     - crossings before the cluster time, 0 to 511
   * - 24:16
     - ``window_after``
     - 16
     - crossings after the cluster time, 0 to 511

.. list-table:: INFO (0x010)
   :header-rows: 1
   :widths: 12 20 10 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 7:0
     - ``REGION_SLOTS``
     - build
     - number of region slots, 24 to 52

.. list-table:: PHI_MAP[p] (0x040 + 4p)
   :header-rows: 1
   :widths: 12 20 20 48

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 8:0
     - ``phi_low``
     - 32p
     - first module covered by phi bin p
   * - 24:16
     - ``phi_high``
     - 32p + 31
     - last module covered by phi bin p
   * - 31
     - ``phi_valid``
     - 1
     - phi bin p covers modules of this sector

The reset value of ``PHI_MAP[p]`` is thus 0x8000_0000 + (32p + 31) x 0x1_0000 + 32p, for example
0x801F_0000 for p = 0 and 0x81FF_01E0 for p = 15.


Configuration apply
===================

The readout never uses the registers directly. It runs on an active copy that changes only at the
``clk_bx`` edge that ends crossing 0 of a frame, or at any time before frame 0 has begun. Every
frame and every scan therefore uses one complete configuration, and a write is never seen in part.

.. list-table:: When each field is used
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Used
   * - ``keep_all``
     - at the acceptance of frame D, with the value in force in frame D
   * - ``seed_threshold``, ``window_before``, ``window_after``, ``PHI_MAP``
     - by the scan of frame G, with the values in force in frame G + 1, in which that scan runs

A write to ``CTRL``, ``SEED``, ``WINDOW`` or ``PHI_MAP`` reads back its new value at once and sets
``apply_pending``. Its register changes at the ``hclk`` edge before the one that ends its data
phase, because the slave inserts one wait state. An apply starts at the first ``hclk`` edge S that
follows a cycle in which a change is pending and the previous apply has fully returned, and the
register side copies all configuration registers at edge S + 1, as they stand after edge S. The
copy therefore holds every write whose data phase ends at edge S + 1 or earlier, and a write whose
data phase ends at edge S + 2 or later stays pending and goes with the next copy. When a write
arrives while no apply is in flight, S is the edge that ends its data phase, and the copy holds
that write and every earlier one. The readout applies the copy at the next frame boundary at which
it sees the copy's request, which is any boundary at least four ``clk_bx`` cycles after the copy,
counting only cycles in which ``clk_bx`` runs (nearer boundaries may or may not take it). Before
frame 0 the copy is applied as soon as the request is seen. ``apply_pending`` then falls three to
five ``hclk`` cycles after the boundary, unless a write that the copy does not hold is pending, and
the apply returns to rest on both sides about ten ``hclk`` cycles after the boundary.

It follows that:

* A write made while no apply is in flight is normally in force from the next frame boundary.
* A write made while an apply is in flight, including a write to the register being applied at that
  boundary, goes with the next copy and is in force one frame later.
* Writes to several registers in quick succession can be split between two consecutive frames,
  because the first write starts a copy at once.
* Once ``apply_pending`` reads 0, every earlier write is in force from a frame boundary that has
  already passed.

After ``hresetn`` the register defaults are applied by the same mechanism, at the first frame
boundary after the copy that follows the reset. With ``clk_bx`` running, or with no apply in flight
at the assertion, that apply starts at edge 3 after the release (edge S = 3, see Resets), so its
copy holds a write whose address phase is at edge 1 or 2, with its data phase ending at edge 3 or 4.
A write whose address phase is at edge 3 or later goes with the next copy. After ``rst_n`` the
readout fetches the current registers before frame 0 (see Start-up).


Counters
========

Twelve 32-bit counters live in the readout. They count from 0 after ``rst_n``, wrap modulo 2\
:sup:`32`, and are not affected by ``hresetn``.

.. list-table:: Counters
   :header-rows: 1
   :widths: 10 26 64

   * - Address
     - Counter
     - Increments once for each
   * - 0x080
     - ``HITS_IN``
     - hit stored in a bank
   * - 0x084
     - ``HITS_KEPT``
     - stored hit that the matcher keeps, counted when it leaves the matcher
   * - 0x088
     - ``HITS_TOO_LATE``
     - transferred hit that is too late
   * - 0x08C
     - ``HITS_DROPPED_FRAME``
     - transferred hit of a dropped frame
   * - 0x090
     - ``HITS_BANK_FULL``
     - transferred hit whose frame already holds 1,024 hits
   * - 0x094
     - ``TOWERS_IN``
     - tower summed into a map, dropped frames included
   * - 0x098
     - ``TOWERS_TOO_LATE``
     - tower that is too late
   * - 0x09C
     - ``FRAMES_DONE``
     - accepted frame whose ``out_last`` word the packer has closed (it may not have left yet)
   * - 0x0A0
     - ``FRAMES_DROPPED``
     - frame dropped at its crossing 0
   * - 0x0A4
     - ``TABLE_FULL``
     - scan that lost at least one region
   * - 0x0A8
     - ``CLUSTERS``
     - seed found by a scan, whether or not it loads a region
   * - 0x0AC
     - ``SYNC_ERRORS``
     - ``bx_sync`` at a crossing other than 0 after frame 0 has begun

The four hit counters ``HITS_IN``, ``HITS_TOO_LATE``, ``HITS_DROPPED_FRAME`` and
``HITS_BANK_FULL`` add up to the number of transferred hits. ``TOWERS_IN`` and ``TOWERS_TOO_LATE``
add up to the number of towers taken. Each counter increments within 8 ``clk_bx`` cycles of its
event: the transfer at the port for the hit, tower and ``bx_sync`` counters, crossing 0 for
``FRAMES_DROPPED``, the hit leaving the matcher for ``HITS_KEPT``, the closing of the ``out_last``
word for ``FRAMES_DONE``, and the scan for ``CLUSTERS`` and ``TABLE_FULL``.

Every counter read takes a fresh snapshot of all twelve counters at one ``clk_bx`` edge and returns
the addressed one. The snapshot holds every event counted before that edge, and an event counted at
the same edge appears in the next read, so no event is lost or counted twice. The snapshot edge lies
between the read's address phase and its data phase, which is why the read holds ``hreadyout`` at 0
for up to 16 ``hclk`` cycles. A read that follows another counter read at once may use most of that
time. ``clk_bx`` must run for a counter read to complete. Two reads see two different snapshots, so
a testbench compares exact counts while the streams are idle and, during traffic, checks that a
count lies between the model's counts at the address phase and at the data phase.

A counter read while the readout is in reset ends with ERROR. A read that completes within three
``hclk`` cycles (60 ns) of the assertion of ``rst_n`` may still end with OKAY and the count of a
snapshot taken before it. Every other read during which ``rst_n`` is asserted ends with ERROR.


Start-up
========

After ``rst_n`` is released, the readout is armed one ``clk_bx`` cycle after all three of these
hold:

* The output domain has left reset and that has been seen in ``clk_bx``.
* Both tower maps have been cleared, about 522 ``clk_bx`` cycles after the release.
* The configuration has been applied once since the release, which needs ``hresetn`` released and
  ``hclk`` running and takes about ten ``hclk`` cycles after both resets are released.

The first ``bx_sync`` sampled while the block is armed starts frame 0. Counting ``clk_bx`` rising
edges from the release of ``rst_n`` (edge 1 is the first), a ``bx_sync`` sampled at edge 522 starts
frame 0 once the configuration has been applied, and one sampled at edge 521 or earlier never
does. The cycle in which that ``bx_sync`` is 1 at the port is crossing 0 of frame 0. ``hit_ready``
is first 1 in crossing 2 of frame 0, and the first tower is taken in crossing 2 as well. From the ports you find frame 0 as the
``bx_sync`` two cycles before ``hit_ready`` first rose. ``STATUS.running`` shows it too.

.. list-table:: First transfer on each port
   :header-rows: 1
   :widths: 30 70

   * - Port
     - First cycle in which a transfer is taken
   * - hit stream
     - crossing 2 of frame 0, the first crossing with ``hit_ready`` at 1
   * - calorimeter stream
     - crossing 2 of frame 0
   * - output bus
     - the first word of frame 0, no earlier than 2,660 ``clk_bx`` cycles after frame 0 begins
   * - AHB-Lite, configuration registers
     - the address phase at the first rising ``hclk`` edge after ``hresetn`` is released, also while
       ``rst_n`` is asserted
   * - AHB-Lite, counters
     - an address phase at least 100 ns after ``rst_n`` is released (and after the ``hresetn``
       rule above). An earlier counter read ends with ERROR or returns 0.


Resets
======

``rst_n`` resets the readout, which is everything on ``clk_bx``, ``clk_mem`` and ``clk_out``. It
is asserted asynchronously and released through a synchroniser in each readout domain. ``hresetn``
resets the register side on ``hclk``. It is the AHB-Lite HRESETn, asserted asynchronously and
deasserted synchronously to ``hclk``. The register side takes it without a synchroniser, so its
rising edge must meet the same input budget as the other AHB-Lite inputs (see Ports). You can assert
either reset alone, or both in any overlap, and release them in either order.

``clk_bx`` and ``hclk`` may each stop between edges and restart at their period. The block resumes
where it stopped, and a counter read or an apply waits while ``clk_bx`` is stopped. Stop ``hclk``
only with no AHB-Lite transfer in progress.

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 40 30 30

   * - State
     - ``rst_n``
     - ``hresetn``
   * - configuration registers
     - kept, and stay accessible
     - reset values
   * - ``STATUS.apply_pending``
     - set to 1, because the readout asks for the configuration
     - set to 1
   * - active configuration in the readout
     - reset values, then fetched before frame 0
     - kept until the apply after the reset; a copy already requested may still be applied at a
       frame boundary within three ``clk_bx`` cycles of the assertion
   * - crossing count, frame number, frame 0 state
     - cleared, waits for a new frame 0
     - kept
   * - bank states and counts, frames in flight
     - cleared, their hits are lost and never sent
     - kept
   * - region table and keep-whole flags
     - cleared
     - kept
   * - tower maps
     - cleared during start-up
     - kept
   * - hit bank contents
     - kept, never read before being written again
     - kept
   * - output FIFO and word in assembly
     - cleared, not sent
     - kept
   * - counters
     - cleared
     - kept
   * - AHB-Lite transfer in progress
     - a counter read ends with ERROR
     - abandoned

.. list-table:: Ports during reset
   :header-rows: 1
   :widths: 26 38 36

   * - Port
     - While ``rst_n`` is asserted
     - While ``hresetn`` is asserted
   * - ``hit_ready``
     - 0 from the assertion
     - unchanged
   * - ``hit_valid``, ``hit_data``, ``calo_valid``, ``calo_data``, ``bx_sync``
     - ignored
     - used as usual
   * - ``out_valid``, ``out_data``, ``out_mask``, ``out_last``
     - 0 from the assertion, without regard to ``out_clk``
     - unchanged
   * - ``out_clk``
     - low from the fourth ``clk_bx`` edge after the assertion at the latest, and first rises again
       at the fourth ``clk_bx`` edge after the release
     - runs
   * - ``out_ready``
     - ignored
     - used as usual
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - normal, counter reads get ERROR
     - 1, 0 and 0
   * - ``hsel`` and the other AHB-Lite inputs
     - used as usual
     - ignored
   * - ``scan_out``
     - no function outside test
     - no function outside test

A hit or a word whose transfer edge meets the assertion of ``rst_n`` is lost either way, because the
readout's state is cleared. Counting ``hclk`` rising edges from the release of ``hresetn`` (edge 1
is the first after the release), the slave leaves reset at edge 1 and takes an address phase there
like any other. A write at edge 1 updates its register, and a read returns the register's value.
The synchronisers from the readout restart from their reset values (1, busy, for the two
acknowledges and 0 for the others), so a ``STATUS`` read whose
address phase is at edge 1 returns ``running`` as 0. A ``STATUS`` read at edge 2 or later shows the
readout's state, and a counter read is served normally from edge 1.

Minimum length
--------------

``rst_n`` must be asserted for at least 16 ``clk_bx`` cycles (162 ns) with ``clk_bx`` running.
Three ``clk_bx`` edges stop the dividers, whose clear is synchronous, and the register side needs up
to three ``hclk`` edges (60 ns) to see that the readout is in reset and to end a waiting counter
read. 16 cycles cover both with a margin of more than two.

``hresetn`` must be asserted for at least 8 ``hclk`` cycles (160 ns) with ``hclk`` running. The
readout needs about four ``clk_bx`` cycles (41 ns) to see ``cfg_req`` and ``snap_req`` fall and to
drop its acknowledges, so both handshakes are at rest when the register side leaves reset. Keep
``clk_bx`` running during ``hresetn``, or assert ``rst_n`` as well. With ``clk_bx`` stopped, an
acknowledge that is high at the assertion (of an apply or a counter read not yet returned) stays
high, and the next apply or counter read waits until ``clk_bx`` runs again.
``hresetn`` must also be the HRESETn of every master that can address the slave, so that no
master issues a transfer while the register side is in reset. During ``hresetn`` the slave drives
``hreadyout`` high and ``hresp`` OKAY, as AHB-Lite requires, and performs nothing.

Shorter pulses are not supported. With both resets at their minimum lengths the block behaves as
with each alone, and it is armed only after both are released.


Test ports
==========

.. list-table:: Modes
   :header-rows: 1
   :widths: 20 16 16 48

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Behaviour
   * - functional
     - 0
     - 0
     - as specified in this document
   * - scan shift
     - 1
     - 1
     - eight chains from ``scan_in[i]`` to ``scan_out[i]``, shifted by ``scan_clk`` (40 ns) on the
       ``clk_bx`` port
   * - scan capture
     - 1
     - 0
     - one capture cycle on ``scan_clk``

With ``test_mode`` at 1 every clock of the block, ``hclk`` included, comes from the ``clk_bx`` port,
``rst_n`` passes its reset synchronisers straight through (``hresetn`` has none), and every clock
gate is open. Change ``test_mode`` only while ``rst_n`` and ``hresetn`` are asserted, and release
them at their minimum lengths afterwards, because the clock muxes can pass a short pulse when their
select changes while both clock inputs are high. Hold ``rst_n`` and ``hresetn`` at 1 while
shifting. The chain order and lengths come
with the netlist. Outside test, ``scan_out`` shows the last register of each chain and has no
function.


Where requests meet
===================

.. list-table:: Outcomes where requests meet on one address or resource
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - an on-time hit and a late hit for two banks in one ``clk_mem`` cycle
     - both are stored, each at the next index of its own frame, because each bank has its own write
       registers and count
   * - two hits of one frame in one ``clk_mem`` cycle
     - both are stored at consecutive indices, which lie in the two lanes of the bank
   * - a hit that names a frame whose bank has just reached 1,024
     - discarded and counted in ``HITS_BANK_FULL``, in order of transfer
   * - a tower for a map that is being scanned
     - cannot occur, because the late window of that map closes before its scan starts and the next
       frame that uses the map begins after the scan has ended
   * - two deposits on one tower two crossings apart, or at any larger spacing (at four crossings
       the second is read while the first is written)
     - both are summed exactly, and the peak rule applies in order of arrival
   * - two towers in consecutive crossings
     - outside this interface, the result is not specified
   * - a scan and a configuration write
     - the scan uses the configuration in force in its frame, and the write takes effect at a later
       boundary
   * - an AHB write to a register while that register is being applied at a frame boundary
     - the register reads the new value at once, the boundary applies the copy taken before the
       write, and the new value is in force one frame later
   * - an AHB read right after a write to the same register
     - one wait state, as every transfer, and returns the new value
   * - a counter read while that counter increments
     - the read returns the count at its snapshot edge, and an increment at that edge appears in the
       next read
   * - a counter read and the assertion of ``rst_n``
     - OKAY with the count of a snapshot taken before the assertion if the read completes within
       three ``hclk`` cycles (60 ns) of it, otherwise ERROR
   * - a region presented when the table is full while slots are being freed
     - a slot freed in that same cycle is not used, the region is lost without retry, its frames
       become keep-whole, and ``TABLE_FULL`` counts the scan once
   * - loading a slot and clearing a bank's flags in one cycle
     - no conflict, because a loading slot is free and a scan's frames never include the frame being
       drained
   * - the drain of a frame and the scan that loads its last regions
     - the drain starts only after that scan has ended, so every region it needs is loaded
   * - back-pressure while a frame's bank is not yet free at that frame's crossing 0
     - the frame is dropped as a whole, even if the bank frees later in that frame
   * - the frame boundary and a hit in crossing 0
     - classified by its offset like any hit, so offset 0 is on time and a larger offset is late
   * - ``bx_sync`` at a crossing other than 0 after frame 0 has begun
     - ``SYNC_ERRORS`` increments, and the crossing count is not changed
   * - ``bx_sync`` before the block is armed
     - ignored and not counted
