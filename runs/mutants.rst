Mutant survivors
================

The mutant check of the sign-off draws one-bit changes from the RTL as Yosys
reads it and runs the top-level testbench on each of them. The draw depends on
the RTL only. On the present RTL, sign-off 1.6d caught 28 of 30 mutants in the
set ``all`` and 19 of 20 in the set ``control``, with three survivors. One of
them is now caught by a new test case. The other two cannot change any port
behaviour that the interface fixes, for the reasons given below. The RTL was
not changed.

.. list-table:: Survivors of the present draw
   :header-rows: 1

   * - Survivor
     - Place
     - Mutation
     - Answer
   * - 13
     - ``rtl/tbn_fp_mul.sv:29``
     - ``b[22:0] != 23'd0`` inverted in ``u_project.u_normal_x.nan_b``
     - not visible at the ports
   * - 23
     - ``rtl/tbn_list_writer.sv:161``
     - bit 2 of the constant in ``turn <= 3'd0;`` inverted
     - changes only an order of writes that is free
   * - 106
     - ``rtl/tbn_binner_search.sv:281``
     - ``prepare`` stuck at 1 as the condition of ``if (prepare)``, in the
       logic of ``u_binner.u_search.saturated``
     - caught by the case ``search_wait`` in the run
       ``test=random +seed=4 +cases=tests/cases/search_wait``

Survivor 106, saturation flag of the start search
-------------------------------------------------

``saturated`` marks an edge whose V, its value at the box's first tile in
walker units, lies outside -2^34 to 2^34 - 1. The quadrant tests and the upper
pair test ``upper_untouched`` then read V clamped to that range. The flag is
loaded with V in the cycle after the start. With the mutation it is loaded in
every cycle of the search clock from ``held_value``. During the search
``held_value`` holds still, so the search itself is not changed. After the
search a found start waits in ``done`` until the walker is free. While the next
searched triangle waits behind it with its request high, the search clock runs
and ``held_value`` follows that triangle's V, so one cycle later the flag is
the next triangle's.

Only the upper pair test reads the flag after the search. A triangle that
touches a tile can have a saturated edge only with a large positive V, because
a V below -2^34 keeps the edge negative over the whole box. Without its flag
the test reads the low 35 bits of V as a signed value, which is negative for V
from 2^34 to just below 2^35. The upper pair then looks untouched, two lanes
start at the lower pair, and the covered tiles of the upper pair get no entry.
A V of 2^34 is 2^29 px², which needs vertices about 10,000 px outside the
grid. No earlier case had such a triangle with a searched triangle behind it.

The new case ``search_wait`` uses a grid of 16 x 16 tiles of 16 px and a guard
band of 200, so that vertices up to 25,600 px from the grid's centre are
accepted. It holds three groups of three triangles:

* a triangle at pixels (4, 4), (600, 10) and (10, 600), whose walk covers the
  grid in 128 steps,
* a triangle at (-25000, -12000), (25000, -12000) and (128, 20000), with no
  vertex in the grid, that covers all 256 tiles. One edge has V =
  19,225,600,000, 1.12 x 2^34,
* a triangle at (-10, 40), (40, -10) and (-10, -10), with no vertex in the
  grid, whose box is two by two quads and whose V are all below 50,000.

The second triangle's vertices are rotated in each group, so that each of the
three edges holds the large V once. ``make_search_wait`` in the case generator
writes the case with seed 188 and checks these conditions with the model. The
testbench's random test loads a case by the name ``random``, so the case is
the folder ``tests/cases/search_wait/random``, and the new bench run names the
folder with ``+cases``. The run takes 0.1 s.

A scratch copy of the search with a report in every waiting cycle showed the
second triangle of each group waiting for 150, 124 and 216 cycles with the
third one's request high. With the mutation the flag fell from 1 to 0 two
cycles after the wait began, and the start was taken with ``upper_untouched``
high in all three groups. The mutation was made by hand in a scratch copy of
the RTL under ``build/``, which loads ``saturated`` outside the ``if
(prepare)`` and leaves ``value`` under it.

