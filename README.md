# Ludvika-RTAG

Ludvika-RTAG is a streaming-readout region tagger for the tracker readout of a collider's central
detector. It stores tracker hits by 1,024-crossing frame in eight SRAM macros, sums calorimeter
towers of the same frame into a 16 x 16 map held in two more, finds 3x3 clusters in that map, and
sends on, four to a 128-bit word, only the hits that a cluster's region covers in time and module.
It is one flat hardened block, `ludvika_rtag`, in sky130hd, running on a 98.5 MHz bunch-crossing
clock that the block divides 2:1 and 4:1, with an asynchronous AHB-Lite port. The outline is an L
around the timing receiver, which owns the south-east notch.

<img src="runs/images/r10_route.png" alt="routed layout of run r10" width="420">

The block is **not signed off**. The sign-off command passes: run r12, one `make signoff` from a
fresh clone with an empty `build/`, ended `SIGNOFF PASS` with 28 checks passed, in both modes at
ss, tt and ff. Its final database is byte for byte that of run r10, from which the figures below
come. The project's own clock check still fails on the clock insertion delay from the `clk_bx`
pin at ss: 4.23 ns for `clk_bx` against 3.5 ns, and 4.15 and 4.22 ns for `clk_mem` and `clk_out`
against 4.0 ns. Skew within each tree and at the crossing registers is within its limits. That
item stands in `signoff/pending` with its figures and cause.

