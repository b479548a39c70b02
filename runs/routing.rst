Routing
=======

These runs took the placed design, at one lane, through global and detailed routing to a GDS.
Each was judged at global route first. Slack is at the slow corner for setup and at the fast
corner for hold, on extracted wires once routed.

F1: no access to the macro pins
-------------------------------

Global routing stopped in pin access (DRT-0073) on 3,131 macro pins. The macros stood on the
site grid of 0.054 um, which left their 24 nm M4 pins off the M4 tracks (pitch 0.048 um,
offset 0.012 um). ``flow/macros.tcl`` now moves each macro's origin by less than one track, away
from the core edge, so that its pin centers lie on M4 tracks. The floorplan check accepts a
macro up to one M4 pitch from the core edge.

F2: global route clean, detailed route does not close
-----------------------------------------------------

Global route left 25 gcell edges over the derated capacity, all with free tracks (GRT-9010), the
tightest at 104% beside the polygon buffer pins. Setup was +18.5 ps and hold met after repair.
Detailed route stopped after five rounds with 2,960 violations, 2,562 of them on M4 at the
macros' west edges (1,494 metal spacing, 646 shorts, 414 end-of-line). The macros' M4 supply
rails start 24 nm east of each signal pin, and with an M5 track over each pin's center the
router dropped a VIA45 there whose M4 enclosure reached the rail. ``flow/macros.tcl`` now puts
the pin centers midway between M5 tracks.

F3: six violations, cleared by a scripted repair stage
------------------------------------------------------

Ten rounds left 6 violations at two vertex-cache pins, where the router had taken the M5 track
behind the pins. The new stage ``5_4_eco`` (``flow/route_eco.tcl``) reads the router's markers,
puts a small M4 keep-out behind each marked macro pin, deletes those nets' wires and routes them
again, then extracts and times both corners. It left 0 violations, with setup +22.6 ps and hold
+6.1 ps.

F4: the grid for the drop limit, and the M5 track behind the pins
-----------------------------------------------------------------

An estimate of static drop at the typical corner with 2 mW a macro and an activity of 0.1 gave
3.6% on the first grid. The drop sat under the intake's multipliers and the clip lane. The grid
now has the plan's M7, M8 and M9 straps and M5 straps every 2.7 um, which gave 1.85% in the same
estimate.

.. list-table:: Drop estimate by grid (typical corner, not sign-off)
   :header-rows: 1

   * - Grid
     - Worst drop
   * - M5 and M6 at 5.4 um, M8 and M9 at 21.6 um, no M7
     - 25.3 mV (3.61%)
   * - M7 and M8 at 5.4 um, M9 at 10.8 um
     - 21.2 mV (3.03%)
   * - The same with M5 at 2.7 um
     - 13.0 mV (1.85%)

With the new grid, 18 violations at six nets beside macro pins came back, because every pin of a
macro shares the one M5 track in front of the pins. ``flow/route_setup.tcl`` now puts a
one-track M5 obstruction behind each macro's pins before detailed routing, and the final stage
removes it before the DEF is written. Detailed route then closed with 0 violations, with setup
+17.7 ps and hold +8.6 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - Run
     - Router violations
     - Setup
     - Hold
   * - F2
     - 2,960
     - +18.5 ps at global route
     - met at global route
   * - F3
     - 6, then 0 after the repair stage
     - +22.6 ps
     - +6.1 ps
   * - F4
     - 0
     - +17.7 ps
     - +8.6 ps
