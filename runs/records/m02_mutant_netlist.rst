.. ===========================================================================
.. m02_mutant_netlist.rst  Mutant runs, bench fails on the mutant netlist
.. ===========================================================================

=======================================================
Mutant runs m2 to m4: variable part-selects on the left
=======================================================

After the static functions were made automatic (record m1), the mutant
runs at both levels still stopped before drawing a mutant. The bench failed
on the RTL as the mutant front end reads it, with no mutant selected::

   error run: with no mutant on, run case=long,workload of sova_tb does not
   pass on the RTL as Yosys reads it: BENCH FAIL at 10020.276 ns: block 0
   bm_error 1, model 0

The partition test (``tests/chan/run.sh``, ENGINES 4) placed the fault. It
passed on the RTL, on each partition unit translated alone, and on the
whole partition translated and written out with the front end's own
writer, but failed on the check's netlist (``mutated.v``, mutant select
tied to none): 104 passed, 18 failed, with 512 lost beats in a clean case.
Rebuilding that netlist from the check's design with one more mapping pass
at a time showed that mapping the ``$shiftx`` cells alone made it pass.

Two lines of the crossing's rx side wrote the unit tags through a variable
part-select on the left (``tag_block[32*wr_ptr +: 32] <= word_block``). The
front end turns such a write into a shift whose offset can be negative, and
the netlist writer prints it as a read that starts below bit 0. The
language standard reads the bits outside the vector as x. Verilator 5.046
instead puts the vector at bit 0 (its SELRANGE warning, which the check's
build turns off), so only unit 0's tag was ever stored, and the scheduler
saw gaps. A four-line example shows the same difference between Verilator
and Icarus on that netlist.

The RTL now writes each field through constant part-selects in a loop over
the units, which means the same in every reader. The decoder's flag word
and column erasure fields had the same form and were rewritten alike. The
figures before and after are given in the following table.

=====================================================  ===========  ==========
Check                                                  Before       After
=====================================================  ===========  ==========
Partition test on the check's netlist (ENGINES 4)      104 / 18     122 / 0
Partition mutant check, bench with no mutant on        fails        passes
Partition mutants caught, all (bar 85%)                not drawn    20 of 30
Partition mutants caught, control logic (bar 70%)      not drawn    11 of 20
Top mutants caught, all (bar 85%)                      not drawn    24 of 30
Top mutants caught, control logic (bar 70%)            not drawn    11 of 20
=====================================================  ===========  ==========

The partition's survivors sit mostly in segment ends, lost windows, rx
reset and run-stop handling, which the partition test exercises but the
top-level bench, the only bench the check counts, reaches seldom. They
need bench runs that reach those cases, and stand in ``signoff/pending``
until then.
