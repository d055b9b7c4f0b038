<!--
=============================================================================
README.md
Natrolite-HPE block overview and build entry points
=============================================================================
-->

# Natrolite-HPE

Natrolite-HPE is the remote hash-table probe engine of a key-value RDMA NIC.
It takes a lookup (128-bit key, table ID, tag), hashes the key twice with
seeded CRC-32C, reads the two candidate buckets through the NIC's transport
engine, compares the key with all eight slots when both have arrived, follows
up to three overflow buckets on a miss, and returns hit, item pointer and
slot. It is one flat block, `natrolite_hpe`, in the ASAP7 PDK at 1.08 GHz,
with 16 `fakeram7_64x256` bucket macros and two `fakeram_256x128` key and
record macros.

<img src="runs/images/run09_routed.png" width="260" alt="routed layout">

The design is **not signed off**. The first full pass has run from the RTL to
a routed, filled and streamed database, and the `signoff` command has run on
it whole, in both modes and at every corner: SIGNOFF OPEN, 27 checks passed,
only slack (hold at FF and TT) open (run-13, commit 5aa0d57). Its misses stand in
`signoff/pending` with their figures and causes. The RTL is frozen at commit
0e27259, and the outline is fixed (core 241.92 by 314.28 um).
The specification is `doc/specification.rst`, the port-level reference is
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Targets and results

Each figure names the run that made it (`runs/`) and the commit it ran on.
Timing is the extracted routed database at the slow (SS) and fast (FF)
corners.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup | slack at least 0 at SS, 925.9 ps, 28 ps uncertainty, 5% OCV | +8.1 ps | signoff run-11, 63804ee |
| Hold | slack at least 0 at SS, TT and FF, both modes | met at SS; -7.8 ps at FF and -1.6 ps at TT (23 endpoints, response register port paths), open | signoff run-11, 63804ee |
| Macro input hold | no hold cells at macro inputs (plan) | 0 hold cells, +18.5 ps at FF, macros clocked 53.4 ps or more ahead | run-10, aafbcd8 (same cells and wires in runs 11 and 12) |
| Register skew | 30 ps at SS (plan) | 45.5 ps (35.7 ps without the outer 1%), open | run-10, aafbcd8 |
| Sustained lookup rate | at most 4.0 cycles per lookup | 4.00 (bench run workload, round trips 8 to 1,000) | signoff run-11, 63804ee |
| Rate at a 1,023-cycle round trip | one lookup per four cycles | 4.02 (bench run rt1023), open | signoff run-11, 63804ee |
| Response register to result port | at most 6 cycles | 5 cycles (6 with four comparators), checked at the ports in every bench run | signoff run-11, 63804ee |
| Bench, gate simulation, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs on the RTL, 22 of 22 gate-level runs; 99.7% lines, 99.2% branches; 28 of 30 and 20 of 20 mutants caught | signoff run-11, 63804ee |
| Cells | about 50,000 planned | 78,042 standard cells routed without taps (about 74,000 after synthesis) | run-10, aafbcd8 |
| SLVT share | at most 25% (plan: 15%) | 0.3% | run-10, aafbcd8 |
| Utilization | 52% on the routed design | 51.3% | run-10, aafbcd8 |
| Outline | about 1.3:1, taller than wide | core 241.92 x 314.28 um (1.30), die 244.08 x 316.44 um | run-09, 76799c4 |
| Routing | no DRC marker, signals on M7 and below | 0 router markers, routing check passes (run-11); DRC deck clean in its sampled windows and LVS passes | signoff run-13, 5aa0d57 |
| Static IR drop | 3% per rail at SS | 2.88% on VDD (18.2 mV), feed points every 50 um on the M9 straps, 119.4 mW at the workload (run-11) | signoff run-13, 5aa0d57 |
| Revision B | 1.125 GHz by timing ECO | not started | |

## Tools

The project needs these installed tools: the `signoff` command (the sign-off
checks; only its SIGNOFF PASS verdict signs the block off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang reader,
Verilator 5, Icarus Verilog, KLayout, perl, the ASAP7 PDK, and `rumur`
(Debian package) for the protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of `.ci/run`: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement with its checks, the four-state reset simulation and its fault case, the floorplan check and the early sign-off run |
| `make signoff` | every flow stage to GDS, `signoff run` whole, then the project's checks and their fault cases |
| `make final` | the flow to the final database, netlist, parasitics and GDS under `build/flow/final/` |
| `make bench` | the bench on the RTL, as sign-off runs it |
| `make bench-sc4` | the whole bench on a copy of the top with four slot comparators |
| `make model` | the two protocol models (outside CI) |
| `make check-layout check-clocks check-scan check-scan-shift check-xprop check-floorplan` | the project's own checks; each has a `-fault` twin that must fail |
| `make shift-timing` | setup and hold in mode `shift` on the final database |
| `make signoff-record` | a whole sign-off run that renews `runs/signoff.csv` |

`build/` may be a link to a cache folder. Stages rebuild when the content of
their inputs changes. A whole rebuild to GDS takes about two hours on 8
threads and needs about 36 GB of memory for detailed routing.

## Status

RTL freeze: the RTL is frozen at commit 0e27259, and any change from here
needs its reason from a report, a review or a failing test. The outline is
fixed in `flow/floorplan.tcl` from the first routed pass.

The last whole sign-off run (run-13, commit 5aa0d57) ended SIGNOFF OPEN: 27
checks passed, and slack is open on the hold misses listed in
`signoff/pending`. The run before it (run-11, 63804ee) had also failed ir
(3.19%) and drc (M6.AUX.3), which the grid-stack fix of 5aa0d57 cleared.
Open items are in `signoff/pending`. Where the project's own checks stand in for something
that `signoff` does not judge (scan chains, four-state reset, keep-out,
pins, utilization, Vt mix, clock skew and macro lead), `make signoff` runs
them after the command; the clock check fails on the register skew.
`.ci/run` took about 14 minutes on 8 threads from a clean checkout before the
four-state simulation (about 30 s) was added to it. `make signoff` has not
yet been run end to end from a clean checkout: its stages and checks ran one
by one in this build (runs 08 to 12).
