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

<img src="runs/images/placed.png" width="260" alt="placed layout">

The design is **not signed off**. It is placed within its placed-timing
target; the clock tree and global routing have run, detailed routing has
not completed.
The specification is `doc/specification.rst`, the port-level reference is
`doc/interface.rst`, and the review findings are in `doc/design_review.rst`.

## Targets and results

Each figure names the run that made it (`runs/`) and the commit it ran on.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 925.9 ps at SS with 28 ps setup uncertainty and 5% OCV | placed WNS -2.0 ps, TNS -0.005 ns (target after placement: -46 ps) | run-07, 0e27259 |
| Sustained lookup rate | at most 4.0 cycles per lookup | 4.00 (bench run workload, round trips 8 to 1,000) | signoff bench, 50a4d17 |
| Rate at a 1,023-cycle round trip | one lookup per four cycles | 4.02 (bench run rt1023), open | signoff bench, 50a4d17 |
| Response register to result port | at most 6 cycles | 5 cycles (6 with four comparators), checked at the ports in every bench run | signoff bench, 50a4d17 |
| Bench, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 11 of 11 runs pass; 99.7% lines, 99.2% branches; 29 of 30 and 20 of 20 mutants caught | signoff function checks, 0e27259 |
| Cells | about 50,000 planned | about 74,000 standard cells after synthesis, 74,150 placed | run-07, 0e27259 |
| SLVT share | at most 25% (plan: 15%) | 0.1% after placement | run-07, 0e27259 |
| Utilization | 52% on the routed design | 50.4% placed and legalized, routed not yet measured | run-04, 6214ce0 |
| Outline | about 1.3:1, taller than wide | core 242.35 x 314.82 um (1.30) | run-04, 6214ce0 |
| Static IR drop | 3% per rail | not analysed yet | |
| Revision B | 1.125 GHz by timing ECO | not started | |

## Tools

The project needs these installed tools: the `signoff` command (the sign-off
checks; only its SIGNOFF PASS verdict signs the block off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang reader,
Verilator 5, KLayout, the ASAP7 PDK, and `rumur` (Debian package) for the
protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command of `.ci/run`: lock, design, bench, coverage and mutants through `signoff`, the flow through global placement with its checks, the floorplan check and the early sign-off run |
| `make bench` | the bench on the RTL, as sign-off runs it |
| `make bench-sc4` | the whole bench on a copy of the top with four slot comparators |
| `make model` | the two protocol models (outside CI) |
| `make synth floorplan place` | the physical flow stages, each saving its database under `build/flow/` |
| `make check-floorplan` | the project's floorplan check on the placed database |
| `make early` | `signoff run --early` on the placed database |

`build/` may be a link to a cache folder. Stages rebuild when the content of
their inputs changes.

## Status

Open items stand in `signoff/pending` with their figures and causes. The
back-end stages after placement (scan stitching, clock tree, global and
detailed routing, fill, GDS) are written and have run through global routing
(runs 05 and 06); no routed database, GDS or full sign-off run is recorded
yet. `.ci/run` takes about 14 minutes on 8 threads from a clean checkout. 
