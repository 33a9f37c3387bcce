# Ludvika-RTAG

Ludvika-RTAG is a streaming-readout region tagger for the tracker readout of a collider's central
detector. It stores tracker hits by 1,024-crossing frame in eight SRAM macros, sums calorimeter
towers of the same frame into a 16 x 16 map held in two more, finds 3x3 clusters in that map, and
sends on, four to a 128-bit word, only the hits that a cluster's region covers in time and module.
It is one flat hardened block, `ludvika_rtag`, in sky130hd, running on a 98.5 MHz bunch-crossing
clock that the block divides 2:1 and 4:1, with an asynchronous AHB-Lite port. The outline is an L
around the timing receiver, which owns the south-east notch.

<img src="runs/images/r37_route.png" alt="routed layout of run r37" width="420">

**Release 1.2**, at commit `fe383ad`. The figures below come from run r37, one `make signoff`
from a fresh clone of that commit with an empty `build/` and `HOME`, which also writes and reads
back the hand-off views.

In run r37 the sign-off command ends with **SIGNOFF PASS** (28 checks passed, in both modes at ss,
tt and ff), every own check of the project passes, the clock insertion and skew check included,
and `signoff/pending` is empty. The tree stage meets every one of its own targets before routing,
and no target in the table below is missed: `clk_bx` reaches its latest registers 3.387 ns after
its pin at ss against 3.5 ns (3.881 ns in release 1.1).

Release 1.2 keeps every path between `clk_bx` and the divided clocks inside a hub region at the
inner corner, so that the far ends of the arms no longer tie the `clk_bx` tree to the divided
trees (*Ludvika-RTAG specification*, section Crossings at the hub, review cases H1 to H4). All
twelve bench runs pass on it, and the workload run keeps 1,000 hits per 1,000 cycles with a worst
latency of 2,732 cycles. Its flow changes since the last failed release run (run r33):

- Global routing holds back 0.20 of met2 and none of met4. With 0.35 and 0.05, the first global
  route of the tree database removed 3,221 tracks of overflow in the hub by detours of 0.68 m on
  391 few-pin nets, which the repairs then buffered; one of them cost 1.0 ns of setup in run r33
  (review case H6).
- Every ECO route holds the trunk-rule nets' wires as they are. The detailed router read them
  back too narrow and routed them again, and run r33's first ECO route left 17 of them open
  (review case H7).
- The ECO stage sizes for setup to 0.2 ns above zero, since its sizing is timed on the old wires
  of the cells that it resizes (review case H8).
- The clock stage trims a divided tap in place where no lift lands it inside its window, and the
  route stage stops unless the tree meets every tree-stage target (review case H4, run r35).
- The ECO stage first takes clock nets of a few pins off global-route detours. In run r35 one
  `hclk` trunk net routed on a detour put the `hclk` skew at ss at 0.649 ns against 0.6 ns
  (review case H9, run r36).

The RTL changed after its freeze at `54c3129` for three reasons: the AHB reset release (review
case U1, `hresetn` now taken as AHB-Lite defines it), the clock mux made of NAND stages (run r13)
and the crossings at the hub (release 1.2).

Run r34, a fresh clone of commit `1204d05`, was the first release 1.2 run and also ended with
SIGNOFF PASS and every own check passing, but its tree stage missed two of its own targets
(`clk_bx` 3.382 ns against 3.35 ns, the `clk_mem` skew 0.504 ns against 0.45 ns) and was routed
anyway. Run r37 replaces it as the release run. Its route stage's DEF is run r35's and its final
DEF run r36's, byte for byte (run r37 record).

## Targets and results

