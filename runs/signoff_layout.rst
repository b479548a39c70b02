Sign-off of the layout
======================

layout_try: timing and layout on F4
-----------------------------------

``signoff run signoff/pac.toml --only timing,layout`` took 20.5 minutes and failed two checks.

::

    fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11], scan_in[2], ...
    fail hold/shift/SS: -0.055729 ns, scan_in[7] to u_clipper.context_list[7][124]$_DFFE_PP_/SI; 13 of 34220 endpoints miss
    fail hold/shift/FF: -0.035158 ns, scan_in[11] to u_assembler.forwarded_vertex[192]$_DFF_P_/SI; 303 endpoints miss

Setup repair after the tree had removed 12 of the 16 ``scan_in`` buffers, on paths that mode
func bounds by a delay alone. Mode shift times ``scan_in`` with a minimum delay of zero and both
clocks as one, while the flow repaired hold in mode func only, where ``scan_in`` has no hold
check and the two clocks are asynchronous. The misses were ``scan_in`` to the first flop of a
chain and the core's snapshot holding register to the ring side. The scan port buffers are now
fixed, and a new stage ``5_5_shift`` (``flow/shift_hold.tcl``) repairs hold under the shift
constraints alone and routes the result.

layout_try2: timing, layout and decks on F5
-------------------------------------------

The run took 22 minutes. Fifteen checks passed, DRC and LVS among them, and one item failed.

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: setup_ready

``setup_ready`` enables about 450 registers, and its port buffer had gone in global placement,
whose repair runs after the port buffers are inserted. Before the tree, ``flow/cts_setup.tcl``
now adds a buffer where a signal port meets anything but buffers, and fixes every port buffer.
The whole run that follows (F6) is recorded in ``signoff_full.rst``.

.. list-table:: Figures of layout_try2
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS
     - +33.2 ps
   * - Hold slack, func and shift, FF
     - +9.3 ps
   * - Clock skew, latency, port skew (sign-off's, flops only)
     - 47.4 ps, 284.5 ps, 21.9 ps
   * - Power, of which the macros
     - 70.0 mW, 42.3 mW
   * - Static drop
     - 4.17 mV (0.60%)
   * - Router violations, DRC, LVS
     - 0, pass, pass
