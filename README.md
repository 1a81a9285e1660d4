# IBAGUE-CIIP evaluator (`ciip_eval`)

`ciip_eval` scores combined inter-intra prediction (CIIP) candidates for one
pipeline of a 4K60 VVC encoder. For each 10-bit luma CU from 8x8 to 16x16 it
blends a planar intra prediction from committed neighbours with a merge
prediction, transforms, quantizes and reconstructs the residual, and reports
the exact SSD and a lambda-weighted rate estimate. It is one flat ASAP7 block
at 1.06 GHz with 17 SRAM macros and a four-lane datapath.

![Placed layout](runs/pictures/placed.png)

The picture shows the detailed placement of run P3 (macros dark, standard
cells coloured by unit where their names keep it, grey otherwise).

## 1 Targets and results

The following table gives the specification's targets against the measured
results and the run that gave each. Each run has a record in the run table of `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 0.943 ns, WNS >= 0 at sign-off | WNS -102 ps, TNS -100 ns after detailed placement, ideal clocks | P3 |
| Hold at the fast corner | >= 0 | -15 ps, not repaired before the clock tree | P3 |
| Candidate interval (16x16, back to back) | 256 / 4 = 64 cycles | 64 | bench `test=workload` |
| Candidate latency | <= 250 cycles | 241 | bench `test=workload` |
| Commit loop | <= 6 cycles | 4 | bench `test=workload` |
| Cells | about 50,000 | 168,565 (flat synthesis), 156,215 other than buffers and ties | P3 |
| Starting utilization | 52% | 52% (core 397.44 x 198.72 um) | P3 |
| SLVT share | <= 32% of cells | 12.4% of placed cells | P3 |
| Signal layers | M1 to M7, M8 and M9 for power | grid M1, M2, M5, M6, M8, M9, pins on M9 | P3 |
| Scan chains | 16 | 16 stitched on the first placement (15 of 1,631 or 1,632 flip-flops, one of 82 on pclk) | C1 |
| Idle power ratio | <= 15% | not measured | |
| Static IR drop | <= 3% per rail | not measured | |
| Sign-off at both corners | SIGNOFF PASS | not run on a routed design | |

## 2 Status

Closed: the specification (`doc/`), the bit-exact reference model, the full
RTL at four lanes, the self-checking testbench (twelve runs, all passing,
with coverage of 99.6% of lines and 99.4% of branches and mutants caught as
sign-off requires), the constraints of both modes, synthesis and the
project's own stages from floorplan to detailed placement, and the landing
check.

Open:

1. Setup at the slow corner is not met at placement: WNS -102 ps (run P3)
   against -47 ps for this stage. The forward column pass's snoop path is
   the worst group.
2. The synthesized netlist holds about three times the planned 50,000
   cells, and the count other than buffers and ties is at the sign-off size
   limit of 150,000 (section 3).
3. Scan stitching, the clock tree, routing, GDS and a whole sign-off run are
   not done on the current RTL. Scan stitching and the clock tree ran once on
   the first placement's database (run C1); routing and GDS have run on a
   small stand-in netlist only.
4. Five mutants survive the current draw (28 of 30 over all modules and
   17 of 20 in control logic, both above the bars). Two need tests that are
   not written yet, and three cannot be shown at the ports; the cases
   README lists them.

The design is not signed off.

## 3 Size

The first synthesis gave 161,952 cells against the plan's 50,000, with the
two transforms at about 93,000 and the neighbour store at about 32,000
(run record First Synthesis of the Full RTL). The count follows from four-lane passes of the
8- and 16-point transforms built from carry-save constant multipliers with
double-buffered lane registers, and from the planar predictor's per-lane
products. No function was added or left out to reach a size.

## 4 Use

The project needs these tools on the path: `signoff` (the sign-off command of
this machine), OpenROAD and OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`
with its asap7 platform, Yosys with `read_slang`, Verilator 5, Python 3 and
GNU make.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,mutants`, synthesis, the flow to global placement with its checks, `signoff run --early` and the floorplan check |
| `make synth` | ORFS synthesis at the slow corner |
| `make place` | floorplan, macros, pins, taps, power grid, scan flops, global placement, repair at both corners, detailed placement |
| `make units` | cell count by unit |
| `make early`, `make check_floorplan` | checks of the placed database |
| `signoff run signoff/ciip_eval.toml` | the whole sign-off |

`.ci/run` installs what it needs and runs `make ci`. Outputs go to `build/`.

## 5 Source of the figures

The figures above come from the RTL of commit 0bac0ed and the flow of the
commit that records run P3; the bench figures come from the same RTL.