| Target | Limit | Release 1.1 (run r18) | Release 1.2 (run r37) |
|---|---|---|---|
| Sustained hits | 1,000 per 1,000 `clk_bx` cycles | met: 1,000 (bench `test=workload`) | met: 1,000 |
| Worst hit latency | 3,620 `clk_bx` cycles | met: 2,720 | met: 2,732 |
| Setup at ss, extracted, 5% OCV | 10.152 / 20.304 / 40.608 / 20 ns | met: +0.066 ns (func); +8.328 ns (shift) | met: +0.198 ns (func); +8.174 ns (shift) |
| Hold, func | 50 ps uncertainty | met: +0.406 ss, +0.183 tt, +0.085 ff | met: +0.286 ss, +0.174 tt, +0.074 ff |
| Hold in scan shift | 50 ps uncertainty | met: +0.279 ss, +0.169 tt, +0.089 ff | met: +0.335 ss, +0.148 tt, +0.074 ff |
| Slew and capacitance | Liberty's and the SDC's | met: 0 pins over at every corner in both modes | met: 0 pins over at every corner in both modes |
| Clock-pin slew at tt | 150 ps | met: 127.8 ps | met: 132.7 ps |
| Port skew at ss | 0.5 ns `clk_bx`, 1.2 ns in shift | met: 0.287 ns; 0.342 ns in shift | met: 0.222 ns; 0.375 ns in shift |
| Insertion delay from the `clk_bx` pin at ss | 3.5 ns `clk_bx`, 4.0 ns divided | **missed** for `clk_bx`: 3.881 ns; met for `clk_mem` 3.811 and `clk_out` 3.705 ns | met: `clk_bx` 3.387 ns, `clk_mem` 3.703 and `clk_out` 3.569 ns |
| Skew at ss | 0.6 ns in a domain, 0.4 ns `clk_bx` to divided | met: domains 0.561, 0.397, 0.260 ns; crossings 0.362 and 0.370 ns | met: domains 0.469, 0.558, 0.355 ns, `hclk` 0.379 ns; crossings 0.225 and 0.212 ns, every crossing pair in the hub |
| Clock insertion and skew at ff | as at ss | met: every tree within 1.47 ns, crossings 0.205 and 0.124 ns | met: every tree within 1.37 ns, crossings 0.153 and 0.136 ns |
| Outline (goal at RTL freeze) | die area at most 8,990,000 um2 | met: 3,100 x 2,900 um bounding box, 8,990,000 um2, notch 1,400 x 1,550 um | met: as in r18 |
| Utilization of the L core | 45% at the start | 46.32% placed, 47.89% routed | 45.59% at the floorplan, 47.13% placed, 49.25% routed |
| Static IR drop | 2.5% per rail | met: 0.038% (0.69 mV), 124.7 mW | met: 0.038% (0.69 mV), 136.6 mW |
| Routing | no overflow, no marker | met: 0 congested gcells, 0 router markers, 0 antenna nets | met: 0 congested gcells, 0 router markers, 0 antenna nets |
| DRC and LVS of the GDS | no marker, match | met (kit SRAMs as black boxes) | met (kit SRAMs as black boxes) |
| Standard cells | about 35,000 planned | 29,587 after synthesis | 32,564 after synthesis |

Runs are described in `runs/`, with their report excerpts and pictures. `runs/runs.csv` is the
table of all of them, and `runs/signoff.csv` holds the figures that the sign-off command recorded
in run r37.
The release notes (*Ludvika-RTAG release 1.2*, in `doc/`) list what the block delivers, its
views, the open items and the known weaknesses.

## Open items

`signoff/pending` is empty: nothing that the requirements ask for is open in run r37.

In run r37 the sign-off's mutation check catches 27 of 30 mutants and 18 of 20 control mutants
(90% each, against bars of 85% and 70%), and no port can show the survivors. `slot_index[7]`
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

Known weaknesses of release 1.2:

- The interface allows a partial word after eight idle cycles under back-pressure and also says
  that a frame sends at most 256 words. Both cannot hold for a frame of 1,024 kept hits that
  stalls. The bench found release 1.1 sending 259 words in such a frame. Release 1.2 sent 256
  under the same stimulus, but nothing in the specification guarantees it.
- The FIFO holds 20 words, but the most that any stimulus tried has filled is 8 (the deepest
  phase of the `backpressure` run, and 376 variants of it, measured by a copy of the bench that
  reads the fill, which sign-off does not allow in the bench itself). A FIFO of 7 words or fewer fails at
  the ports there, while one of 8 to 19 words passes every run. A `drain_hold` level of 4 in
  place of 3 is not visible at the ports.
- Routing adds 0.12 ns to the `clk_mem` skew: 0.438 ns at the tree stage, 0.558 ns routed in run
  r37, against 0.6 ns. The tree-stage target keeps 0.15 ns of the limit for routing.
- The route stage still sends the two-pin `hclk` trunk net `hclk_trunk_2_out` around the hub
  (2,125 um of guides for a 503 um span). The ECO stage's first step reroutes it in 525.5 um, but
  that step looks only at clock nets of up to six pins. A probe outside the flow, not in the
  repository, found no clock net of any pin count over the route stage's detour rule on run r37's
  final database (run r37 record).
- ECO routes keep new wires at the LEF's spacing from the wide trunk metal, not at the trunk
  rule's double spacing.

## Building and checking

The test command, which CI runs, is:

    bash .ci/run

It checks the documents, runs the sign-off bench, mutants and coverage, the four-state reset check
on the RTL and its failing case, takes the design through detailed placement, holds it to the
floorplan and scan targets (with a faulty case that must fail), and runs the early sign-off on the
placed database. Its last run, at commit `fe383ad`, the release commit, passed all ten steps in
1,035 s (17 minutes) in a fresh clone with an empty `HOME`; placement took 682 s of it. Later
commits change only the documents and the run records.

`make signoff` rebuilds the whole flow to GDS from committed files (synthesis, floorplan, grid,
scan, placement, clock trees and hold, routing, the timing ECO, final views), runs the project's
own checks (floorplan and scan, the wires that ECO routes hold, scan flush of every chain,
four-state reset check, clock insertion and skew, each with a failing case from `tests/cases/`),
writes and reads back the hand-off views (`make handoff`), and runs the full sign-off with
`--record`. It fails if any of them fails. It took 2 h 28 min at four threads in run r37, with a CI run beside it for 17 minutes
(2 h 01 min in run r34). Single stages are `make synth`, `floorplan`, `pdn`,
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