.. list-table:: The 12 bench runs on the RTL and on the mutated copy
   :header-rows: 1

   * - RTL
     - Result
     - Report
   * - as designed
     - pass
     - all 12 runs pass
   * - ``saturated`` loaded in every search cycle
     - FAIL
     - ``search_wait``: ``memory differs, 142 wrong, 8 missing, 0 extra of
       1998 places``, ``ENTRY_COUNT reads 00000603, expected 00000609``,
       ``HEAP_NEXT is 00000e00, expected 00000e10``

The other eleven runs pass on the mutated copy. The six missing entries are
tiles (0, 0) and (1, 0) of each group's second triangle.

Survivor 13, NaN test of the x projection multiplier
----------------------------------------------------

This is the mutation of survivor 12 of the earlier draw. The multiplier gained
a ``scan_en`` port, which moved the line down by one. The instance, its inputs
and the setup's choice of used vertices did not change, so the answer of
survivor 12 below still holds: the mutation changes ``nan_b`` only for a b
with an exponent of all ones, b = rcp(w) has that exponent only for a NaN,
zero or subnormal w, and every used vertex has a normal w of at least NEAR_W.
No port can show it.

Survivor 23, arbiter turn after a clip record
---------------------------------------------

``turn`` is the source that the list writer's arbiter looks at first, among
the four list queues (0 to 3) and the clip records (4). After a record word it
is set to 0, so every queue with a waiting word goes before the next record
word. With the mutation it is set to 4. The queues are still served in the
same order, because the record source then comes first but never requests a
queue grant. ``record_ready`` no longer waits for the queues, though, so the
rest of a record's 1 + 2n words leave back to back while list words wait.

This changes only the order of writes and the cycles in which they leave. The
addresses and data of all writes are the same, each write still takes a
credit, and the list words and end word of one pair still leave in order,
because they come from one queue. The Marjoram-TBN interface (section Shared
resources) leaves the order between list words of different pairs, link words,
end words and clip record words free, and forbids an overlap of the lists and
the clip records, so the memory image, the counters and the stops cannot
change. The only bound on a write's timing, in section Rates and latency, is
the 40 cycles to the first list write of an unclipped triangle with nothing
ahead of it. A record can delay a list word by at most its own 2n words, and a
record of a later primitive is written only after that primitive's clipping,
which holds at least one division of 25 cycles. This was argued from the RTL
and not measured. No test was added.

Sign-off after the change
-------------------------

``make bench-signoff SIGNOFF_JOBS=4`` (sign-off 1.6d) reported::

    PASS  bench        16 of 16 items passed, 438 s
    PASS  coverage     3 of 3 items passed, 449 s
    PASS  mutants      2 of 2 items passed, 1070 s
            note: survivor 13 (all): rtl/tbn_fp_mul.sv:29: 'b[22:0] != 23'd0' inverted ...
            note: survivor 23 (all): rtl/tbn_list_writer.sv:161: bit 2 of a constant inverted ...

.. list-table:: Mutants caught in the present draw
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - all modules
     - 28 of 30
     - 28 of 30
   * - control logic
     - 19 of 20
     - 20 of 20

The column before is the sign-off's run on the bench without the new case.
The check proved two other mutants of the control set equivalent. The bench
figures did not move. Survivors 13 and 23 stay in the report, because the
check answers them only with a better test. The whole run took 18 minutes with
four jobs, of which the bench took 438 s.

The new case was written and run for two lanes only. Its sets for four and
eight lanes were not generated or run.

Earlier draw
------------

The record below is that of the earlier RTL. Its draw left survivors 4, 6 and
12. Survivor 6 was caught by the case ``off_grid_corners``, and survivors 4
and 12 cannot change any port under inputs that the interface allows.

Survivor 6, box value of the start search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Sign-off after that change
~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Not checked then
~~~~~~~~~~~~~~~~

The case was written and run for two lanes, the value that the block is built
with. Its sets for four and eight lanes were not generated or run. The case
table of the binner test case guide has no row for ``off_grid_corners`` yet.
