# Ludvika-RTAG

Ludvika-RTAG is a streaming-readout region tagger for the tracker readout of a collider's central
detector. It stores tracker hits by 1,024-crossing frame in eight SRAM macros, sums calorimeter
towers of the same frame into a 16 x 16 map held in two more, finds 3x3 clusters in that map, and
sends on, four to a 128-bit word, only the hits that a cluster's region covers in time and module.
It is one flat hardened block, `ludvika_rtag`, in sky130hd, running on a 98.5 MHz bunch-crossing
clock that the block divides 2:1 and 4:1, with an asynchronous AHB-Lite port. The outline is an L
around the timing receiver, which owns the south-east notch.

<img src="runs/images/r18_route.png" alt="routed layout of run r18" width="420">

**Release 1.1**, at commit `ab9a959`. The figures below come from run r18, one `make signoff`
from a fresh clone of that commit with an empty `build/` and `HOME`, which also writes and reads
back the hand-off views.

In run r18 the sign-off command ends with **SIGNOFF PASS** (28 checks passed, in both modes at ss,
tt and ff). The block still misses one target, which the command does not measure: the project's
clock check finds `clk_bx` reaching its latest registers 3.881 ns after its pin at ss, against 3.5
ns. That item stood in `signoff/pending` after the three attempts of run r13, and `make signoff`
failed on it, so the block is **not signed off against every target**. Every other own check
passed.

Release 1.0 (run r14) failed the command's electrical check. Runs r15 and r16 fixed that at its
causes, and run r17 found why those runs then missed setup and the `clk_bx` port skew: a clock
trunk net routed on met1 and met2. Trunk nets now keep to met3 and met4.

The RTL changed after its freeze at `54c3129` for two reasons: the AHB reset release (review case
U1, `hresetn` now taken as AHB-Lite defines it) and the clock mux made of NAND stages (run r13).

**Release 1.2 is in progress on `main` and has not been released.** Its RTL keeps every path
between `clk_bx` and the divided clocks inside a hub region at the inner corner, so that the far
ends of the arms no longer tie the `clk_bx` tree to the divided trees (*Ludvika-RTAG
specification*, section Crossings at the hub, review cases H1 to H4). All twelve bench runs pass
on it, and the workload run keeps 1,000 hits per 1,000 cycles with a worst latency of 2,732
cycles. The figures in the table below are still those of release 1.1.

The release 1.2 flow now routes, but its release run misses setup:

- The hub was a single rectangle in run r29, whose release run was stopped in its first global
  route: after the tree stage the hub's cells covered 70% of it. The hub now has a second
  rectangle above the notch, under bank 2, which takes the packer's FIFO, and its cells cover 52%
  of it (run r30).
- The divided hub trunks start at the mux, and the hub's taps are drawn on a 125 um pitch. At the
  tree stage `clk_bx` ends at 3.382 ns against its 3.35 ns target, the divided clocks at 3.655 ns
  (target 3.85), the `clk_mem` skew is 0.504 ns against 0.45, and the crossing pairs are 0.206 and
  0.219 ns against 0.25 (runs r30 and r33).
- Global routing holds back less of met3 and met4, and the repairs after it use placement
  estimates where the guides stay congested. With congested guides, runs r31 and r32 stalled in
  the first repair.
- The release run of commit `df70c06` (run r33), from a fresh clone with an empty `build/` and
  `HOME`, routed with no router marker and no antenna net. On extracted wires setup at ss was
  -2.941 ns, and -1.014 ns after the ECO stage: global routing sent a 350 um net from the
  matcher's `kept_valid` to the FIFO's write select several millimetres around the congested
  north half of the first hub rectangle, and the repair on the guides buffered it along that
  detour (review case H6). The ECO stage's later passes then stopped in detailed routing on the
  trunk-rule nets (DRT-0206, review case H7), which left one hold miss of -0.013 ns at ff. Release
  1.2 is therefore not made.

## Targets and results

