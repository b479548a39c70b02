Clock tree
==========

The core tree starts at the north ``clk`` pin. The 42 register-file clock pins hang on the
register tree, and the ring tree is matched to the core tree because mode shift times both
clocks as one tester clock. Skew and insertion are from ``make clock-report`` over every flop and
every macro clock pin, at the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew
     - Insertion
     - Result
   * - R0
     - Stock tree builder
     - 47.9 ps
     - 265 ps
     - Fails: macros on a tree of their own 25 ps early, 455 input-port registers late, ring
       tree 94 ps ahead of the core tree
   * - cts1
     - Macro clock pins taken off before the tree and hung on register leaves, ring root delayed
     - 128.5 ps
     - 342 ps
     - Fails: seven polygon-buffer macros hung on a level-1 net, and setup repair moved skew
       into the tree
   * - cts2
     - Leaves must drive a flop, never a clock gate; the clock network is fixed after the tree
     - 24.0 ps
     - 283 ps
     - 461 input-port registers up to 12.7 ps after the mean
   * - cts3a
     - Input-port registers on small leaves of their own
     - 80.5 ps
     - 335 ps
     - Fails, reverted: the extra leaves loaded whole branches
   * - cts3b
     - Input-port registers asked 15 ps early, built as skew
     - 47.2 ps
     - 307 ps
     - Input-port registers early, macros 21 to 29 ps late
   * - cts3c
     - Each macro fed from the net whose arrival is nearest the flop mean
     - 33.3 ps
     - 293 ps
     - Passes at SS, TT and FF

Internal clock delay pushes boundary sampling toward hold, so the input-port registers are
asked to be early and never late. After routing (run F6) the tree measures 50.8 ps of skew and
317.1 ps of insertion at SS, 38.3 and 235.2 ps at TT, and 32.4 and 189.7 ps at FF, and the ring
tree's mean lies within 80 ps of the core tree's at every corner.
