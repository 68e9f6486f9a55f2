Mutant survivors
================

The mutant check of the sign-off draws one-bit changes from the RTL as Yosys
reads it and runs the top-level testbench on each of them. Before this record
it passed its bars with three survivors. One of them is now caught by a new
test case. The other two cannot change any port under inputs that the
interface allows, for the reasons given below. The RTL and the mutant draw
were not changed.

.. list-table:: Survivors
   :header-rows: 1

   * - Survivor
     - Place
     - Mutation
     - Answer
   * - 4
     - ``rtl/tbn_fp_div.sv:99``
     - ``accept`` inverted as the load condition of ``u_clipper.u_divide.result_class``
     - not visible at the ports
   * - 6
     - ``rtl/tbn_binner_setup.sv:272``
     - bit 26 of ``u_binner.u_setup.tree_value_far_x`` stuck at 0
     - caught by the case ``off_grid_corners`` in the run ``test=latency``
   * - 12
     - ``rtl/tbn_fp_mul.sv:28``
     - ``b[22:0] != 23'd0`` inverted in ``u_project.u_normal_x.nan_b``
     - not visible at the ports

Survivor 6, box value of the start search
-----------------------------------------

``tree_value_far_x`` is the change of an edge function across the columns of
the clamped box, the x gradient times the columns shifted left by GRID.TILE,
in units of 1/32 px². The start search in ``tbn_binner_search`` adds it to
the origin value and tests an edge that rises in x there when a quadrant
reaches past the box's last quad column. Only triangles with no vertex in the
grid search, so only their rising edges can show the mutation, and only when
the value reaches 2^26 (2^21 px²). Over the searched triangles of the earlier
cases the largest such value was 65,802,240, in the second triangle of
``off_grid``. This is just below 2^26 = 67,108,864, so bit 26 was never set.

The new case ``off_grid_corners`` uses a grid of 64 x 64 tiles of 64 px, the
largest that GRID allows, with BLOCK_ENTRIES at 8. It holds 48 accepted
triangles with no vertex in the grid, 12 at each corner of the grid. Each one
cuts its corner with a long edge and covers 2 to 29 tiles there. The other two
vertices lie up to 8,500 px outside the grid, inside a guard band of 6, so the
box values reach 1.6 x 10^9. In 24 triangles bit 26 of a rising edge's value
is set. At the two right corners the cutting edge is the one that the search
tests at the box's last column, so a lost bit makes a touched quadrant look
untouched, and the walk then starts in another quad or not at all.

``make_off_grid_corners`` in the case generator writes the case with seed 177.
The testbench runs it in ``test=latency`` after ``off_grid_random``, with plain
feeding, and leaves it out of the figure ``off_grid_first_write_cycles``. Its
walk takes 52,840 steps, which is more than the frame budget of 43,016 cycles
that the testbench gave it. The frame budget therefore now adds the walk steps
of ``info.txt``, which raises the budget of every case by its steps and
changes no figure.

The mutation was made by hand in a scratch copy of the RTL under ``build/``,
by clearing bit 26 after the shift.

.. list-table:: ``test=latency`` on the RTL and on the mutated copy
   :header-rows: 1

   * - RTL
     - Result
     - Report
   * - as designed
     - pass, 3.4 s
     - all 11 runs pass
   * - bit 26 cleared
     - FAIL
     - ``off_grid_corners: memory differs, 144 wrong, 58 missing, 8 extra of
       4986 places``, ``ENTRY_COUNT reads 0000028e, expected 000002ae``,
       ``HEAP_NEXT is 00008280, expected 000082b0``

The other ten runs pass on the mutated copy, as they did before the case was
added.

Survivor 4, result class of the divider
---------------------------------------

With this mutation ``result_class`` takes the class of the divider's present
operands in every cycle except the start cycle. The rounding cycle, 25 cycles
after the start, then packs the class of the operands of the cycle before it.
This differs from the class at the start only if ``a`` or ``b`` changed during
the division. They are the clipper's ``scalar_a`` and ``scalar_b``. The
sequencer starts the divider in ``STATE_DIVIDE_START`` only after the FMA
pipeline has emptied, and issues nothing in ``STATE_DIVIDE``, so neither
scalar register is clocked before ``divide_done``. Their clock gates can open
otherwise only through ``scan_en``, which the Marjoram-TBN interface (section
Ports) holds low in functional operation. A ``gpu_rst_n`` during a division
clears ``busy`` and ``rounding``, so that division gives no result.

A scratch copy of the divider compared its operands in every busy cycle with
those taken at the start. All 11 runs passed it, with 1,832 divisions in
``test=clip``, 1,024 in ``test=limits`` and 622 in each random run. The
comparison reported ``divider operands changed while busy`` on a copy of the
clipper that flips bit 0 of the divider's ``a`` while it is busy. The mutation
itself, made by hand in a scratch copy, passed all 11 runs.

Survivor 12, NaN test of the x projection multiplier
----------------------------------------------------

``u_normal_x`` multiplies x by b = rcp(w). The mutation changes ``nan_b`` only
when b has an exponent of all ones, so that a NaN b is no longer taken as NaN
and an infinite b is. The reciprocal has that exponent only for a NaN, zero or
subnormal w. The assembly projects every vertex of every primitive, but the
setup keeps the screen position and the saturation flag only of the vertices
that are used (``start_used`` and ``result_used`` in ``tbn_setup``). A used
vertex belongs to an accepted triangle or an emitted polygon, and both are
finite with w >= NEAR_W (Marjoram-TBN interface, sections Classification and
Clipping). NEAR_W must be above zero, and a subnormal value is taken as zero
(section Arithmetic), so every used w is a normal number with a finite
reciprocal. The mutation, made by hand in a scratch copy that changes only
this instance, passed all 11 runs.

Sign-off after the change
-------------------------

``signoff run signoff/tbn.toml -j 4 --only bench,mutants,coverage`` reported::

    PASS  bench        15 of 15 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  mutants      2 of 2 items passed, 452 s
            note: survivor 4 (all): rtl/tbn_fp_div.sv:99: u_clipper.u_divide.accept inverted ...
            note: survivor 12 (all): rtl/tbn_fp_mul.sv:28: 'b[22:0] != 23'd0' inverted ...

.. list-table:: Mutants caught
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - all modules
     - 27 of 30
     - 28 of 30
   * - control logic
     - 20 of 20
     - 20 of 20

The column before is the same mutant check run on the testbench as it was.
The bench figures did not move. Survivors 4 and 12 stay in the report,
because the check answers them only with a better test.

Not checked
-----------

The case was written and run for two lanes, the value that the block is built
with. Its sets for four and eight lanes were not generated or run. The case
table of the binner test case guide has no row for ``off_grid_corners`` yet.