| Target | Limit | Release 1.0 (run r14) | Release 1.1 (run r18) |
|---|---|---|---|
| Sustained hits | 1,000 per 1,000 `clk_bx` cycles | met: 1,000 (bench `test=workload`) | met: 1,000 |
| Worst hit latency | 3,620 `clk_bx` cycles | met: 2,720 (bench `test=workload`) | met: 2,720 |
| Setup at ss, extracted, 5% OCV | 10.152 / 20.304 / 40.608 / 20 ns | met: +0.048 ns (func); +8.252 ns (shift) | met: +0.066 ns (func); +8.328 ns (shift) |
| Hold, func | 50 ps uncertainty | met: +0.283 ss, +0.115 tt, +0.063 ff | met: +0.406 ss, +0.183 tt, +0.085 ff |
| Hold in scan shift | 50 ps uncertainty | met: +0.140 ss, +0.051 tt, +0.025 ff | met: +0.279 ss, +0.169 tt, +0.089 ff |
| Slew and capacitance | Liberty's and the SDC's | **missed**: 107 pins over slew at ss (worst 2.40 ns against 1.5), 34 at tt; 5 SRAM outputs over capacitance at every corner (worst 68.27 fF against 27.56) | met: 0 pins over at every corner in both modes |
| Clock-pin slew at tt | 150 ps | met: 129.8 ps | met: 127.8 ps |
| Port skew at ss | 0.5 ns `clk_bx`, 1.2 ns in shift | met: 0.166 ns; 0.382 ns in shift | met: 0.287 ns; 0.342 ns in shift |
| Insertion delay from the `clk_bx` pin at ss | 3.5 ns `clk_bx`, 4.0 ns divided | **missed** for `clk_bx`: 3.872 ns; met for `clk_mem` 3.931 and `clk_out` 3.770 ns | **missed** for `clk_bx`: 3.881 ns; met for `clk_mem` 3.811 and `clk_out` 3.705 ns |
| Skew at ss | 0.6 ns in a domain, 0.4 ns `clk_bx` to divided | met in the domains (0.548, 0.582, 0.232 ns); **missed** at the crossings: 0.475 ns `clk_mem`, 0.407 ns `clk_out` | met: domains 0.561, 0.397, 0.260 ns; crossings 0.362 and 0.370 ns |
| Clock insertion and skew at ff | as at ss | met: every tree within 1.46 ns, crossings 0.205 and 0.132 ns | met: every tree within 1.47 ns, crossings 0.205 and 0.124 ns |
| Outline (goal at RTL freeze) | die area at most 8,990,000 um2 | met: 3,100 x 2,900 um bounding box, 8,990,000 um2, notch 1,400 x 1,550 um | met: as in r14 |
| Utilization of the L core | 45% at the start | 45.02% at the floorplan, 46.52% placed, 48.00% routed | 46.32% placed, 47.89% routed |
| Static IR drop | 2.5% per rail | met: 0.039% (0.69 mV), each rail fed over its met5 pins, 124.4 mW on the workload run | met: 0.038% (0.69 mV), 124.7 mW |
| Routing | no overflow, no marker | met: 0 congested gcells, 0 router markers, 0 antenna nets after the ECO stage | met: 0 congested gcells, 0 router markers, 0 antenna nets |
| DRC and LVS of the GDS | no marker, match | met (kit SRAMs as black boxes) | met (kit SRAMs as black boxes) |
| Standard cells | about 35,000 planned | 29,587 after synthesis at 52 region slots (planned size corrected) | 29,587 after synthesis |

Runs are described in `runs/`, with their report excerpts and pictures. `runs/runs.csv` is the
table of all of them, and `runs/signoff.csv` holds the figures that the sign-off command recorded
in run r18.
The release notes (*Ludvika-RTAG release 1.1*, in `doc/`) list what the block delivers, its
views, the open items and the known weaknesses.

## Open items

`signoff/pending` holds release 1.2's misses from run r33:

