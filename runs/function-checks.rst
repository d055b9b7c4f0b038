..
   =============================================================================
   function-checks.rst
   Sign-off function checks on the RTL
   =============================================================================

###########################
Sign-off function checks
###########################

``signoff run signoff/natrolite_hpe.toml --only lock,design,bench,mutants,coverage``
ran on commit a4897be (8 comparators, the eleven bench runs of design.json at
their default seed). Its lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 52 s
   PASS  coverage     3 of 3 items passed, 55 s
   PASS  mutants      2 of 2 items passed, 203 s
         note: survivor 23 (all): rtl/hpe_join.sv:200: the value after 'if (valid_r3) begin' stuck at 0, in the logic of u_join.join_hopscotch
         note: survivor 97 (control): rtl/hpe_result.sv:106: u_context.result_space stuck at 0
   figures: bench_cycles_per_lookup=4 bench_rt1023_cycles_per_lookup=4.02
   SIGNOFF PARTIAL natrolite_hpe (not signed off): 5 passed

The figures in its report: lines 99.7%, branches 99.2%, mutants caught 96.7%
of 30 over all modules and 95% of 20 in control logic, 8.9 s of simulation for
all eleven runs.

The two survivors each show a gap in the bench. The hopscotch flag stuck at
zero ignores the hop map, and no table image held a valid matching key in a
home or successor slot whose hop bit is clear. ``result_space`` stuck at zero
releases every context at the join's outcome instead of at R0, which changes
only how soon a context is reused, and the reuse test's bound was loose. Both
get tests of their own.

``make bench-sc4`` ran the same eleven runs on a copy of the top with four
slot comparators: all pass. The bench's ``reset_apb`` run fails with
``+seed=6`` (listed in signoff/pending); seeds 1 to 5 and 7 to 12 pass.

The same checks ran again on commit 0e27259, after the two new tests and the
key-store queue change: all five pass, lines 99.7%, branches 99.2%, mutants
caught 96.7% of 30 and 100% of 20 in control logic. One survivor is left:

.. code-block:: text

   note: survivor 25 (all): rtl/hpe_join.sv:200: the value after 'if (valid_r3) begin' stuck at 0, in the logic of u_join.join_hopscotch

That register feeds only the hopscotch bit of the record that an overflow
read writes, and an overflow bucket matches on valid bit and key alone, so
no port can show the change. It stays listed here as a survivor that no
test reaches.

After gate-level simulation found the bench judging ``apb_pready`` at the
first ``pclk`` edge of the power-up reset (run 09), the APB side's reset
check waits for its first reset to end, as the core side's does. The checks
ran again on commit 6d05151: bench, coverage (lines 99.7%, branches 99.2%)
and mutants pass, with 28 of 30 caught over all modules and 20 of 20 in
control logic. Gate simulation then passed all 22 runs on the synthesized
and globally routed netlists. The redrawn set holds a second survivor:

.. code-block:: text

   note: survivor 21 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_bucket_store.macro_write (Yosys's $memwr_v2, pin ADDR, bit 0 of 2)

The write of bank 1, lane 2's write enable lands in bank 0's entry, so bank
1, lane 2 keeps its start value. From a start of ones that macro writes on
every access. The macros read before they write, and every join read of a
row follows writes of all four lanes of that row for the same lookup, so
the stray writes change only rows that are rewritten before their next read,
and no port shows them. From a start of zeros the lane is never written,
and the workload run fails (``+verilator+rand+reset+0``, first mismatch at
cycle 2,368), but the mutant runs start from ones. The
survivor stays listed. A test that reads a row twice between writes would
catch it, and the design never does that.

A bench run that starts the macros from zeros was tried against this
survivor, on commit 28d9f88 with a patch that was not landed. The macro
models cleared every row at time zero under ``+macro_fill=zero``, and the
workload was added to the bench runs with that plusarg. The new run passed
from starts of ones, zeros and random values, and the partial sign-off run
(lock, design, bench, coverage and mutants) passed, but survivor 21 was not
caught. Its lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 283 s
         note: survivor 21 (all): bit 0 of a constant inverted in 'memwr_v2', in the logic of u_bucket_store.macro_write (Yosys's $memwr_v2, pin ADDR, bit 0 of 2)
         note: survivor 25 (all): rtl/hpe_join.sv:200: the value after 'if (valid_r3) begin' stuck at 0, in the logic of u_join.join_hopscotch
   figures: bench_cycles_per_lookup=3.998 bench_rt1023_cycles_per_lookup=4.016

The mutant does not depend on the macros' contents. It stores bank 1, lane
2's write enable into bank 0's entry, so the register ``macro_write[1][2]``
is never written and keeps its start value, and that register has no reset.
The workload run on the mutant gave the results below.

===============  ====================  ====================================
Simulator start  ``+macro_fill=zero``  Result
===============  ====================  ====================================
ones             given                 passes
ones             not given             passes
zeros            given                 fails, first mismatch at cycle 2,368
zeros            not given             fails, first mismatch at cycle 2,368
===============  ====================  ====================================

The mutant runs start every register from ones, and the bench cannot clear
a register inside the design. A bench run that set the simulator's own start
value would override the sign-off command's setting for its mutant runs, and
the project does not do that. The fill run caught no mutant and added no
coverage, so it was not landed, and survivor 21 stays listed with this
reason.
