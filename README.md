# Ludvika-RTAG

Ludvika-RTAG is a streaming-readout region tagger for the tracker readout of a collider's central
detector. It stores tracker hits by 1,024-crossing frame in eight SRAM macros, sums calorimeter
towers of the same frame into a 16 x 16 map held in two more, finds 3x3 clusters in that map, and
sends on, four to a 128-bit word, only the hits that a cluster's region covers in time and module.
It is one flat hardened block, `ludvika_rtag`, in sky130hd, running on a 98.5 MHz bunch-crossing
clock that the block divides 2:1 and 4:1, with an asynchronous AHB-Lite port. The outline is an L
around the timing receiver, which owns the south-east notch.

<img src="runs/images/r05_route.png" alt="routed layout of run r05" width="420">

The block is **not signed off**. Run r05 is one `make signoff` from a clean checkout, with
rebuilt clock trees: synthesis, scan, clock trees, routing, the ECO stage, GDS, the project's own
checks and the full sign-off run in both modes at all three corners. It ended
`SIGNOFF FAIL` with 24 checks passed. The one failed check is antenna: the layout passed it, and
it failed only on the pending row left from r04, which had nothing under it and has been removed.
The open items are functional setup at ss (-0.776 ns, which the ECO stage itself caused), scan-shift
hold at tt (-0.020 ns), slew and capacitance on a few hundred pins, and a clock-port net that
drives the dividers with no tree between. Clock insertion at ss is still over its limits. Each
miss stands in `signoff/pending` with its figure; the scripts were changed after r05 to fix the
ECO fault and the clock-port net, and those changes have not yet been through a full run.

RTL freeze: the RTL is frozen at commit `54c3129` ("Keep a five-bit-mantissa code of the largest
tower deposit"), the last change to `rtl/`. Line and branch coverage pass in CI. A later change
to `rtl/` needs a reason from a report, a review or a failing test.

## Targets and results

| Target | Limit | Result | Made by |
|---|---|---|---|
| Sustained hits | 1,000 per 1,000 `clk_bx` cycles | 1,000 | bench `test=workload`, run r05 |
| Worst hit latency | 3,620 `clk_bx` cycles | 2,720 | bench `test=workload`, run r05 |
| Setup at ss, func, extracted, 5% OCV | 10.152 / 20.304 / 40.608 / 20 ns | missed: -0.776 `clk_mem` (7 endpoints, from the ECO stage); +0.075 `clk_bx`, +2.337 `clk_out`, +3.717 `hclk` | run r05, sign-off |
| Hold at ff, func | 50 ps uncertainty | met: +0.036 ns | run r05, sign-off |
| Hold in scan shift | 50 ps uncertainty | met at ss (+0.060) and ff (+0.035); missed at tt: -0.020 ns (6 endpoints) | run r05, sign-off |
| Slew and capacitance | Liberty's and the SDC's | missed: 271 pins over slew at ss (worst 5.24 ns), 19 over capacitance | run r05, sign-off |
| Clock-pin slew at tt | 150 ps | met: 128 ps | run r05, sign-off |
| Port skew in shift at ss | 1.2 ns | met: 1.03 ns | run r05, sign-off |
| Port budgets, drivers, loads | as specified | in the SDC; sign-off `sdc` and `constrained` | run r05 |
| Insertion delay from the `clk_bx` pin at ss | 3.5 ns `clk_bx`, 4.0 ns divided | `clk_mem` 3.94; missed: 4.01 `clk_bx`, 4.14 `clk_out` | run r05, `make check-clocks` |
| Skew at ss | 0.6 ns in a domain, 0.4 ns `clk_bx` to divided | `clk_bx` 0.43, `clk_mem` 0.39, `clk_out` 0.26, `clk_bx`/`clk_mem` 0.37; missed: `clk_bx`/`clk_out` 0.45 | run r05, `make check-clocks` |
| Skew at ff | as at ss | met: 0.20 / 0.23 / 0.12 in the domains, 0.21 and 0.09 at crossings | run r05, `make check-clocks` |
| Utilization of the L core | 45% at the start | 45.02% at the floorplan, 46.53% placed, 48.01% routed | run r05 |
| Static IR drop | 2.5% per rail | 0.04% (0.69 mV), each rail fed over its met5 supply pins, 125.8 mW on the workload run | run r05, sign-off |
| SRAM address and mask pin slew | 0.04 ns | listed as macro pins (no sky130hd cell meets it at ss) | run r02 |
| Routing | no overflow, no marker | 0 congested gcells, 0 router markers, 0 antenna nets after the ECO stage | run r05 |
| DRC and LVS of the GDS | no marker, match | pass (kit SRAMs as black boxes) | run r05 |
| Standard cells | about 35,000 planned | 29,573 after synthesis at 52 region slots (planned size corrected) | run r05 |
| Macro area | at least 2,657,000 um2 | 2,657,733 um2 | run r05 |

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
database (`make early`). Its last run took 1,373 s on this machine, with a sign-off run beside it.

`make signoff` rebuilds the whole flow to GDS (synthesis, floorplan, grid, scan, placement, clock
trees and hold, routing, the timing ECO, final views), then runs the project's own checks and
the full sign-off. The routing stage also draws a map of routed track use
(`build/flow/images/routing_map.png`). The ECO stage extracts and times each pass again, and keeps
the database from before a pass that leaves timing worse:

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

Open work, in order, each with its cause in `runs/r05_clean_signoff.rst`:

- A full run of the scripts as they now stand. After r05 the ECO stage gives `repair_design`
  wire estimates and drops any pass that makes timing worse, and a `clkbuf_8` is back between the
  `clk_bx` pin and the dividers. Both were checked on r05's databases and at placement only. On
  placement estimates the ECO's `repair_design` sees 4 of the 896 slew misses that extraction
  shows, so the electrical misses need a repair that sizes new nets on real wires.
- Scan-shift hold at tt (-0.020 ns, 6 endpoints from AHB inputs to `u_regs`): in shift the routed
  `hclk` tree arrives 0.6 to 1.0 ns after `clk_bx` at ss, since the wire from the pin to the
  `hclk` mux is slower once routed than estimated, and no ECO pass runs at tt.
- Slew and capacitance: 271 pins over slew at ss (5.24 ns worst) and 19 over capacitance, most of
  them on the nets of the ECO's badly sized buffers.
- Clock insertion at ss: `clk_bx` 4.01 ns (3.5), `clk_out` 4.14 ns (4.0), and 0.45 ns at the
  `clk_bx`/`clk_out` crossings (0.4). The farthest divided taps sit eight trunk stages from the
  mux on this floorplan; a further cut needs the banks' write sides nearer the hub or a faster
  trunk than the balanced tree gives.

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
- The hold passes of the tree stage run at ff and ss only, and the ECO passes too, so hold at tt
  is seen first by sign-off.
- OpenROAD reads a running script from its file as it goes: a flow script edited while a stage
  runs it stops that stage (STA-0341). Runs use a clone of their own.
