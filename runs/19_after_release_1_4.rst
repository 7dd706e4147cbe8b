After release 1.4: CI, the top-layer row and reports of the release builds
==========================================================================

Release 1.4 is commit 444acca. The commits after it change no RTL, constraint or flow script. They fix a race in the make rules that failed CI, add a bench run to ``lapwing16`` (``runs/18_lapwing16_context_survivors.rst``), and record reports that release 1.4 left unrun.

CI and the stamp race
---------------------

CI of the release landing passed 17 of its 18 steps in 269 s. The function sign-off of ``lapwing`` stopped before it started:

::

   mv: cannot stat 'build/cases/inputs.stamp.new': No such file or directory
   make: *** [Makefile:187: build/cases/inputs.stamp] Error 1

CI runs ``make function`` and ``make LEVEL=lapwing16 bench`` side by side, and both rewrite the stamp of the bench stimulus, which is checked on every call. Both wrote the same temporary file, so one make could remove or rename it under the other. Each make now writes a temporary file named by its own shell's process id, in one recipe line, and the rename is atomic (commit 611fd0f). Eight makes of the stamp at once failed 8 times in 24 on the old rule and 0 times in 40 on the new one.

.. list-table::
   :header-rows: 1

   * - Run of ``.ci/run``, fresh clone, empty HOME
     - Steps
     - Time
     - Load beside it
   * - 611fd0f
     - 18 of 18 passed
     - 729 s
     - two routing checks of the sign-off command
   * - 174c999
     - 18 of 18 passed
     - 778 s
     - both whole sign-off runs below

The bench of ``lapwing16`` in the second run took 194 s with its twelve runs (185 s of simulation).

Top-layer row tried again
-------------------------

The routing check was run alone (``--only routing``) with command 1.6d on both release build folders of commit 444acca. It gives the same result as in the whole runs:

::

   OPEN  routing      5 of 6 items passed, 1237 s
           fail top_layer: 37 nets above Metal5: clk on TopMetal2 at 1285.000 141.500 um, irq on TopMetal2 at 2428.500 376.000 um, ...
   OPEN  routing      5 of 6 items passed, 1254 s
           fail top_layer: 37 nets above Metal5: clk on TopMetal2 at 1300.000 141.500 um, irq on TopMetal2 at 2458.500 377.000 um, ...

Both rows stay in ``signoff/pending`` with the floorplan check standing in.

Units, census and reset tree
----------------------------

``make units`` ran on both chips with the release 1.4 RTL, and the plan's table on the derivative now holds its figures (commit 5cc8a7d). ``context_table`` and ``symbol_decoder`` grow by 626 cells a context.

``make census`` and ``make reset-report`` ran on the release build folders of commit 444acca, against their whole runs. The census matched the sign-off figures on both chips (placed cells, cell area and synthesized cells).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lapwing``
     - ``lapwing16``
   * - Flops, cells and um2
     - 10,212, 648,561
     - 11,416, 725,031
   * - Clock-tree buffers
     - 2,570
     - 3,227
   * - Hold and delay cells
     - 709
     - 1,034
   * - Spare cells, um2
     - 24,440
     - 26,407
   * - Clock network power, typical
     - 12.55 mW (27.8%)
     - 13.82 mW (28.5%)
   * - Core reset pins, buffer levels
     - 5,762, 5
     - 6,182, 5
   * - Reset arrival spread, slow corner
     - 1.425 ns
     - 2.134 ns
   * - Worst recovery, slow corner
     - +4.463 ns
     - +3.564 ns
   * - Worst removal, fast corner
     - +0.539 ns
     - +0.501 ns

Whole runs
----------

Each chip ran one whole ``make signoff`` from a fresh clone with an empty build folder, side by side. ``lapwing`` ran at commit 6031b50, whose sources for that chip are those of every later commit, and ``lapwing16`` at commit 174c999, which adds the contexts run:

::

   SIGNOFF OPEN lapwing (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN lapwing16 (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, faults

Both final DEFs are byte for byte those of the release runs of 444acca, so the layout figures of release 1.4 stand, and every own check passed in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lapwing``, 6031b50
     - ``lapwing16``, 174c999
   * - Run time
     - 6,678 s
     - 7,067 s
   * - DRC check time
     - 5,475 s
     - 5,676 s
   * - Bench runs, their time
     - 11, 98 s
     - 12, 156 s
   * - Gate-level simulation
     - 22 of 22
     - 24 of 24
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.4%, 96.7%
     - 98.183%, 96.375%
   * - Setup and hold slack
     - +0.682 ns, +0.052 ns
     - +0.975 ns, +0.057 ns
   * - Power, typical
     - 45.21 mW
     - 48.49 mW

``make handoff`` on the two build folders gives 55 rows each: ``lapwing`` 53 pass and 2 listed, ``lapwing16`` 51 pass, 2 listed and 2 reported without a bound, with 0 miss on both.

Not run
-------

- The stricter copy of the kit's antenna deck, as in release 1.4.
- ``make directed`` stays outside CI and ``make signoff``.
