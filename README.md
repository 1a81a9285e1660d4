# IBAGUE-CIIP evaluator (`ciip_eval`)

`ciip_eval` scores combined inter-intra prediction (CIIP) candidates for one
pipeline of a 4K60 VVC encoder. For each 10-bit luma CU from 8x8 to 16x16 it
blends a planar intra prediction from committed neighbours with a merge
prediction, transforms, quantizes and reconstructs the residual, and reports
the exact SSD and a lambda-weighted rate estimate. It is one flat ASAP7 block
at 1.06 GHz with 17 SRAM macros and a four-lane datapath.

![Placed layout](runs/pictures/placed.png)

The picture shows the detailed placement of run P4 (macros dark, standard
cells coloured by unit where their names keep it, grey otherwise).

## 1 Targets and results

The following table gives the specification's targets against the measured
results and the run that gave each. Each run has a record in the run table of `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup | 0.943 ns, WNS >= 0 at sign-off | WNS -28 ps, TNS -66 ps after detailed placement, ideal clocks | P4 |
| | | WNS -60 ps, TNS -1.4 ns after the tree, global route, leaf clock buffers and repair | R3 |
| Hold | >= 0 at both corners | +5.1 ps slow, +4.6 ps fast after global route and repair | R3 |
| Candidate interval (16x16, back to back) | 256 / 4 = 64 cycles | 64 | bench `test=workload` |
| Candidate latency | <= 250 cycles | 242 | bench `test=workload` |
| Commit loop | <= 6 cycles | 4 | bench `test=workload` |
| Cells | about 50,000 | 169,755 (flat synthesis), 157,643 other than buffers and ties | P4 |
| Starting utilization | 52% | 51.0% of the fixed core of 401.76 x 200.88 um with scan twins and hold room, 47.5% without them | P4 |
| SLVT share | <= 32% of cells | 10.7% of placed cells | P4 |
| Signal layers | M1 to M7, M8 and M9 for power | signals M2 to M7, grid M1, M2, M5, M6, M8, M9, pins on M9 | R1 |
| Global route overflow | 0 | 0 | R1, R2, R3 |
| Detailed route | no marker | 44,486 markers after the first pass, stopped in the second, not saved | R3 |
| Scan chains | 16 | 15 of 1,853 or 1,854 flip-flops on clk, one of 82 on pclk | R1 |
| Idle power ratio | <= 15% | 1.8% (2.61 mW idle, 148.3 mW workload), an estimate without wire parasitics on the global-route netlist, not judged | R1 |
| Static IR drop | <= 3% per rail | not measured | |
| Sign-off at both corners | SIGNOFF PASS | not signed off | |

## 2 Status

The RTL is frozen at commit 5a5959d. Later RTL changes need a reason from a
report, a review or a failing test. The outline was fixed at the freeze from
run P4: a core of 401.76 x 200.88 um (80,705.5 um2) inside a die of
406.08 x 205.20 um (83,327.6 um2), which the cells, their scan twins, the
hold room and the macros fill to 51.0% (specification, section 6).

Closed: the specification (`doc/`), the bit-exact reference model, the full
RTL at four lanes, the self-checking testbench (twelve runs, all passing,
with coverage of 99.6% of lines and 99.3% of branches and mutants caught as
sign-off requires), the constraints of both modes, synthesis, the project's
own stages from floorplan to GDS and the hand-off views (run on the full
design through global route and the first pass of detailed routing), the
own checks of the back end, the first bus plan (`doc/bus_plan.rst`) and the
landing check, which runs coverage since the freeze.

Open:

1. The design is not routed. Run R3 rebuilt the frozen RTL from a clean
   checkout and took it into detailed routing. The router's first pass took
   70 minutes and 47.8 GB and left 44,486 markers, and the run was stopped
   in the second pass, since the passes, fill, GDS and a whole sign-off run
   would not have ended within the working session. The stages up to global
   route take 3 hours 10 minutes. GDS, the hand-off views and a whole
   sign-off run therefore still wait for a routed database.
2. Setup at the slow corner is not met after the clock tree. Run R3 ends
   global route at WNS -60 ps and TNS -1.4 ns with hold met, over 99
   endpoints. The merge-port registers are clocked 91 ps before the mean
   arrival that their input budget counts from, and the forward column
   pass's accumulators 99 ps before the control registers that feed them.
3. The synthesized netlist holds about three times the first estimate of
   50,000 cells, over the sign-off size limit of 150,000 other than buffers
   and ties (section 3, `signoff/pending`).
4. The idle power ratio and the static drop have not been measured on an
   extracted layout.
5. Three mutants of the frozen RTL's draw survive in control logic and one
   in a macro model, all above the bars; the cases README gives the reasons.
6. The timing ECO stage of the routed database (`make eco`) has been
   tried only on a global-route database (run E1).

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
first pass of detailed routing. Runs R1 and R2 took earlier placements
through global route, and the scan chains come from run R1. Bench figures
come from the frozen RTL.
