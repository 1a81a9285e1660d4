# IBAGUE-CIIP evaluator (`ciip_eval`)

`ciip_eval` scores combined inter-intra prediction (CIIP) candidates for one
pipeline of a 4K60 VVC encoder. For each 10-bit luma CU from 8x8 to 16x16 it
blends a planar intra prediction from committed neighbours with a merge
prediction, transforms, quantizes and reconstructs the residual, and reports
the exact SSD and a lambda-weighted rate estimate. It is one flat ASAP7 block
at 1.06 GHz with 17 SRAM macros and a four-lane datapath.

![Routed layout](runs/pictures/routed.png)

The picture shows the routed and filled layout of run R4, after one pass
of the detailed router (macros with their pins, power grid and signal
wires by layer). The placed layout of run P4 is in
`runs/pictures/placed.png`.

## 1 Targets and results

The following table gives the specification's targets against the measured
results and the run that gave each. Each run has a record in the run table of `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 0.943 ns, WNS >= 0 at sign-off | WNS -28 ps, TNS -66 ps after detailed placement, ideal clocks | P4 |
| | | WNS -60 ps, TNS -1.4 ns after the tree, global route, leaf clock buffers and repair | R3 |
| | | WNS -30.7 ps, TNS -226 ps on the extracted layout after one routing pass | R4 |
| Hold | >= 0 at both corners | +5.1 ps slow, +4.6 ps fast after global route and repair | R3 |
| | | -31.6 ps slow, -25.4 ps fast on the extracted layout | R4 |
| Candidate interval (16x16, back to back) | 256 / 4 = 64 cycles | 64 | bench `test=workload` |
| Candidate latency | <= 250 cycles | 242 | bench `test=workload` |
| Commit loop | <= 6 cycles | 4 | bench `test=workload` |
| Cells | about 50,000 | 169,755 (flat synthesis), 157,643 other than buffers and ties | P4 |
| Starting utilization | 52% | 51.0% of the fixed core of 401.76 x 200.88 um with scan twins and hold room, 47.5% without them | P4 |
| SLVT share | <= 32% of cells | 10.7% of placed cells | P4 |
| Signal layers | M1 to M7, M8 and M9 for power | signals M2 to M7, grid M1, M2, M5, M6, M8, M9, pins on M9 | R1 |
| Global route overflow | 0 | 0 | R1, R2, R3 |
| Detailed route | no marker | 44,486 markers after the router's one pass, saved, filled and streamed to GDS | R4 |
| Scan chains | 16 | 15 of 1,853 or 1,854 flip-flops on clk, one of 82 on pclk | R1 |
| Idle power ratio | <= 15% | 1.8% (2.61 mW idle, 148.3 mW workload), an estimate without wire parasitics on the global-route netlist, not judged | R1 |
| Static IR drop | <= 3% per rail | not measured, the whole run was cut off before its ir check | R4 |
| Sign-off at both corners | SIGNOFF PASS | not signed off, 7 checks failed and 11 gave no result | R4 |

## 2 Status

The RTL is frozen at commit 5a5959d. Later RTL changes need a reason from a
report, a review or a failing test. One such change followed. Commit f6cd0c6
changes the west stage after the crossings check of run R4 found the raw
`rst_n` at clock-gate enables there. The bench, coverage and mutants pass
on it. The outline was fixed at the freeze from
run P4: a core of 401.76 x 200.88 um (80,705.5 um2) inside a die of
406.08 x 205.20 um (83,327.6 um2), which the cells, their scan twins, the
hold room and the macros fill to 51.0% (specification, section 6).

Closed: the specification (`doc/`), the bit-exact reference model, the full
RTL at four lanes, the self-checking testbench (twelve runs, all passing,
with coverage of 99.6% of lines and 99.3% of branches and mutants caught as
sign-off requires), the constraints of both modes, synthesis, the project's
own stages from floorplan to GDS and the hand-off views (run on the full
design in run R4), the own checks of the back end, the first bus plan
(`doc/bus_plan.rst`) and the landing check, which runs coverage since the
freeze.

Open. Each failing sign-off check has a row in `signoff/pending`.

1. The route is not clean. Run R4 held the router to its first pass
   (76 minutes, 47.8 GB), which left 44,486 markers. Sign-off's drc and lvs
   fail on them (2,679 shorts), and drc also on 307 M6.W.2 markers, the M6
   pads of the M5 to M8 via stacks under the 1.6 um M8 straps. The grid now
   holds those stacks to four cut rows, not yet on a routed layout.
2. Timing misses on the extracted layout of run R4: setup -30.7 ps at the
   slow corner in the forward column pass and the commit hop, hold -31.6 ps
   slow and -25.4 ps fast at the north motion-estimation ports and the
   command ports. The port registers on `clk` spread over 67.7 ps, and the
   farthest lies 41.4 ps from the mean that the port budgets count from. The
   timing ECO stage (`make eco`) has not yet run on a routed database.
3. Sign-off's rtl check fails on run R4 (271 of 330 outputs and 5,184
   register next states differ) while equiv and gatesim pass. Synthesis had
   renumbered, recoded, merged and folded registers (run record Synthesis
   Trials Against the RTL Check). The flow's synthesis now passes the
   check on its netlist (run S4), and no routed layout has it yet.
4. Fixed in the flow, the constraints or the RTL and not yet on a routed
   layout: one tie cell per load (the tie nets of run R4 had 14.8 ns slews,
   230 slew misses), the reset masks of the west stage (crossings), and the
   shift-mode bound of `rst_n` (an output setup miss of -4.42 ns to
   `cost_valid`, since the core-period bound was applied to a 5 ns shift
   budget). Run R5 rebuilt the design with these fixes and was stopped
   in the hold pass of global route, where a margin of 30 ps had kept it
   over two hours (run record Fifth Pass With the Flow Fixes of Run R4).
5. The whole sign-off run of run R4 was cut off after 129 minutes, before
   ir, routing, clocks, sdc, constrained, exceptions, macros, goals, faults,
   levels and record gave a result. The static drop and the idle power
   ratio on the extracted layout are therefore not measured.
6. The scan shift simulation stopped at its own limit of one hour on the
   loaded machine, which counts as a failure.
7. The synthesized netlist holds about three times the first estimate of
   50,000 cells, over the sign-off size limit of 150,000 other than buffers
   and ties (section 3, `signoff/pending`).
8. Three mutants of the frozen RTL's draw survive in control logic and one
   in a macro model, all above the bars; the cases README gives the reasons.
9. The stages to global route take over two and a half hours, and
   detailed routing needs 48 GB. The landing check took 18 minutes on a
   clean clone of commit f6cd0c6, within its aim of 20.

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
this machine, which alone decides sign-off), OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME` with its asap7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and GNU make.

