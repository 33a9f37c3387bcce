# Ludvika-RTAG

Ludvika-RTAG is a streaming-readout region tagger for the tracker readout of a collider's central
detector. It stores tracker hits by 1,024-crossing frame in eight SRAM macros, sums calorimeter
towers of the same frame into a 16 x 16 map held in two more, finds 3x3 clusters in that map, and
sends on, four to a 128-bit word, only the hits that a cluster's region covers in time and module.
It is one flat hardened block, `ludvika_rtag`, in sky130hd, running on a 98.5 MHz bunch-crossing
clock that the block divides 2:1 and 4:1, with an asynchronous AHB-Lite port. The outline is an L
around the timing receiver, which owns the south-east notch.

<img src="runs/images/r04_route.png" alt="routed layout of run r04" width="420">

The block is **not signed off** (`SIGNOFF OPEN`: 24 checks pass; slack, electrical, antenna and
clocks are open). Run r04 is one `make signoff` from a clean checkout: synthesis,
scan, clock trees, routing, GDS, the project's own checks and the full sign-off run in both modes
at both corners. Functional mode meets setup at ss and hold at ff on extracted parasitics. The
misses that remain (scan-shift hold, slew on the test-enable net and at clock pins, clock
insertion delay and skew, two antenna nets, and the ECO passes that the router stopped) stand in
`signoff/pending` with their figures.

RTL freeze: the RTL is frozen at commit `54c3129` ("Keep a five-bit-mantissa code of the largest
tower deposit"), the last change to `rtl/`. Line and branch coverage pass in CI. A later change
to `rtl/` needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Result | Made by |
|---|---|---|---|
| Sustained hits | 1,000 per 1,000 `clk_bx` cycles | 1,000 | bench `test=workload`, run r04 |
| Worst hit latency | 3,620 `clk_bx` cycles | 2,720 | bench `test=workload`, run r04 |
| Setup at ss, func, extracted, 5% OCV | 10.152 / 20.304 / 40.608 / 20 ns | met: +0.018 `clk_bx`, +0.117 `clk_mem`, +1.451 `clk_out`, +1.412 `hclk` | run r04 |
| Hold at ff, func | 50 ps uncertainty | met: +0.063 ns | run r04, sign-off |
| Hold in scan shift | 50 ps uncertainty | missed: -0.091 ns at ff (83 endpoints), -0.110 ns at tt (41), -0.042 ns at ss (2) | run r04, sign-off |
| Slew and capacitance | Liberty's and the SDC's | missed: 2,042 pins over slew at ss (worst 8.71 ns on `test_mode`), 44 over capacitance | run r04, sign-off |
| Clock-pin slew at tt | 150 ps | missed: 205 ps, 1,231 of 8,856 pins | run r04, sign-off |
| Port budgets, drivers, loads | as specified | in the SDC; sign-off `sdc` and `constrained` | run r04 |
| Insertion delay from the `clk_bx` pin at ss | 3.5 ns `clk_bx`, 4.0 ns divided | missed: 4.68 ns `clk_bx`, 4.73 ns `clk_mem`, 4.58 ns `clk_out` | run r04, `make check-clocks` |
| Skew at ss | 0.6 ns in a domain, 0.4 ns `clk_bx` to divided | `clk_bx` 0.59, `clk_out` 0.36, `clk_bx`/`clk_out` 0.34; missed: `clk_mem` 0.76, `clk_bx`/`clk_mem` 0.52 | run r04, `make check-clocks` |
| Skew at ff | as at ss | met: 0.25 / 0.37 / 0.17 in the domains, 0.20 and 0.13 at crossings | run r04, `make check-clocks` |
| Utilization of the L core | 45% at the start | 45.02% at the floorplan, 46.53% placed, 47.53% routed | run r04 |
| Static IR drop | 2.5% per rail | 0.04% (0.69 mV), each rail fed over its met5 supply pins, 115.4 mW on the workload run | run r04, sign-off |
| SRAM address and mask pin slew | 0.04 ns | listed as macro pins (no sky130hd cell meets it at ss) | run r02 |
| Routing | no overflow, no marker | 0 congested gcells, 0 router markers; 2 antenna nets | run r04 |
| DRC and LVS of the GDS | no marker, match | pass (kit SRAMs as black boxes) | run r04 |
| Standard cells | about 35,000 planned | 29,573 after synthesis at 52 region slots (planned size corrected) | run r04 |
| Macro area | at least 2,657,000 um2 | 2,657,733 um2 | run r04 |

Runs are described in `runs/`, with their report excerpts and pictures; `runs/runs.csv` is the
table of all of them and `runs/signoff.csv` holds the figures of the last full sign-off run.

## Using the repository

The test command, which CI runs, is:

    bash .ci/run

It checks the documents, runs the sign-off bench (`make bench`), mutants (`make mutants`) and
coverage (`make coverage`), runs the four-state reset check on the RTL and its failing case
(`make xcheck-rtl`, `make xcheck-bad`), takes the design from synthesis to detailed placement
(`make place`), holds the placed design to the floorplan and scan targets (`make check`, and
`make check-bad`, which must fail on a faulty case), and runs the early sign-off on the placed
database (`make early`). Its last run took 936 s on this machine, with another flow running beside it.

`make signoff` rebuilds the whole flow to GDS (synthesis, floorplan, grid, scan, placement, clock
trees and hold, routing, the timing ECO, final views), then runs the project's own checks and
the full sign-off:

| Check | Target | What it does |
|---|---|---|
| `make check` / `check-bad` | floorplan and scan | utilization over the L, keep-outs, pin sides, macros, layers, chains |
| `make scan-flush` / `scan-flush-bad` | scan shift | shifts a pattern through every chain of the final netlist (Icarus) |
| `make xcheck` / `xcheck-rtl` / `xcheck-bad` | reset | four-state run: no control output unknown after reset (Icarus) |
| `make check-clocks` / `check-clocks-bad` | clock trees | insertion and skew at ss and ff in both modes on the final database |
| `make handoff` | views | LEF abstract, Liberty per corner, netlist, SPEF, SDC and GDS in `build/handoff/` |

Each own check has a failing case in `tests/cases/`, which its `-bad` target must reject.
`make signoff` fails if any of them or the sign-off run fails. The LEF abstract keeps the
bounding box as its size, because the kit's technology LEF has no OVERLAP layer, and its
obstructions cover only the L, so the notch stays free.

Other targets: `make lint`, `make sim TEST=name` (one bench run outside sign-off, quick), and
`make synth`, `floorplan`, `pdn`, `scan`, `place`, `report`, `cts`, `route`, `eco`, `finish`,
`timing` for single flow stages. Every result is rebuilt from committed files into `build/`. A
stage runs again when the content of its inputs changes.

## Tools

- `signoff`, the sign-off command installed on the build machine, is the project's sign-off:
  `signoff run signoff/ludvika_rtag.toml`. Only `SIGNOFF PASS` is signed off. Its configuration is
  `signoff/ludvika_rtag.toml`, which includes the locked limits `signoff/ludvika_rtag.limits.toml`.
  Open items stand in `signoff/pending`.
- OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, Yosys with `read_slang`,
  Verilator 5, Icarus Verilog, KLayout, and the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and the
  sky130 SRAM macros).

