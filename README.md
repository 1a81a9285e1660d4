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
| | | WNS -129 ps, TNS -6.5 ns after the tree, global route and repair | R2 |
| Hold | >= 0 at both corners | +10.1 ps slow, +9.9 ps fast after global route and repair | R2 |
| Candidate interval (16x16, back to back) | 256 / 4 = 64 cycles | 64 | bench `test=workload` |
| Candidate latency | <= 250 cycles | 242 | bench `test=workload` |
| Commit loop | <= 6 cycles | 4 | bench `test=workload` |
| Cells | about 50,000 | 169,755 (flat synthesis), 157,643 other than buffers and ties | P4 |
| Starting utilization | 52% | 51.0% of the fixed core of 401.76 x 200.88 um with scan twins and hold room, 47.5% without them | P4 |
| SLVT share | <= 32% of cells | 10.7% of placed cells | P4 |
| Signal layers | M1 to M7, M8 and M9 for power | signals M2 to M7, grid M1, M2, M5, M6, M8, M9, pins on M9 | R1 |
| Global route overflow | 0 | 0 | R1, R2 |
| Detailed route | no marker | 54,334 markers after the first pass, stopped | R1 |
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

1. The design is not routed. Detailed routing of run R1 (the third
   placement, RTL of commit 0bac0ed) needed 47 GB and left 54,334 markers
   after its first pass of 52 minutes, and was stopped. GDS, the hand-off
   views and a whole sign-off run therefore wait for a routed database.
2. Setup at the slow corner is not met after the clock tree. Run R2 took the
   frozen RTL through scan, the tree, repair and global route to WNS -129 ps
   and TNS -6.5 ns. Six merge-port paths carry hold buffers that cost them
   setup, the tree leaves 80 to 100 ps of skew inside the larger gated
   branches, and the repair stages work on a tenth of the failing endpoints
   to keep their run time.
3. The synthesized netlist holds about three times the first estimate of
   50,000 cells, over the sign-off size limit of 150,000 other than buffers
   and ties (section 3, `signoff/pending`).
4. The idle power ratio and the static drop have not been measured on an
   extracted layout.
5. Three mutants of the frozen RTL's draw survive in control logic and one
   in a macro model, all above the bars; the cases README gives the reasons.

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
| `make grt`, `make route`, `make final`, `make gds` | global route with repair, detailed route, fill, netlist and parasitics of both corners, GDS |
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
5a5959d), and figures after placement from run R2, which took it through
global route. Run R1 took the third placement (RTL of commit 0bac0ed)
through the same stages and into detailed routing; the scan chains and the
routing markers come from it. Bench figures come from the frozen RTL.
