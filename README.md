# Ludvika-RTAG

Ludvika-RTAG is a streaming-readout region tagger for the tracker readout of a collider's central
detector. It stores tracker hits by 1,024-crossing frame in eight SRAM macros, sums calorimeter
towers of the same frame into a 16 x 16 map held in two more, finds 3x3 clusters in that map, and
sends on, four to a 128-bit word, only the hits that a cluster's region covers in time and module.
It is one flat hardened block, `ludvika_rtag`, in sky130hd, running on a 98.5 MHz bunch-crossing
clock that the block divides 2:1 and 4:1, with an asynchronous AHB-Lite port. The outline is an L
around the timing receiver, which owns the south-east notch.

<img src="runs/images/r42_route.png" alt="routed layout of run r42" width="420">

**Release 1.3**, at commit `495c87b`, is signed off. Run r42, one `make signoff` from a fresh clone
with an empty `build/` and `HOME` at four threads, ended with **SIGNOFF PASS** (28 checks in both
modes at ss, tt and ff), every own check of the project passed, and `signoff/pending` is empty.
Commits after `495c87b` change documents, comments and run records, and add two frames to the
bench's `towers` run (below); the RTL, constraints and flow are as signed off.

Release 1.3 mends two faults of release 1.2 (`fe383ad`, run r37), both seen at the ports:

- After any `out_ready` stall in the sustained workload, `drain_hold` rose at every word write and
  the drain lost two to four issues per stall, so 60 single-cycle stalls (240 crossings, inside
  the bank reuse margin) dropped four frames. `drain_hold` now rises at 6 words used instead of 3,
  set by the drain's restart time, and the FIFO keeps its 20 entries, sized on the tokens that the
  issue timing lets arrive after the hold (*Ludvika-RTAG specification*, section Output FIFO
  depth).
- A configuration write whose register changed at the edge at which a copy started went into that
  copy and also stayed pending, so `apply_pending` stayed high one frame too long and a second
  apply with the same content ran. The pending flag now clears at the edge that loads the copy
  (*Ludvika-RTAG interface*, section Configuration apply, which states which writes each copy
  holds).

The bench's `backpressure`, `ahb_reset` and `config` runs have checks for both that fail on the
release 1.2 RTL and pass on release 1.3. All twelve runs pass (8.9 s of simulation together in
the CI run at commit `e7d2171`).

The bench's `towers` run ends with two frames that seed a cluster on the first tower that the
scan evaluates, (eta 0, phi 1), on the last two, (15, 15) and (15, 0), and at phi 11, whose only
valid phi bin in that run is the one before it. On a copy of the RTL whose finder starts seeds one
step late, and on one that loads a region only when the bins before and at the seed are both
valid or the bin after it is, the `towers` run fails at the ports: hits of frame 6 are missing
and `HITS_KEPT` is low, and with the late start `CLUSTERS` is low too.

The RTL changed after its freeze at `54c3129` for four reasons: the AHB reset release (review
case U1), the clock mux made of NAND stages (run r13), the crossings at the hub (release 1.2) and
these two repairs.

The new RTL needed a clock stage change before its tree met the tree-stage targets. Runs r38 to
r40 stopped at the route stage's gate. The trunk search now avoids detours (review case H10), gate
copies of more than six registers are split once the trunks are built, and each `clk_bx` crossing
pin is held 0.02 ns inside the crossing target at both ends of its window (case H11, run r41).

## Targets and results

The figures are run r42's, at ss with extracted parasitics unless stated.

