Clip mixes over many draws, and the buffer rule at one lane
===========================================================

Release 1.5 gave the clip rate of the three clip mixes over four draws each. This record measures
them over 200 draws, finds that mix 0 at one lane, which release 1.5 gave as met, exceeds 5.0
lane-cycles an interpolated vertex on 17 of them, and records the clipper change of release 1.6
that meets 5.0 on every draw of mix 0 at one lane, and the layouts G11x, G11a and G11b that
followed it. Its last section gives each mix's bound over 2,000 draws, tested by 4,000 more.

Study
-----

``make clip-draws`` (``tests/lanes/clip_draws.py``) drew each mix with generator seeds 1 to 200,
built as the testbench's clip mix cases are (``build_clip_mix`` of ``tests/gen_cases.py``): 800
clipped list triangles back to back, w uniform in 0.25 to 6, x, y and z within 1.3 w, all ten
planes enabled and guard bands of 1.0, and for mix 1 four planes drawn for each draw. It runs the
testbench's clip mix run on each draw on pac at one lane, pac2 and pac at three lanes, and writes
``runs/clip_draws.txt``. A run counts only if its log gives the figure and has no error other
than the figure's own; the first version of the script failed every run above 5.0 on the
simulator's own error format, which it did not yet read, and was corrected. Its log reader was
then given a passing log of draw 1 with a mismatch error added, the same log without its figure
line, and a missing log, and refused all three (the error line, ``no figure``, ``no log``).

The same draws were first run on release 1.5's RTL (the testbench binaries of its clip mix runs,
with the draws given as case folders):

.. list-table:: Release 1.5, 200 draws, lane-cycles an interpolated vertex (lowest, median, highest; draws above 5.0)
   :header-rows: 1

   * - Design
     - Mix 0
     - Mix 1
     - Mix 2
   * - pac, one lane
     - 4.818, 4.936, 5.076; 17
     - 4.861, 5.781, 6.913; 196
     - 6.673, 6.836, 7.019; 200
   * - pac2
     - 4.100, 4.204, 4.332; 0
     - 4.164, 4.772, 5.408; 29
     - 5.151, 5.267, 5.368; 200
   * - Three lanes
     - 9.653, 10.017, 10.640; 200
     - 9.801, 11.447, 13.345; 200
     - 11.690, 12.159, 12.660; 200

The slowest mix 0 draw at one lane, seed 125, interpolates 2,996 vertices. The lane's own work on
mix 0 is three cycles a vertex, since no user plane is enabled, so the lane stands idle in about
40% of the cycles. Each triangle reserved its worst need on entry, 6 to 10 of the 32 entries for
two to five planes. The buffer rule alone removes the shortfall (below), which points at those
reservations; the idle cycles were not traced further.

Clipper variants at one lane
----------------------------

The buffer rule in age order, which pac2 and three lanes already use, lets a younger triangle take
the entries that an older one has not yet taken. Three variants were built at one lane with 8
contexts and run on the same 200 draws, with the testbench's twelve runs (all passed) and the
clipper unit bench (passed). Cell area counts the synthesized cells with scan flops, as the
outline rule does; the floorplan check adds about 61 um2 of tie cells.

.. list-table:: One lane, 200 draws: highest (draws above 5.0); workload run's clip and long-clip figures
   :header-rows: 1

   * - Variant
     - Cells, area
     - Mix 0
     - Mix 1
     - Mix 2
     - Workload
   * - Release 1.5, worst need reserved on entry
     - 64,634, 10,900.5 um2
     - 5.076 (17)
     - 6.913 (196)
     - 7.019 (200)
     - 4.165, 4.721
   * - Rule with the whole overlap of two lanes
     - 68,854, 11,514.8 um2
     - 3.887 (0)
     - 5.234 (5)
     - 5.180 (185)
     - 3.414, 4.251
   * - Rule with early passes and pending marks
     - 66,588, 11,122.5 um2
     - 4.405 (0)
     - 5.514 (57)
     - 5.419 (200)
     - 3.860, 4.476
   * - Rule alone (release 1.6)
     - 66,213, 11,081.9 um2
     - 4.535 (0)
     - 5.877 (130)
     - 5.705 (200)
     - 3.841, 4.461

