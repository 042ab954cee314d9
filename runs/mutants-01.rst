.. ==========================================================================
.. mutants-01.rst  Mutant baseline failure and its cause
.. ==========================================================================

===========================================
Run mutants-01: the mutant baseline fails
===========================================

The sign-off's mutant check first runs the bench with no mutant on the RTL
as Yosys reads it. On commit 56f2918 that baseline failed 11 of the 12 runs
while the same RTL passed in both simulators::

    error run: with no mutant on, run test=workload,seed=1 of winterset_tb does not pass on the RTL as Yosys reads it:
    BENCH FAIL 20 errors, after: ERROR at core cycle 2461: segment 0 record 0 word 0: 0xf7401046, expected 0xf8401046

A probe bound into the top showed the first difference at the first
write-back: the contexts were equal, but samples 1 and 2 of every window word
were zero. The segment writer stored a sample with
``partial_q[lane_pos*16 +: 16] <= in_data``. Yosys writes this as a
part-select at a negative start, which Verilator takes as 0; the one
SELRANGE warning of the build names the line. The write now uses a case
with constant selects, and both readings agree.

The figures before and after are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Baseline runs passing on the Yosys reading
     - 1 of 12
     - 12 of 12
   * - Mutants caught, over all modules
     - not drawn
     - 28 of 30 (93.3%)
   * - Mutants caught, control logic
     - not drawn
     - 15 of 20 (75%)

The run after the fix took 1,423 s with two cores. Its seven survivors are
being answered with better tests; none was answered by a change to the RTL.