| Target | Limit | Release 1.3 (run r42) |
|---|---|---|
| Sustained hits | 1,000 per 1,000 `clk_bx` cycles | met: 1,000 |
| Worst hit latency | 3,620 `clk_bx` cycles | met: 2,732 |
| Setup at ss, extracted, 5% OCV | 10.152 / 20.304 / 40.608 / 20 ns | met: +0.025 ns (func); +8.091 ns (shift) |
| Hold, func | 50 ps uncertainty | met: +0.205 ss, +0.164 tt, +0.083 ff |
| Hold in scan shift | 50 ps uncertainty | met: +0.375 ss, +0.176 tt, +0.083 ff |
| Slew and capacitance | Liberty's and the SDC's | met: 0 pins over at every corner in both modes |
| Clock-pin slew at tt | 150 ps | met: 140.7 ps |
| Port skew at ss | 0.5 ns `clk_bx`, 1.2 ns in shift | met: 0.208 ns; 0.475 ns in shift |
| Insertion delay from the `clk_bx` pin at ss (each sink at the midpoint of its early and late arrival, without the 5% OCV derate) | 3.5 ns `clk_bx`, 4.0 ns divided | met: `clk_bx` 3.402 ns, `clk_mem` 3.729 and `clk_out` 3.617 ns |
| Skew at ss | 0.6 ns in a domain, 0.4 ns `clk_bx` to divided | met: domains 0.523, 0.507, 0.354 ns, `hclk` 0.299 ns; crossings 0.257 and 0.277 ns, every crossing pair in the hub |
| Clock insertion and skew at ff | as at ss | met: every tree within 1.365 ns, crossings 0.109 and 0.095 ns |
| Outline (goal at RTL freeze) | die area at most 8,990,000 um2 | met: 3,100 x 2,900 um bounding box, 8,990,000 um2, notch 1,400 x 1,550 um |
| Utilization of the L core | 45% at the start | 45.60% at the floorplan, 47.13% placed, 49.25% routed |
| Static IR drop | 2.5% per rail | met: 0.038% (0.69 mV), 137.7 mW |
| Routing | no overflow, no marker | met: 0 congested gcells, 0 router markers, 0 antenna nets |
| DRC and LVS of the GDS | no marker, match | met (kit SRAMs as black boxes) |
| Standard cells | about 35,000 planned | 32,603 after synthesis |

Runs are described in `runs/`, with their report excerpts and pictures. `runs/runs.csv` is the
table of all of them, and `runs/signoff.csv` holds the figures that the sign-off command recorded
in run r42.
The release notes (*Ludvika-RTAG release 1.3*, in `doc/`) list what the block delivers, its
views, the open items and the known weaknesses.

## Open items

`signoff/pending` is empty.

In run r42, as in CI, the sign-off's mutation check catches 27 of 30 mutants
and 18 of 20 control mutants (90% each, against bars of 85% and 70%), with the same five
survivors as in release 1.2, and no port can show them. `slot_index[7]`
inverted on its flop's output flips back at the edge at which its `clk_mem` reader first samples
it, so only real delays could show it. `row_start_sum[8]` flips exactly 14 times between load and
use, because a scan streams its 256 words without a gap. `deposit_address[0]` stuck at 0 while the
tower stage holds changes only a field that nothing reads without its valid bit (the map read is
selected by that bit). Of the control mutants, `out_phase` stuck at 0 sends some words one
`out_clk` period earlier with the same content and order, which the interface leaves free.
`frame_empty` without reset can change no output, as its RTL reads. The drain uses `frame_empty`
only while `frame_active` is set, and the one assignment that sets `frame_active` loads
`frame_empty` at the same edge, so after any reset it is written before it is read. The draw's
proof did not settle this mutant within its time, and no run can show it. The survivor on
bit 2 of the finder's copy of phi entry 8 has a test in the `config` run.

Each hold pass, at the tree stage and after routing, now keeps a hold cell only where setup
still holds through it in both modes at ss, tt and ff, and lists every cell that it removes. On
run r16's database this rejects the 1.17 ns cell that cost `calo_valid` its setup in `func`
(run r22).

Known weaknesses:

- The clock tree has little room. At the tree stage of run r42 the `clk_mem` skew was 0.446 ns
  against its 0.45 ns target, and small changes of the RTL moved the divided latest by up to
  0.45 ns before the trunk search was changed (runs r38 to r41). The balance's prediction of where
  a lift lands at the `clk_bx` hub taps misses by up to 0.1 ns (run r41).