The whole overlap adds the holding register of kept vertices and the fan's forwarding path, 322
bits each, and takes the frozen core to 55.0% in the floorplan check (layout G11x, below). The
outline rule allows 53 +- 1%, and an outline derived again from that netlist, 222.966 x 139.320 um
(31,063.6 um2), exceeds the locked die ceiling of 30,943.7 um2. Early passes alone gain 0.13 on
mix 0's slowest draw for 41 um2 and a second configuration of the pending marks that no other
lane count uses. The rule alone meets 5.0 on every mix 0 draw with 0.465 to spare, at 53.55% of
the core, so release 1.6 takes it: the buffer rule at every lane count, the overlap at two lanes
or more (the specification's section Buffer rule and overlap).

The committed ``clipmix0`` case now uses the seed 125 draw. On release 1.5's RTL it fails at
5.0764 lane-cycles a vertex (simulator run of the committed case, BENCH FAIL on the figure alone),
and on release 1.6's it passes at 4.535.

Layouts
-------

G11x
  The rule with the whole overlap, to final layout: setup +22.8 ps and hold +8.6 ps at FF on the
  flow's own extraction after the routed repair. The floorplan check failed: 11,574.2 um2 of cells
  with scan flops and 4,413.5 um2 of macros fill 55.03% of the core, for 53 +- 1%. Not kept.

G11a
  The rule alone, to final layout: the floorplan check passes at 53.55%, setup +22.9 ps, hold +8.0
  ps at FF (flow). The clock report failed at TT and FF: mean ``clk`` arrival at the flops 266.1,
  200.0 and 162.8 ps at SS, TT and FF, +4.9, +6.1 and +6.7 ps from the chip's balance point,
  against 5 ps. The root trim had hit its aim of 287 ps on placement wires exactly, but here the
  final SS mean lay 20.9 ps below the placement figure (26.9 on the tree that set the aim), and FF
  lay 1.8 ps further from its point than SS (3.2 on G10c). A root delay counts about 1.3 times at
  SS in the final figure and about 0.6 times that at FF, so an aim 4 ps lower moves FF by about 3
  ps.

G11b
  The same with the trim's aim at 283 ps (``flow/cts_repair.tcl``): the trim chose a BUFx16f root
  behind a BUFx6f delay, 282.9 ps on placement wires. Mean arrival 261.5, 196.4 and 159.9 ps
  (+0.3, +2.5 and +3.8 ps), skew 45.4 ps and insertion 302.6 ps at SS, setup +32.3 ps and hold
  +8.6 ps at FF after the routed repair (flow), shift hold +33.7 and +11.1 ps; every final check
  passes (``make check-final``). Final DEF SHA-256 ``b73f9a32``, synthesized netlist ``6053646d``,
  final database ``93add43e``.

Bounds over 2,000 draws
-----------------------

The bound first given for each mix was the highest of the 200 draws rounded up to the next tenth,
which left less than a tenth for draws not run. Other draws of the same mixes exceeded three of
them: mix 1 on pac at one lane (bound 5.9) and mixes 1 and 2 at three lanes (13.4 and 12.7). The
study now sets each bound from the first 2,000 draws, their highest times 1.05 (``--margin``)
rounded up to the next tenth, and runs 4,000 further draws (``--check-draws``, seeds 2,001 to
6,000) that fail it if any exceeds its mix's bound. Given no margin, three draws to set each bound
and nine further draws, it failed as it should: nine further draws above their bounds, ``CLIP
DRAWS FAIL``.

``make clip-draws`` ran with the RTL of release 1.6 and the study of commit ``3341039``: 54,000
runs in 60 minutes at 14 jobs (cases generated in 14 processes first, peak resident memory of one
process 180 MB). Every run counted, no further draw exceeded its bound, and the study ended ``CLIP
DRAWS DONE`` (``runs/clip_draws.txt``):

.. list-table:: Release 1.6, lane-cycles an interpolated vertex: first 2,000 draws (lowest, median, highest; draws above 5.0), bound, and the highest of 4,000 further draws
   :header-rows: 1

   * - Design, mix
     - First 2,000 draws
     - Bound
     - Further 4,000 draws, highest
   * - pac, one lane, mix 0
     - 4.255, 4.408, 4.582; 0
     - 4.9
     - 4.574
   * - pac, one lane, mix 1
     - 4.333, 5.115, 6.095; 1,307
     - 6.4
     - 5.904
   * - pac, one lane, mix 2
     - 5.438, 5.587, 5.776; 2,000
     - 6.1
     - 5.775
   * - pac2, mix 0
     - 4.085, 4.205, 4.332; 0
     - 4.6
     - 4.350
   * - pac2, mix 1
     - 4.133, 4.765, 5.766; 291
     - 6.1
     - 5.573
   * - pac2, mix 2
     - 5.151, 5.269, 5.394; 2,000
     - 5.7
     - 5.405
   * - Three lanes, mix 0
     - 9.462, 10.027, 10.640; 2,000
     - 11.2
     - 10.599
   * - Three lanes, mix 1
     - 9.791, 11.457, 14.171; 2,000
     - 14.9
     - 14.175
   * - Three lanes, mix 2
     - 11.485, 12.159, 12.804; 2,000
     - 13.5
     - 12.812

The further draws' highest lies at most 0.42% above the first 2,000's (pac2, mix 0) and at least
4.8% below its bound (three lanes, mix 1: 14.175 against 14.9, 4.87%). Mix 1's tail comes from
its planes, which are drawn once for each draw: its highest draw is the same on all three designs
in both sets (seed 925 of the first 2,000, seed 4,421 of the further draws), and pac2's highest
over 2,000 draws, 5.766, lies 0.36 above its highest of the first 200. The medians agree with the
200-draw study within 0.02, and mix 1 at one lane misses 5.0 on 65% of the draws in both.
Mix 0 meets 5.0 on all 6,000 draws on pac at one lane and on pac2, with bounds of 4.9 and 4.6.
