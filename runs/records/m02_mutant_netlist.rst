.. ===========================================================================
.. m02_mutant_netlist.rst  Mutant runs, bench fails on the mutant netlist
.. ===========================================================================

================================================
Mutant runs m2 and m3: no mutant on, bench fails
================================================

After the static functions were made automatic (record m1), the mutant
runs at both levels still stop before drawing a mutant. The bench fails on
the RTL as the mutant front end reads it, with no mutant selected::

   error run: with no mutant on, run case=long,workload of sova_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL at 10020.276 ns: block 0
   bm_error 1, model 0

Eight of the ten bench runs fail the same way at the partition level, and
the silent-partition run passes. The bench passes on the RTL itself.

The following was run to place the difference, on the RTL of commit
d3b2e7f, with the partition test (``tests/chan/run.sh`` at ENGINES 4):

==========================================================  =================
Partition netlist in the test                               Result
==========================================================  =================
RTL                                                         all pass
Each partition unit alone through the front end, the        all pass
rest as RTL (crossing, scheduler, arbiter, lost windows,
every engine unit)
Whole partition through the front end and the command's     64 passed,
own pass list, written out by the front end's writer        0 failed
The mutant netlist of the sign-off run (``mutated.v``),     55 passed,
with the mutant select tied to none                         9 failed
==========================================================  =================

The failing runs report lost beats in a clean case (512 lost) and model
mismatches, so the scheduler sees a gap in the unit tags that the RTL does
not see. A partition netlist written out directly by the front end also
passes, inside the top, the bench run of the r5 case that fails on the
mutant netlist, with Verilator's ``--x-initial unique`` and ``--x-assign
unique`` as the mutant build uses. The difference therefore lies in the translation from
the front end's design to the mutant netlist, which the project does not
write. A register-by-register comparison of the two netlists was started
and is not finished.

Both levels' ``mutants`` items stand in ``signoff/pending`` until the
difference is found. The bench runs themselves pass at both levels.
