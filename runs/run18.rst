Run 18: the search's choice and signs apart in synthesis, from an empty build folder
===================================================================================

Run 18 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an
empty build folder. It started at commit 2aff097 and was moved to commit
0e6f00e before the tree stage ran; the two commits have the same tree but
for the tree stage's new repeaters (commit 044ef78), so no stage ran on
other inputs than those of commit 0e6f00e. The repair stage's thread count
went from eight to twelve at commit 9300c17 while the ECO ran, which changes
no stage input. A run of this flow from an empty folder takes longer than
one working session, so it continues from the last saved stage, as run 16
did.

Cause
-----

Run 17 ended 4.1 ps short at the start search's corner registers. Its worst
path spent 639 ps in the quadrant tests and 339 ps in a chain of 13 buffers
that carried the quadrant choice to the base and corner registers of all
three edges, 369 registers for each bit of the choice.

Fix
---

Each edge now has its own choice (``rtl/tbn_binner_search_choice.sv``),
and the square's origin one more, each an instance that synthesis keeps, so
that each net drives the 123 registers of one edge and axis. The next
level's box flags are formed for both halves from registers, so that the
choice only selects between them.

The first synthesis of that change (commit 23cef66) folded the quadrant
tests into the selects around them. The worst path at placement held nine
MAJ cells and three OR4 and OA211 pairs in series between the corner select
and the sign, and repair after placement ended at -93.1 ps (TNS -43,030 ps
on 975 endpoints), against -35.1 ps in run 16. Each sign is now an instance
of ``rtl/tbn_binner_search_sign.sv`` with the nodes of its carry tree kept
as nets, so that the tree maps one gate a level.

.. list-table:: Repair after placement, SS, ideal clocks
   :header-rows: 1

   * - netlist
     - synthesized cells
     - WNS (ps)
     - TNS (ps)
   * - run 16 (commit ea88501)
     - 149,135
     - -35.1
     - -186
   * - per-edge choice alone (commit 23cef66)
     - 149,307
     - -93.1
     - -43,030
   * - with sign modules, tree nodes free (commit 031cf9e, a trial in its own folder)
     - 148,863
     - -21.2
     - -21
   * - with sign modules, tree nodes kept (run 18, commit 0e6f00e)
     - 149,748
     - -8.1
     - -8

The cell count is 252 under the size check's 150,000. The binner unit bench
passes at two, four and eight lanes with its one listed miss, and the
sign-off command's lock, design, bench, coverage and mutants checks pass on
the new RTL (28 of 30 mutants caught, the same two survivors).

Up to global routing
--------------------

At SS:

.. list-table::
   :header-rows: 1

   * - stage
     - run 18
     - run 16
   * - repair after placement, ideal clocks
     - -8.1 ps, TNS -8 ps
     - -35.1 ps, TNS -186 ps
   * - clock tree, placement parasitics
     - skew 46.8 ps, insertion 410.8 ps
     - skew 52.4 ps, insertion 407.5 ps
   * - repair after the tree
     - setup -60.0 ps, TNS -611 ps, hold +4.3 ps
     - setup -48.9 ps, TNS -807 ps, hold +3.7 ps
   * - global routing and its repair
     - setup -64.0 ps, TNS -219 ps, hold -23.6 ps
     - setup -15.4 ps, TNS -27 ps, hold -11.0 ps

After the tree the search's level loop no longer binds. At global routing
every failing endpoint is a high bit of edge 1's value register in the
walker (``u_binner/g_edge[1].u_edge/value[34]`` to ``value[40]``), from
one launch register, ``u_binner/u_search/base[124]``: the search's start
value, a carry-save sum and a 41-bit add of about 30 cells, about 980 ps. The
launch register's clock passes the search's gate and arrives at 430.9 ps,
the capture register's at 367.8 ps, so the tree costs the path 63 ps. The
next endpoint of any other start reads +4.6 ps.

After detailed routing
----------------------

Detailed routing took 47 minutes at twelve threads and left no router
marker. On the ECO stage's extraction of those wires, at SS, setup reads
-66.1 ps (TNS -932 ps, 77 endpoints) and hold -19.0 ps on 86 endpoints
(run 16: -49.3 ps and -10.7 ps). The failing setup endpoints fall in three
families:

.. list-table::
   :header-rows: 1

   * - launch register
     - endpoints
     - worst (ps)
   * - ``u_binner/u_search/base[124]``
     - edge 1's ``value[34]`` to ``value[40]`` in the walker
     - -66.1
   * - ``u_binner/u_search/level[2]``
     - ``value`` and ``row_value`` bits of edges 0 and 2
     - -23.0
   * - ``u_binner/u_search/rising[4]``
     - ``base`` and ``corner_near`` bits of the search
     - -8.0

The clock tree check (``scripts/clock_tree_check.tcl``) on the same
database and parasitics reads, at SS, a skew of 62.3 ps, a mean insertion of
379.7 ps and no tree pin over the 60 ps limit (52.6 ps at worst), against
71.6 ps, 381.1 ps and two pins over in run 17's final database.

After the routed ECO
--------------------

The ECO stage repaired 77 setup and 86 hold endpoints on its estimate and
routed 4,828 nets again. On its extraction setup reads -118.5 ps on 9
endpoints (TNS -625 ps), all from ``u_binner/u_search/base[124]`` into edge
1's value bits, and hold -8.7 ps at FF on 2 (run 16: -56.0 ps on 270
endpoints). The path spends 1,155 ps from the launch register's output to
the capture register's input in about 30 cells, every one of them SL: the
carry-save sums and the 41-bit add form one ripple-like chain of MAJ, AO
and OA cells, while the same sum of edges 0 and 2 meets timing. The ECO's
repair did not change a cell of it.

Synthesis maps the add inside the search's own module, and ABC, whose
delay target is the whole 1,250 ps period, folds it into that chain. Alone,
with the flow's script and dont-use list, the carry-save sums and the add
map in 18 gates. Two candidates were synthesized in their own build folders
to weigh the add in a module of its own against the size check:

.. list-table::
   :header-rows: 1

   * - candidate
     - synthesized cells
   * - the add in a module, sign tree nodes kept
     - 150,304 (over the size check's 150,000)
   * - the add in a module, sign tree nodes free
     - 149,419

The repair stage's repair, on its estimate, took the path from -117.5 ps to
-54.6 ps before routing again.

The repair stage's detailed routing (twelve threads) was at 36 violations
in its ninth iteration after 52 minutes when run 18 was stopped, since run
19 (``runs/run19.rst``) had taken its place with the add in a module of its
own. The swap, shift-mode and fill stages and the sign-off command did not
run on run 18, and no sign-off figure comes from it.