RTL freeze: the RTL is frozen at commit `54c3129` ("Keep a five-bit-mantissa code of the largest
tower deposit"), the last change to `rtl/`. Line and branch coverage pass in CI. A later change
to `rtl/` needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Result | Made by |
|---|---|---|---|
| Sustained hits | 1,000 per 1,000 `clk_bx` cycles | 1,000 | bench `test=workload`, run r10 |
| Worst hit latency | 3,620 `clk_bx` cycles | 2,720 | bench `test=workload`, run r10 |
| Setup at ss, func, extracted, 5% OCV | 10.152 / 20.304 / 40.608 / 20 ns | met: +0.200 ns | run r10, sign-off |
| Hold, func | 50 ps uncertainty | met: +0.311 ss, +0.150 tt, +0.046 ff | run r10, sign-off |
| Hold in scan shift | 50 ps uncertainty | met: +0.076 ss, +0.021 tt, +0.011 ff | run r10, sign-off |
| Slew and capacitance | Liberty's and the SDC's | met at every corner in both modes (worst 26.15 fF against 29.31 fF) | run r10, sign-off |
| Clock-pin slew at tt | 150 ps | met: 125.78 ps | run r10, sign-off |
| Port skew in shift at ss | 1.2 ns | met: 0.464 ns | run r10, sign-off |
| Port budgets, drivers, loads | as specified | in the SDC; sign-off `sdc` and `constrained` | run r10 |
| Insertion delay from the `clk_bx` pin at ss | 3.5 ns `clk_bx`, 4.0 ns divided | missed: `clk_bx` 4.23, `clk_mem` 4.15, `clk_out` 4.22 | run r10, `make check-clocks` |
| Skew at ss | 0.6 ns in a domain, 0.4 ns `clk_bx` to divided | met: 0.48 / 0.40 / 0.19 in the domains, 0.334 `clk_mem` and 0.307 `clk_out` at the crossings | run r10, `make check-clocks` |
| Skew at ff | as at ss | met: 0.21 / 0.24 / 0.06 in the domains, 0.218 and 0.095 at the crossings | run r10, `make check-clocks` |
| Utilization of the L core | 45% at the start | 45.02% at the floorplan, 46.53% placed, 48.05% routed | run r10 |
| Static IR drop | 2.5% per rail | 0.038% (0.69 mV), each rail fed over its met5 supply pins, 125.9 mW on the workload run | run r10, sign-off |
| SRAM address and mask pin slew | 0.04 ns | listed as macro pins (no sky130hd cell meets it at ss) | run r02 |
| Routing | no overflow, no marker | 0 congested gcells, 0 router markers, 0 antenna nets after the ECO stage | run r10 |
| DRC and LVS of the GDS | no marker, match | pass (kit SRAMs as black boxes) | run r10 |
| Standard cells | about 35,000 planned | 29,573 after synthesis at 52 region slots (planned size corrected) | run r10 |
| Macro area | at least 2,657,000 um2 | 2,657,733 um2 | run r10 |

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
database (`make early`). Its last run, at commit `a8aaa7a`, passed all ten steps in 1,134 s of steps
(19 minutes in all) on this machine.

`make signoff` rebuilds the whole flow to GDS (synthesis, floorplan, grid, scan, placement, clock
trees and hold, routing, the timing ECO, final views), then runs the project's own checks and
the full sign-off. The routing stage also draws a map of routed track use
(`build/flow/images/routing_map.png`). The ECO stage works on extracted wires at ss, tt and ff in
both modes. It repairs slew and capacitance by upsizing drivers, so that every net keeps its
extracted wires, repairs setup by sizing and hold with buffers, then extracts and times each pass
again and keeps the database from before a pass that leaves timing worse:

| Check | Target | What it does |
|---|---|---|
| `make check` / `check-bad` | floorplan and scan | utilization over the L, keep-outs, pin sides, macros, layers, chains |
| `make scan-flush` / `scan-flush-bad` | scan shift | shifts a pattern through every chain of the final netlist (Icarus) |
| `make xcheck` / `xcheck-rtl` / `xcheck-bad` | reset | four-state run: no control output unknown after reset (Icarus) |
| `make check-clocks` / `check-clocks-bad` | clock trees | insertion and skew at ss and ff in both modes on the final database |
| `make handoff` | views | LEF abstract, Liberty per corner with the output bus, netlist, SPEF, SDC, GDS, bus reports and scan chain order in `build/handoff/` |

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
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, records and sign-off figures |
| `tests/cases/` | inputs that the project's own checks must reject |

## Status

Open work:

- Clock insertion at ss. Three designs of the trees have missed it: the first trunks (r04, 4.58
  to 4.73 ns), the rebuilt trees with split gates, driven side branches and shorter trunk stages
  (r05, 3.94 to 4.14 ns without the hub buffer that sign-off requires), and the same trees with
  that buffer and a test clock wire that keeps off the trunks (r10, 4.15 to 4.23 ns, crossings
  met). Seven further trunk rules, tried at the tree stage in r11, lowered the latest
  divided tap by at most 0.03 ns. The divider and the mux take 1.14 ns from the pin and the hub
  buffer about 0.2 ns, the far divided taps in four directions (banks 0, 2 and 3 and the tower
  sums) lie within 0.19 ns of each other, and `clk_bx` must follow the divided clocks to within
  0.4 ns at the crossings, so it cannot reach 3.5 ns on this floorplan. The item stays listed
  with its best figures, and a further cut needs a shorter path ahead of the trunks and the banks'
  write sides nearer the hub together, which is a floorplan change (*Ludvika-RTAG
  specification*, section Clock insertion and skew).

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
- The tree stage's hold passes run at ff and ss on placement estimates. Hold at tt is repaired
  only by the ECO stage, on extracted wires.
- The ECO's electrical repair leaves a macro output over its limit unbuffered, since a buffer
  beside a bank's read pin was reached only over a 600 um detour (about 90 fF). A net whose
  driver is already the largest buffer is also left as it is. Either stays in the sign-off figures.
- In scan shift the `hclk` tree arrives about 0.3 to 0.4 ns after `clk_bx` at ss, since the test
  wire to its mux now takes the longer path that keeps off the trunks. The smallest hold margin
  of run r10 is there, +0.011 ns at ff on AHB inputs into `u_regs`.
- The timing models carry the output bus as single values from `clk_bx` at the block's own 20 fF
  load, with `out_clk` declared as `clk_bx` divided by four. A tool that does not read that
  declaration needs the generated clock and the multicycles that the *Ludvika-RTAG integration
  notes* give.
- OpenROAD reads a running script from its file as it goes: a flow script edited while a stage
  runs it stops that stage (STA-0341). Runs use a clone of their own.