- `clock_insertion` (project's clock check): `clk_bx` insertion at ss 3.616 ns on run r33's
  routed database against 3.5 ns, the lowest routed so far (3.881 ns in run r18). In r33 the
  `clk_mem` skew (0.751 ns against 0.6) and the `clk_bx`/`clk_mem` crossing skew (0.607 ns
  against 0.4) miss too, which run r18 met. The latest `clk_bx` sinks follow the `cfg_active`
  crossing ends, whose `scan_cfg` partners in the north half of the first hub rectangle routed
  0.25 ns later than at the tree stage (review case H6).
- `slack`, `electrical` (review case H6): setup at ss -1.018 ns and 18 slew and 3 capacitance
  misses, on nets that global routing sent around the congested north half of the first hub
  rectangle.
- `parasitics`, `routing`, `lvs`, `drc`, `antenna` and hold at ff (review case H7): the ECO
  stage's first detailed route left 17 trunk-rule nets open while reporting no marker, and the
  later passes stopped on them.

Release 1.1 (run r18) remains the last signed run, and its own open item was the `clk_bx`
insertion (3.881 ns).

On the release 1.2 RTL (CI at `4e51ab6`) the sign-off's mutation check catches 27 of 30 mutants
and 18 of 20 control mutants (90% each), and no port can show the survivors.
`slot_index[7]` inverted on its flop's output flips back at the edge at which its `clk_mem`
reader first samples it, so only real delays could show it. `row_start_sum[8]` flips exactly 14
times between load and use, because a scan streams its 256 words without a gap.
`deposit_address[0]` stuck at 0 while the tower stage holds changes only a field that nothing
reads without its valid bit (the map read is selected by that bit). `out_phase` stuck at 0 sends
some words one `out_clk` period earlier with the same content and order, which the interface
leaves free. `frame_empty` without reset is set aside by the check's own rule. The survivor on bit
2 of the finder's copy of phi entry 8 now has a test in the `config` run.

Each hold pass, at the tree stage and after routing, now keeps a hold cell only where setup
still holds through it in both modes at ss, tt and ff, and lists every cell that it removes. On
run r16's database this rejects the 1.17 ns cell that cost `calo_valid` its setup in `func`
(run r22).

Known weaknesses of the release 1.2 work:

- The interface allows a partial word after eight idle cycles under back-pressure and also says
  that a frame sends at most 256 words. Both cannot hold for a frame of 1,024 kept hits that
  stalls. The bench found release 1.1 sending 259 words in such a frame. Release 1.2 sent 256
  under the same stimulus, but nothing in the specification guarantees it.
- Faults in the FIFO depth or the `drain_hold` level are not visible at the ports in the bench's
  runs, which fill the FIFO to at most 6 words, so a depth one word smaller would pass them. The
  RTL's own overflow assertion catches a much smaller FIFO.
- At the tree stage of run r20 the `shift` hold pass at ff left one endpoint at -0.069 ns.

## Building and checking

The test command, which CI runs, is:

    bash .ci/run

It checks the documents, runs the sign-off bench, mutants and coverage, the four-state reset check
on the RTL and its failing case, takes the design through detailed placement, holds it to the
floorplan and scan targets (with a faulty case that must fail), and runs the early sign-off on the
placed database. Its last run, at commit `df70c06`, passed all ten steps in 1,357 s (23 minutes)
in a fresh clone with an empty `HOME`, over its 20-minute aim: placement took 977 s of it,
against about 10 minutes for release 1.1, since the hub's registers need two global placements.
Later commits change only the documents and run records.

`make signoff` rebuilds the whole flow to GDS from committed files (synthesis, floorplan, grid,
scan, placement, clock trees and hold, routing, the timing ECO, final views), runs the project's
own checks (floorplan and scan, scan flush of every chain, four-state reset check, clock insertion
and skew, each with a failing case from `tests/cases/`), writes and reads back the hand-off views
(`make handoff`), and runs the full sign-off with `--record`. It fails if any of them fails. It
takes about three hours at four threads. Single stages are `make synth`, `floorplan`, `pdn`,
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