The block is one hardened level, so no flat timing across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `ludvika_rtag` |
| `model/` | reference model used by the bench's scoreboard |
| `tb/` | self-checking top-level testbench (twelve runs), scan-flush and reset-check benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages of the flow, with `flow.mk` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table |
| `runs/` | run table, records and sign-off figures |
| `tests/cases/` | inputs that the project's own checks must reject |

## Status

Open work, in order, each with its cause in `runs/r04_clean_signoff.rst`:

- The ECO stage's detailed routing stops on a flop's `RESET_B` without an access point
  (DRT-1231) in every pass that changes a cell, so the r04 database carries no ECO. The stage
  lists such passes as failed and keeps the database before them.
- Scan-shift hold at ff (-0.089 ns): the `hclk` mux's test input hangs from a `clk_bx` leaf, so
  in shift the `hclk` registers clock about 1.7 ns after the others (review case T2).
- Slew on `test_mode`: `repair_design` leaves the net alone under case analysis, and it reaches
  the SCE pins of all 1,144 clock-gate copies (8.71 ns at ss).
- Clock-pin slew at tt is 205 ps against 150 ps; leaf clusters and gate copies need lighter loads.
- Clock insertion is about 0.7 ns over the divided limit and 1.2 ns over the `clk_bx` limit at ss;
  the trunk to the far corner of the west arm costs about 0.8 ns/mm. Skew in `clk_mem` and at the
  `clk_bx`/`clk_mem` crossings is over at ss, from the SRAM clock pins' drivers.
- Review cases T2, T3, T5, T7 and T9 are open (see *Ludvika-RTAG design review*).

Weaknesses found and kept in view:

- Five mutants survive. Four change no port in zero-delay simulation (`slot_index[7]` inverted on
  the flop's output, which a `clk_mem` register reads only after a hold race; `row_start_sum[8]`,
  flipped an even number of times between load and use; `ack_q` stuck at 0, in a state where the
  apply repeats the same value; `frame_empty` without reset, never read before it is loaded). The
  fifth (`out_phase` stuck at 0) moves some output words one `out_clk` cycle earlier, which the
  interface leaves free.
- AHB transfers in the first two `hclk` cycles after `hresetn` is released are ignored but answered
  OKAY, as the interface states.
- The bench does not count AHB wait states; the reset check showed one on every transfer, and the
  interface was corrected to state it.
