# Ludvika-RTAG

Ludvika-RTAG is a streaming-readout region tagger for the tracker readout of a collider's central
detector. It stores tracker hits by 1,024-crossing frame in eight SRAM macros, sums calorimeter
towers of the same frame into a 16 x 16 map held in two more, finds 3x3 clusters in that map, and
sends on, four to a 128-bit word, only the hits that a cluster's region covers in time and module.
It is one flat hardened block, `ludvika_rtag`, in sky130hd, running on a 98.5 MHz bunch-crossing
clock that the block divides 2:1 and 4:1, with an asynchronous AHB-Lite port. The outline is an L
around the timing receiver, which owns the south-east notch.

<img src="runs/images/r02_place.png" alt="placed layout of run r02" width="420">

The block is **not signed off**. It is placed on its L floorplan with positive setup slack at the
slow corner (run r02). A first pass through clock trees, routing and GDS (run r03) routed clean
but misses the clock insertion and skew targets, setup at ss by 0.9 ns, and hold in scan shift;
its misses stand in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Made by |
|---|---|---|---|
| Sustained hits | 1,000 per 1,000 `clk_bx` cycles | 1,000 | bench `test=workload`, `make bench` |
| Worst hit latency | 3,620 `clk_bx` cycles | 2,720 | bench `test=workload`, `make bench` |
| `clk_bx` period, setup at ss with OCV | 10.152 ns | +1.789 ns placed (r02); -0.904 ns routed and extracted, 12 endpoints (r03) | runs r02, r03 |
| `clk_mem` / `clk_out` setup at ss | 20.304 / 40.608 ns | +1.216 / +3.138 ns, placed, ideal clocks | run r02 |
| Hold at ff, func | 50 ps uncertainty | -0.051 ns, 3 endpoints | run r03 |
| Uncertainty, port budgets, drivers, loads | as specified | constraints pass `signoff --early` | run r02 |
| Insertion delay from the `clk_bx` pin at ss | 3.5 ns `clk_bx`, 4.0 ns divided | missed: 5.11 ns `clk_bx`, 4.92 ns `clk_mem`, 5.20 ns `clk_out` | run r03 |
| Skew at ss | 0.6 ns in a domain, 0.4 ns between `clk_bx` and a divided clock | missed: 1.33 ns in `clk_mem`, 1.21 ns `clk_bx`/`clk_mem`; 0.36 ns `clk_bx`/`clk_out` | run r03 |
| Utilization of the L core | 45% at the start | 45.02% at the floorplan, 46.53% placed | run r02 |
| Static IR drop | 2.5% per rail | not yet measured | |
| SRAM address and mask pin slew | 0.04 ns | missed: 0.094 ns worst at ss (176 pins) | run r02 |
| Netlist equal to the RTL, gate-level bench, crossings, structure | pass | pass on the placed netlist | run r02 |
| DRC and LVS of the GDS | no marker, match | pass (kit SRAMs as black boxes) | run r03 |
| Standard cells | about 35,000 planned | 29,583 at 52 region slots (planned size corrected) | run r02 |
| Macro area | at least 2,657,000 um2 | 2,657,733 um2 | run r02 |

Runs are described in `runs/`, with their report excerpts and pictures; `runs/runs.csv` is the
table of all of them.

## Using the repository

The test command, which CI runs, is:

    bash .ci/run

It checks the documents, runs the sign-off bench (`make bench`) and mutants (`make mutants`),
takes the design from synthesis to detailed placement (`make place`), holds the placed design to
the floorplan and scan targets (`make check`, and `make check-bad`, which must fail on a faulty
case), and runs the early sign-off on the placed database (`make early`). It took about 21
minutes on this machine, with four cores for each tool.

`make signoff` runs the whole flow to GDS, the project's clock insertion and skew check (and its
failing case), writes the hand-off views with `make handoff` (LEF abstract, Liberty per corner,
netlist, SPEF, SDC and GDS in `build/handoff/`), and runs the full sign-off. It has not yet been
run end to end from a clean checkout. The LEF abstract is still a rectangle: the kit's technology
LEF has no OVERLAP layer to describe the L.

Other targets: `make lint`, `make sim TEST=name` (one bench run outside sign-off, quick), and
`make synth`, `floorplan`, `pdn`, `scan`, `place`, `report` for single flow stages. Every result
is rebuilt from committed files into `build/`. A stage runs again when the content of its inputs
changes.

## Tools

- `signoff`, the sign-off command installed on the build machine, is the project's sign-off:
  `signoff run signoff/ludvika_rtag.toml`. Only `SIGNOFF PASS` is signed off. Its configuration is
  `signoff/ludvika_rtag.toml`, which includes the locked limits `signoff/ludvika_rtag.limits.toml`.
  Open items stand in `signoff/pending`.
- OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`) for synthesis, Yosys with `read_slang`,
  Verilator 5, KLayout, and the sky130A PDK in `$PDK_ROOT` (sky130_fd_sc_hd and the sky130 SRAM
  macros).

The block is one hardened level, so no flat timing across a hierarchy is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `ludvika_rtag` |
| `model/` | reference model used by the bench's scoreboard |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the Tcl stages of the flow, with `flow.mk` |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, review table |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the project's own checks must reject |

## Status

RTL freeze has not been declared. The routed pass r03 was run by hand from a database placed
before the last flow fixes, and `make` does not yet reproduce it end to end. Open work, in order:
shift-mode hold and removal repair, `repair_design` after the tree, shallower divided clock
trees behind the clock gates, setup repair on the clk_bx to clk_mem write path, antenna repair
(55 nets), the SRAM pin slew, then `make signoff` from a clean checkout with DRC and LVS.
