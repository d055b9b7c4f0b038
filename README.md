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
slot. It is one flat block, `natrolite_hpe`, in the ASAP7 PDK at 1.08 GHz
(revision A), 1.125 GHz (revision B) and 1.2 GHz (revision C), with 16
`fakeram7_64x256` bucket macros and two `fakeram_256x128` key and record
macros.

<img src="runs/images/run19_routed.png" width="260" alt="routed layout">

Revision B runs the same block at 1.125 GHz. It is a timing ECO on revision
A's routed database (`eco/`), with the RTL, netlist function, outline, pins,
macros, power grid and clock tree unchanged, and it has its own sign-off
configuration, `signoff/natrolite_hpe_revb.toml`. Revision C is the 1.2 GHz
grade, made the same way on the same database (`eco/revc.mk`,
`signoff/natrolite_hpe_revc.toml`). It meets its clock, and like revisions A
and B it is open only on the rate at a 1,023-cycle round trip (below).

Release 1.1 is commit 58e3aba (tag `release-1.1`), with all three
revisions. Its release run (runs 25 to 27, record "Runs 25 to 27: release
1.1 from a clean checkout") built every stage with `make signoff` from a
clean checkout of commit 4637135, then ran `make release` in the same
checkout at commit 58e3aba, which changes only how the sign-off runs are
scheduled (below). Release 1.0 is commit eaf1187 (tag `release-1.0`), with
revisions A and B (runs 19 and 20). Revisions A and B are the same in both
releases, line for line.

No revision is signed off. The block is signed off when a whole `signoff`
run gives SIGNOFF PASS and the project's checks pass. In release 1.1,
`signoff run --release` failed in all three configurations on one item
alone, the lookup rate at a 1,023-cycle round trip, 4.016 cycles a lookup
against 4.0, which no design with registered request and response ports
reaches (the specification's section 2.4 derives this), so it stays listed
in `signoff/pending`. Every other check passed: SIGNOFF FAIL with 28 checks passed in revision
A (run-25) and 29 in revisions B and C (runs 26 and 27). The
project's checks of all three revisions passed, and each of their fault
cases failed as it must. The RTL is frozen at commit 0e27259, and the outline is fixed (core
241.92 by 314.28 um). The specification is `doc/specification.rst`, the
port-level reference is `doc/interface.rst`, the integration notes with the
hand-off views are `doc/integration.rst`, and the review findings are in
`doc/design_review.rst`.

## Targets and results

Each figure names the run that made it (`runs/`) and its commit. Timing is
the extracted routed database at the slow (SS), typical (TT) and fast (FF)
corners, from sign-off's own runs.

| Target | Specification | Revision A (1.08 GHz) | Revision B (1.125 GHz) | Revision C (1.2 GHz) |
|---|---|---|---|---|
| Setup | slack at least 0 at SS; 925.9 ps and 28 ps uncertainty (A), 888.9 ps and 27 ps (B), 833.3 ps and 27 ps (C); 5% OCV | +33.6 ps at SS, +167.2 at TT, +212.2 at FF, both modes | +10.2 ps at SS, +149.1 at TT, +194.2 at FF, both modes | +0.0 ps at SS, +126.2 at TT, +164.7 at FF; shift +4584.4 at SS |
| Hold | slack at least 0 at SS, TT and FF, both modes | +2.7 ps at SS, +6.1 at TT, +4.5 at FF | +2.7 ps at SS, +6.1 at TT, +4.5 at FF | +1.7 ps at SS, +5.6 at TT, +5.0 at FF |
| Register skew | 30 ps at SS (plan) | 27.8 ps at SS, 29.2 ps at FF, both modes | 27.8 ps at SS (tree unchanged) | 28.0 ps at SS (tree unchanged, signal wires routed again) |
| Macro clock lead | at least 50 ps at FF, no hold cells at macro inputs (plan) | 62.3 ps or more, 0 hold cells at macro inputs | 63.0 ps or more, 0 hold cells at macro inputs | 62.3 ps or more, 0 hold cells at macro inputs |
| Power at SS (bench run workload) | no limit (the drop takes 1.5 mW per bucket macro and 2.5 mW per key or record macro) | 119.85 mW: standard cells 35.81 mW, macros 84.04 mW (55.04 mW from their Liberty plus the 29 mW specified) | 123.51 mW: standard cells 37.27 mW, macros 86.24 mW (57.24 mW plus 29 mW) | 129.85 mW: standard cells 40.00 mW, macros 89.85 mW (60.85 mW plus 29 mW) |
| Static IR drop | 3% per rail at SS | 1.55% on VDD, 2.08% on VSS at 119.9 mW, macros counted twice | 1.61% on VDD, 2.15% on VSS at 123.5 mW, macros counted twice | 1.70% on VDD, 2.27% on VSS at 129.9 mW, macros counted twice |
| Sustained lookup rate | at most 4.0 cycles per lookup | 3.998 (bench run workload) | 3.998 | 3.998 |
| Rate at a 1,023-cycle round trip | one lookup per four cycles | 4.016 (bench run rt1023), open | 4.016, open | 4.016, open |
| Response register to result port | at most 6 cycles | 5 cycles (6 with four comparators), checked in every bench run | unchanged | unchanged |
| Bench, gate simulation, coverage, mutants | every run passes; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 15 bench items, 22 of 22 gate-level runs, coverage and mutants pass | the same | the same |
| Cells | about 50,000 planned | 79,157 placed standard cells without taps (73,411 after synthesis) | 18 cells swapped (0.02%), at most 4% | 4,412 cells resized (5.6%): 4,400 Vt swaps and 12 larger drives; none added or removed |
| SLVT share | at most 25% (plan: 15%) | 1.2% | 1.3% | 6.8% |
| Utilization | 52% on the routed design | 51.5% (project layout check) | 51.5% | 51.5% |
| Outline | about 1.3:1, die at most 77,300 um2 | die 244.08 x 316.44 um (77,237 um2) | unchanged | unchanged |
| Routing | no DRC marker, signals on M7 and below | 0 router markers; DRC deck clean in its sampled windows (160 of 800); LVS passes | 0 router markers; DRC deck clean in its sampled windows (160 of 800); LVS passes | 0 router markers; DRC deck clean in its sampled windows (160 of 800); LVS passes |

The figures are from the release run of release 1.1: revision A's from
run-25, revision B's from run-26 and revision C's from run-27. They equal
those of runs 19, 20 and 24, since run-25 repeats run-19 (and run-17), run-26
repeats run-20 and run-27 repeats run-23 line for line in their final
layouts, netlists and extractions.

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
| `make signoff` | all three revisions to GDS (the ECO rounds first and alone), `signoff run` whole on each configuration (revision C alone, then revisions A and B side by side, each wave once the memory is free, on pinned thread counts), the hand-off views with their read-back and model comparison, each round of revision C's checks, and the project's checks of each revision with their fault cases; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` in the same runs |
| `make release` | `signoff run --release` on the three configurations, on the databases of the last `make signoff`, in the same waves |
| `make signoff-runs` | the whole sign-off runs alone on databases already built; `SIGNOFF_WAVES` picks them (`CONFIG:OUT:THREADS`, joined by `+` within a wave) |
| `make final` | revision A to the final database, netlist, parasitics and GDS under `build/flow/final/` |
| `make revb` | revision A, then revision B's ECO rounds (`eco/`), each with fill, extraction and GDS; revision B's views end in `build/flow/revb/final/` |
| `make revc` | revision A, then revision C's ECO rounds (`eco/revc.mk`: Vt swap, upsizing with every signal net routed again, capture-register swap), each with fill, extraction and GDS; revision C's views end in `build/flow/revc/final/` |
| `make revc-round-checks1` (2, 3) | one round of revision C: its equivalence and frozen structure by `signoff run --only equiv,frozen`, path reports of both modes (setup at SS, hold at SS, TT and FF) on its own extraction, and `check-revc` against revision A |
| `make views` | each revision's abstract LEF, SS, TT and FF timing models, netlists with and without supply pins, SPEF by corner, constraints of both modes and GDS under `build/views/`, then `make views-check` |
| `make views-check` | reads every view back (LEF and Liberty in OpenROAD, both netlists linked, each SPEF and SDC read onto the netlist, the GDS in KLayout); `views-check-fault` must fail on a truncated LEF and on a constraint naming a missing port |
| `make views-compare` | each revision's SS timing model in a one-instance wrapper against flat timing of its final database, worst slack by interface |
| `make path-reports PATH_REVISION=reva` | worst setup paths at SS, hold paths at FF (other corners and checks by `PATH_RUNS`), failing endpoints by unit and slack bands, the worst paths split into cell and wire delay, from a sign-off run's extraction (`revb` and `revc` for revisions B's and C's constraints) |
| `make bench` | the bench on the RTL, as sign-off runs it |
| `make bench-sc4` | the whole bench on a copy of the top with four slot comparators |
| `make model` | the two protocol models (outside CI) |
| `make check-layout check-clocks check-scan check-scan-shift check-xprop check-floorplan` | the project's own checks; each has a `-fault` twin that must fail |
| `make check-revb check-revb-clocks` | revision B against revision A: touched instances, SLVT share, power grid on every layer, keep-out, register skew and macro lead; `check-revb-fault` must fail |
| `make check-revc check-revc-clocks check-revc-scan` | revision C against revision A: touched instances by kind with no register or clock-tree cell added or removed, macros and their places, SLVT share, power grid on every layer, keep-out, register skew, macro lead and the scan chains; each has a `-fault` twin that must fail |
| `make shift-timing` | setup and hold in mode `shift` on the final database |
| `make signoff-record` | a whole sign-off run that renews `runs/signoff.csv` |

`build/` may be a link to a cache folder. Stages rebuild when the content of
their inputs changes. A whole rebuild of revision A to GDS takes about 95 minutes on 8
threads, revision B's rounds about 13 minutes and revision C's about 85,
and detailed routing needs about 41 GB of memory. In the release run of
release 1.1, the stages up to revision C's last round took 3 h 6 min, two
whole sign-off runs side by side on 5 threads 66 minutes, and the views and
project checks 85 minutes. Revision C's release run alone on 10 threads
took 54 minutes, and revisions A's and B's side by side on 7 threads
61 minutes. Two whole runs side by side held up to 36 GB; three ran out of
memory, so `make signoff` and `make release` run them in waves.

## Status

Release 1.1 (commit 58e3aba), for each revision:

| | Revision A (run-25) | Revision B (run-26) | Revision C (run-27) |
|---|---|---|---|
| `signoff run`, whole, in `make signoff` | killed for memory after 8 checks had passed, no verdict | SIGNOFF FAIL, 27 passed, failed: rtl on 5 threads (below), open: goals (rate at a 1,023-cycle round trip) | SIGNOFF FAIL, 27 passed, failed: rtl on 5 threads, open: the same goal |
| `signoff run --release` | SIGNOFF FAIL, 28 passed, failed: goals (the same item) | SIGNOFF FAIL, 29 passed, failed: goals (the same item) | SIGNOFF FAIL, 29 passed, failed: goals (the same item) |
| Project checks and fault cases | all pass; every fault case fails as it must | all pass; the fault case fails as it must | all pass, each round of revision C too; every fault case fails as it must |
| Hand-off views | written, read back and compared | written, read back and compared | written, read back and compared |
| Signed off | no | no | no |

Release 1.0 (commit eaf1187) gave the same verdicts for revisions A and B:
whole runs SIGNOFF OPEN on the same goal (27 and 28 passed) and release
runs SIGNOFF FAIL on it alone (28 and 29 passed).

Closed in all three revisions: setup and hold at every corner in both modes,
the register skew and the macros' lead, the static drop, the routing, DRC in
the sampled windows, LVS, equivalence, the bench on RTL and netlists,
coverage and mutants, and the project's own checks.

Open:

- tool: the sign-off command's rtl check followed its thread count. On 5
  threads, revisions B's and C's whole runs in release 1.1's `make signoff`
  left one register more undecided, read the RTL a second time optimised,
  and failed on start-state differences at the request address in cycle
  0. The same netlists passed on 7 threads (revisions A and B, release
  runs 25 and 26 and release 1.0) and on 10 (revision C, runs 24 and 27).
  The Makefile pins the passing counts; the command is not changed, and a
  run on another thread count may fail the check again with the design
  unchanged.
- Revision A has no whole sign-off run in release 1.1, since the kernel
  killed it for memory; its release run ran every check.
- Revision C meets setup at SS by 0.006 ps, so it has no margin, and its
  hold at SS is +1.7 ps.
- The lookup rate at a 1,023-cycle round trip, 4.016 against 4.0, in all three
  revisions (`signoff/pending`). No design with registered ports can meet
  it, and the locked goal's comment calls the run a constant 1,023-cycle
  round trip, though each lookup's second read takes 1,024 cycles there.
- The DRC deck samples 160 of the die's 800 windows in each run. Six more
  draws on revision A (`--seed` 2 to 7) passed after the release run, but
  the number of distinct windows covered is not known, and the rest are
  unchecked.
- The timing models are optimistic against flat timing, by up to 19 ps of
  setup and 57 ps of hold at the inputs (`make views-compare`, record of
  the release run), because `write_timing_model` leaves out the OCV
  derates. The integration notes give the margins to keep, or the chip
  times the block's ports flat from the netlist and SPEF views.
- Mutant survivors 21 and 25 stay listed in the function-check record with
  their reasons.
- The macros have typical-only timing and power, so every figure through
  them is an estimate. Sign-off adds the specified 1.5 and 2.5 mW per macro
  (29 mW for the 18) to the power of the macros' own Liberty, which charges
  about 2.9 mW a macro at 1.08 GHz on the clock pin alone. The macros are
  therefore counted twice in the power and in the static drop, so both are
  estimates on the safe side (the specification's section 9).

RTL freeze: the RTL is frozen at commit 0e27259, and any change from here
needs its reason from a report, a review or a failing test. The outline is
fixed in `flow/floorplan.tcl` from the first routed pass.

Where the project's own checks stand in for something that `signoff` does
not judge (scan chains, four-state reset, keep-out, pins, utilization, Vt
mix, clock skew and macro lead, and revisions B's and C's touched cells,
grid, macros and keep-out against revision A), `make signoff` runs them after
the command. `.ci/run` took about 14 minutes on 12 threads from a clean
checkout of commit 6602742, with an empty HOME, and passed.