- Setup at ss in `func` closes with 0.025 ns (fill of the word packer to the clock-gate enable of
  FIFO entry 0), against 0.198 ns in release 1.2. The ECO stage took it from -0.279 ns.
- Routing adds to the skew measured at the tree stage: the `clk_mem` skew went from 0.446 to
  0.507 ns and the `clk_bx`/`clk_out` crossings from 0.233 to 0.277 ns in run r42. The tree-stage
  targets keep 0.15 ns of each limit for routing.
- The FIFO holds 20 words, but the deepest fill that the bench reaches is 9 (the `backpressure`
  run, measured by a copy of the RTL with a probe on the fill outside the repository, since the
  bench may not read inside the block). The bench cannot show that the entries above that are
  needed, and the depth rests on the token count of the specification. The `drain_hold` level of
  6 keeps one word more than the 5 that the specification derives, and no bench run shows that
  word to be needed.
- The route stage sends the two-pin `clk_mem_trunk_24_out` on a detour (690 um of guides for a
  283 um span), and the ECO stage's first step reroutes it in 308 um. That step looks only at
  clock nets of up to six pins. No probe of longer clock nets was run on run r42's database.
- ECO routes keep new wires at the LEF's spacing from the wide trunk metal, not at the trunk
  rule's double spacing.

## Building and checking

The test command, which CI runs, is:

    bash .ci/run

It checks the documents, runs the sign-off bench, mutants and coverage, the four-state reset check
on the RTL and its failing case, takes the design through detailed placement, holds it to the
floorplan and scan targets (with a faulty case that must fail), and runs the early sign-off on the
placed database. Its last run, at commit `e7d2171`, passed all ten steps in 1,839 s (31 minutes)
in a fresh clone with an empty `HOME`; placement took 1,292 s of it. The mutation check caught 27
of 30 and 18 of 20 control mutants, with the five survivors listed above, and coverage was 99.78%
of lines and 99.07% of branches. Later commits change only documents.

`make signoff` rebuilds the whole flow to GDS from committed files (synthesis, floorplan, grid,
scan, placement, clock trees and hold, routing, the timing ECO, final views), runs the project's
own checks (floorplan and scan, the wires that ECO routes hold, scan flush of every chain,
four-state reset check, clock insertion and skew, each with a failing case from `tests/cases/`),
writes and reads back the hand-off views (`make handoff`), and runs the full sign-off with
`--record`. It fails if any of them fails. It took 3 h 12 min at four threads in run r42, with a CI run beside it for 27 minutes
(2 h 28 min in run r37). Single stages are `make synth`, `floorplan`, `pdn`,
`scan`, `place`, `cts`, `route`, `eco`, `finish` and `timing`, and `make sim TEST=name` runs one
bench run. `make route-probe` judges a placement before the later stages: a global route of three
congestion iterations with the route stage's settings, and a map of its overflow in
`build/probe/congestion.png` (`flow/congestion_map.py`, which fails on a report line that it
can't read). `PROBE_DB=build/flow/cts.odb` makes it judge the tree database instead, whose clock
nets and gate copies the placed one lacks, and `PROBE_ITERATIONS=50` gives it the route stage's
50 iterations; three did not separate the placements of run r28, and the placed database did not
show the overflow that stopped run r29. A stage runs again when the content of its inputs
changes.

Tools: the `signoff` command installed on the build machine is the project's sign-off
(`signoff run signoff/ludvika_rtag.toml`, configuration in `signoff/`, locked limits in
`signoff/ludvika_rtag.limits.toml`, open items in `signoff/pending`); only `SIGNOFF PASS` is signed
off. The flow uses OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), and the sky130A PDK
in `$PDK_ROOT` (sky130_fd_sc_hd and the sky130 SRAM macros).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `ludvika_rtag` |
| `model/` | reference model used by the bench's scoreboard |
| `tb/` | self-checking top-level testbench (twelve runs), scan-flush and reset-check benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages of the flow, with `flow.mk` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, review table, release notes |
| `runs/` | run table, records, pictures and sign-off figures |
| `tests/cases/` | inputs that the project's own checks must reject |