| Command | Result |
|---|---|
| `make ci` | the test command: model self-test, `signoff run --only lock,design,bench,coverage,mutants`, synthesis, the flow to global placement with its checks, `signoff run --early` and the floorplan check |
| `make synth` | ORFS synthesis at the slow corner |
| `make place` | floorplan, macros, pins, taps, power grid, scan flops, global placement, repair at both corners, detailed placement |
| `make scan`, `make cts` | sixteen scan chains stitched by location, then the clock tree under the root gates and repair at both corners |
| `make grt`, `make route`, `make final`, `make gds` | global route with repair, detailed route, fill, netlist and parasitics of both corners, GDS (`ROUTE_END_ITER=N` holds the router to its passes 0 to N) |
| `make eco` | timing ECO on the routed database: clock buffers ahead of early leaves, setup and hold repair, reroute of the changed nets (written and tried on a global-route database, not yet run on a routed one) |
| `make views` | timing models of both corners, each from its own session, and the LEF abstract |
| `make clock_report`, `make clock_report_cts` | insertion delay and skew at the port registers and every gated branch, both corners |
| `make own_checks` | scan shift through every chain, four-state reset check, SLVT share, idle power ratio, utilization |
| `make bus_plan` | stations, layers and slack of each long bus on the extracted layout |
| `make signoff` | everything above from a clean checkout, then `signoff run signoff/ciip_eval.toml` |
| `make units` | cell count by unit |
| `make early`, `make check_floorplan` | checks of the placed database |

`.ci/run` installs what it needs and runs `make ci`. Outputs go to `build/`.
A stage is redone when the content of its scripts or constraints changes
(the stamps under `build/stamps`), not when only their dates do.
`FLOW_VARIANT` selects a results folder, and `signoff run` takes the same
name through `-D variant=NAME`.

## 5 Source of the figures

Placement and size figures come from run P4 (the frozen RTL of commit
5a5959d), and figures after placement from run R3, which rebuilt it from a
clean checkout with the flow of commit 4ae419c through global route and the
first pass of detailed routing. Routed, extracted and sign-off figures come
from run R4, which took the global-route database of run R3 through one
routing pass, fill and GDS with the flow of commit c23719f and the fill
stage of commit 00f3cf5. Runs R1 and R2
took earlier placements through global route, and the scan chains come from
run R1. Bench figures come from the RTL of commit f6cd0c6.
