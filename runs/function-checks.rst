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
