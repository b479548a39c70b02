Register polarity
=================

Every scan flop of the kit (``SDFHx1`` to ``SDFHx4``) has an inverting output alone, and
synthesis keeps the option that makes each register store the RTL's value, never its
complement, which the equivalence proof and sign-off's rtl check need. The netlist of release
1.0 had 14,858 inverters, 9,441 of them straight behind a flop's ``QN``. This record tries the
settings that leave every register's value as it is and could take ``QN`` straight into the
logic that reads it.

Where the inverters are
-----------------------

On the synthesized netlist of release 1.1 (14,208 inverters, 9,207 of them behind a flop's
``QN``), a count of the loads behind each such inverter gave:

.. list-table::
   :header-rows: 1

   * - Load behind the inverter
     - Pins
   * - ``AO32`` and ``AO332`` multiplexers
     - 19,199
   * - data pin of another flop (a plain register copy)
     - 2,969
   * - other logic
     - 5,834
   * - output port of the block
     - 596
   * - register file pin
     - 5

A plain copy (``q2 <= q1``) needs the true value at the next flop's ``D``, and the only cell
between is that inverter, so 2,969 of them cannot go under the same-polarity rule. The
multiplexer cells read their data inputs uninverted. Of the 9,207 flops with an inverter, 3,674
also feed ``QN`` straight to other readers, where an inverting cell serves.

Trials
------

Each trial synthesized the frozen RTL with the release 1.1 clock gating, at 4 threads, with one
setting changed. The timing figure is synthesis's own estimate at SS, before any repair.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Inverters
     - Estimated worst slack
     - Result
   * - none (the 11-register gates of the first trial)
     - 63,715
     - 13,915
     - -303.1 ps
     - reference
   * - ``-more_forms``
     - 63,715
     - 13,915
     - -303.1 ps
     - the same netlist, byte for byte in its reports
   * - ``-effort high``
     - 61,703
     - 13,271
     - -164.1 ps
     - 644 fewer inverters, by remapping the logic, not by polarity
   * - gates of up to 32 registers
     - 63,512
     - 13,987
     - -114.8 ps
     - reference for the next row
   * - gates of up to 32 registers, ``-effort high``
     - 62,412
     - 13,667
     - -227.3 ps
     - 320 fewer inverters, worse estimated slack

The synthesis tool offers no setting that reads a register's complement where the same-polarity
rule holds. The high effort trials gained 2 to 3% in cells through other mapping and lost
estimated slack with the 32-register gates, and they were not carried to a layout, so neither
the equivalence proof nor sign-off's rtl check judged them. The inverters stay, and release 1.1
synthesizes at the default effort. The synthesis log excerpts of the trials are in ``tools/``.
