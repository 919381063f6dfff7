.. ===========================================================================
.. m01_static_function.rst  Mutant run, static function in the RTL
.. ===========================================================================

===================================================
Mutant run m1: the RTL as the mutant reader sees it
===================================================

The first mutant run of the top stopped before any mutant was drawn,
because the bench failed on the unmutated RTL as the sign-off command's
front end reads it::

   error run: with no mutant on, run case=long,workload of sova_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL at 156358.100 ns: 0 blocks
   left, expected 24

The bench passed on the same RTL in Verilator. Each partition submodule was
translated alone through that front end and run in the partition test with
the others as written. Only the soft-output unit failed, and a lockstep
run of both versions inside one engine showed its read-out address stuck
at word 0. The unit's ``address`` function was static, and the front end
had given the function's ``word`` argument a register of its own, written
by the three clocked processes that called the function, so that the
read-out counter and the merge address shared one register.

Every function in the RTL is now declared ``automatic``. The soft-output
unit as the front end reads it then passes the engine test (26 passed, 0
failed, where it had failed all 26).
