Scan output gate and the frozen outline
=======================================

F7 rebuilt the layout after two changes: the scan outputs are gated by ``scan_en``, and the
outline is read from the committed file that the frozen netlist gave.

Cause
-----

The four-state reset simulation failed on layout F6.

::

    reset_x_tb: 57.624 ns, clk edge 50, after the reset: scan_out xxxxxxxxxxxxxxxx
    reset_x_tb: scan_out in mode func: FAIL (156 samples)
    RESET X FAIL: 4 passed, 1 failed

Each ``scan_out`` was the last flop of its chain through a port buffer, and 15 of the 16
chains end on data registers that no reset clears (the reorder queue's read-ahead, the
clipper's polygon lists, the assembler's retained vertices, the intake's stages).

Fix
---

``flow/scan_stitch.tcl`` puts an LVT AND2 of the chain's last net and ``scan_en`` ahead of each
scan output's port buffer, found by query from the port, and fixes the gate so that repair
keeps it. The floorplan check now requires that gate on every chain, and it was seen to fail on
the F6 layout, where all 16 chains reached their outputs without one. ``flow/outline.mk`` now
holds the outline from the frozen netlist (die 222.534 x 139.050 um, core 219.078 x 136.890 um,
52.78% for 15,830 um2 of cells and macros), so that later synthesis cannot move it.

Result
------

The scan shift simulation passes on all 16 chains, the reset simulation passes all five checks
with ``scan_out`` low in mode func, and the final netlist is proved equal to the RTL. The new
gates moved global placement, and the tree builder made a larger tree (950 clock buffers against
626), so setup at SS fell by 21.5 ps. The routed design has no router violation.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - F6
     - F7
   * - Setup slack, func, SS (sign-off)
     - +46.1 ps
     - +24.6 ps
   * - Hold slack, worst (sign-off, FF)
     - +9.2 ps
     - +11.2 ps
   * - Clock skew, latency, port skew (sign-off)
     - 47.5, 285.0, 21.3 ps
     - 42.8, 252.1, 22.6 ps
   * - Skew and insertion over flops and macro clock pins, SS (clock report)
     - 50.8, 317.1 ps
     - 44.7, 289.2 ps
   * - Hold buffers, share of cell area
     - 7.93%
     - 6.98%
   * - SLVT cells
     - 4.44%
     - 4.01%
   * - Power, static drop
     - 70.0 mW, 0.60%
     - 72.6 mW, 0.60%
   * - Reset simulation
     - fails on ``scan_out``
     - passes

The registers that drive an output and also capture an input (the setup link, the ready
outputs, the ring outputs) are clocked 12.8 to 20.4 ps before the mean, because the tree asks
every input-capturing register to be early. Sign-off's output hold and port skew checks pass.
