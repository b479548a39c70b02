pac2 sign-off memory
====================

A whole sign-off of pac peaked at 30.2 GB on a clean checkout of release 1.3, and pac2 has about
1.5 times its cells, so each sign-off group was measured on its own before pac2's first whole
run. Every figure comes from ``flow/memory_peak.py``, which sums the resident memory of the
command's whole process tree every 0.5 s, so a peak shorter than that can be missed. The groups
ran one after the other in ``build/mem_trial`` on copies of pac2's netlist and placed trial
(``3_place``, with a GDS streamed from the placed DEF), each with its own ``--out``. The placed
trial had the spare tie nets' name clash that run P2 removed, so the groups that read the
final netlist were run again on a copy with the clashing nets renamed. Timing cannot run on an
unrouted layout (it stopped after 8 s with no parasitics), so it was measured on a copy of run
P1's routed layout instead.

.. list-table:: Peak memory by sign-off group
   :header-rows: 1

   * - Group
     - Measured on
     - Peak
     - Run time
     - Largest tool at the peak
   * - function
     - placed trial, names renamed
     - 7.39 GiB
     - 515 s
     - the simulator's compiler
   * - logic
     - placed trial, names renamed
     - 7.93 GiB
     - 828 s
     - the layout tool
   * - layout
     - placed trial, names renamed
     - 5.74 GiB
     - 355 s
     - the compiler of the power simulation
   * - layout
     - run P1's routed copy, names renamed
     - 16.80 GiB
     - 941 s
     - the layout tool, at four threads
   * - decks
     - placed trial
     - 9.95 GiB
     - 195 s
     - the DRC deck
   * - timing
     - run P1's routed copy
     - 18.71 GiB
     - 2,541 s
     - two timing sessions of about 3 GiB each, side by side
   * - project
     - placed trial
     - 0.10 GiB
     - 1 s
     - none

A whole run schedules the groups side by side, so the sum of the peaks, 66 GiB with the routed
layout and timing figures, bounds it from above, and that bound exceeds the machine's 47 GiB.
The peaks fall at different times, however (timing at 392 s of 2,541 s, decks at 62 s), and
pac's whole run peaked at 30.2 GB against a sum of its groups that was larger too. So the
whole run was started at ``-j 10`` rather than on all 15 cores, with nothing else heavy on the
machine, and sampled the same way.

.. list-table:: Whole sign-off of pac2, ``signoff run -j 10 signoff/pac2.toml``
   :header-rows: 1

   * - Layout
     - Peak
     - At
     - Run time
     - Largest tool at the peak
   * - Run P1
     - 24.53 GiB
     - 425 s
     - 2,462 s
     - a timing session (shift, FF)
   * - Run P2
     - 27.99 GiB
     - 1,516 s
     - 2,543 s
     - the routing check (one tile at four threads)

Both whole runs fit in the machine with about 19 GiB to spare, so no check needs a 'tool:' row.
Not measured: a whole run on all 15 cores, and the decks group on a routed layout (its run was
stopped to give the whole sign-off the machine).
