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

<img src="runs/images/run15_routed.png" width="260" alt="routed layout">

The `signoff` command signs the block off at 1.08 GHz: a whole run in both
modes at every corner ended SIGNOFF PASS (run-16) on the databases that
`make signoff` built from a clean checkout of commit 979e6a5 (run-15). Two
targets of the plan stay open in `signoff/pending` with their figures and
causes: the register clock skew at SS, which the project's clock check
fails, and the lookup rate at a 1,023-cycle round trip. The RTL is frozen at
commit 0e27259, and the outline is fixed (core 241.92 by 314.28 um).
The specification is `doc/specification.rst`, the port-level reference is
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Targets and results

Each figure names the run that made it (`runs/`) and the commit it ran on.
Timing is the extracted routed database at the slow (SS) and fast (FF)
corners.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup | slack at least 0 at SS, 925.9 ps, 28 ps uncertainty, 5% OCV | +2.3 ps at SS, +121.7 ps at TT, +167.6 ps at FF, both modes | signoff run-16, databases of run-15 (979e6a5) |
| Hold | slack at least 0 at SS, TT and FF, both modes | +2.1 ps at SS, +6.1 ps at TT, +2.3 ps at FF, both modes | signoff run-16, run-15 (979e6a5) |
| Macro input hold | no hold cells at macro inputs (plan) | 0 hold cells, +30.2 ps at FF, macros clocked 67.6 ps or more ahead at FF | run-15, 979e6a5 |
| Register skew | 30 ps at SS (plan) | 47.2 ps (30.6 ps without the outer 1%); 36.5 ps at FF; open | run-15, 979e6a5 |
| Sustained lookup rate | at most 4.0 cycles per lookup | 4.00 (bench run workload, round trips 8 to 1,000) | signoff run-16 |
| Rate at a 1,023-cycle round trip | one lookup per four cycles | 4.02 (bench run rt1023), open | signoff run-16 |
| Response register to result port | at most 6 cycles | 5 cycles (6 with four comparators), checked at the ports in every bench run | signoff run-16 |
| Bench, gate simulation, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs on the RTL, 22 of 22 gate-level runs; 99.7% lines, 99.2% branches; 28 of 30 and 20 of 20 mutants caught | signoff run-16 |
| Cells | about 50,000 planned | 79,114 standard cells routed without taps (73,411 after synthesis) | run-15, 979e6a5 |
| SLVT share | at most 25% (plan: 15%) | 0.3% | run-15, 979e6a5 |
| Utilization | 52% on the routed design | 51.5% | run-15, 979e6a5 |
| Outline | about 1.3:1, taller than wide | core 241.92 x 314.28 um (1.30), die 244.08 x 316.44 um | run-09, 76799c4 |
| Routing | no DRC marker, signals on M7 and below | 0 router markers, routing check passes; DRC deck clean in its sampled windows (160 of 800) and LVS passes | signoff run-16 |
| Static IR drop | 3% per rail at SS | 2.88% on VDD (18.2 mV), 2.48% on VSS, feed points every 50 um on the M9 straps, 119.5 mW at the workload | signoff run-16 |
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
| `make signoff` | every flow stage to GDS, `signoff run` whole, then the project's checks and their fault cases; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` in the same run |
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

The last whole sign-off run (run-16, on the databases of run-15) ended
SIGNOFF PASS: every check passed, and the lock check compared the limits
with the locked copy. `make signoff` ran end to end from a clean checkout
twice (run-14 on 1dd0fe5, run-15 on 979e6a5, about two hours each on 8
threads); the sign-off verdict inside run-15 was SIGNOFF FAIL only because
signoff/pending still held a hold row that covered nothing, which run-16
removed. The project's clock check fails on the register skew at SS (47.2
ps against the plan's 30 ps), so `make signoff` exits non-zero; its other
checks pass, and each fault case fails as it must.

Open items are in `signoff/pending`. Where the project's own checks stand in for something
that `signoff` does not judge (scan chains, four-state reset, keep-out,
pins, utilization, Vt mix, clock skew and macro lead), `make signoff` runs
them after the command. The DRC deck samples 160 of the die's 800 windows
in each run; the others are unchecked. `.ci/run` took about 14 minutes on 8
threads from a clean checkout before the four-state simulation (about 30 s)
was added to it.
