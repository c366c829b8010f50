Layout of release 2.2
=====================

Three layouts of the grade were taken from synthesis to GDS with ``make fast-gds`` (7 threads for the first, 8 for
the others), after the design review of the release. All three have the release's RTL (28,432 cells in synthesis,
5,421 registers), the loop_capture plan of +0.20 ns and the SRAM capture registers placed before the scan stitch.
Slack is the flow's own at slow with its extraction, 5% derates and 0.25 ns of uncertainty, and hold is at fast.
Every run ended with 0 router DRC markers and 0 antenna violations.

Run 1: dec_tag registers at their pins
--------------------------------------

Finding F6 of the grade's review: the placer put ``in_tag_q[7:0]`` about 550 um in from the west pins, beside
``search_tag_q``, the copy of the same input that feeds the in-flight search. With ``capture_near_ports`` the 16
``in_tag_q`` registers were placed at their pins (x = 10 to 13 um) and held there through the timing-driven
placement. Placement, tree and route went well (placed setup +0.008 ns, 2,337 tracks over capacity), and the
schedule was met at both corners, but the final setup missed::

    u_ingress.in_tag_q[1]/Q -> rebuffer8507 (inv_2, 0.130 pF) -> _25365_ (o21ai_1, 0.097 pF, slew 1.459 ns)
      -> ... 256-way accumulated lookup ... -> u_ingress.d_accumulated_q/D        slack -0.022 ns

The low byte of the tag indexes the accumulated vector, whose 256-way lookup lies near the in-flight table, so the
550 um now lies after the register, behind a small gate that the finish stage's hold repair does not size. On release
2.1's layout the same path kept +0.660 ns and the input paths of ``dec_tag`` +0.532 ns (timed by hand in the router
with the flow's extraction).

Run 2: dec_tag registers where the placer puts them
---------------------------------------------------

With ``capture_near_ports`` empty, setup ended at +0.058 ns, but the directory's SRAM clock pin ended 0.140 ns from the
sram_clock plan at fast (-0.110 ns against -0.25 ns), 10 ps inside the window against the 25 ps guard. After the route
it had come out about 45 ps later at fast than the tree step had foretold, and the trim, which may only resize an
SRAM root and the repeaters of its spine, found no size that helped in three rounds. This layout was not taken.

Run 3: dec_tag registers at their pins, setup repaired after the route
----------------------------------------------------------------------

Run 1 again with ``finish_repair_setup``, which repairs setup on the extracted wires in the finish stage's ECO,
before the hold repair. Placement, tree and route were those of run 1, byte for byte up to the finish stage. The
repair took the path of run 1 from -0.022 to a positive slack by sizing, and the schedule and hold stayed as in run 1.
This is the release's layout.

=============================  ===========  ===========  ===========  =====================
Figure                         Run 1        Run 2        Run 3        Release 2.1 (run 3)
=============================  ===========  ===========  ===========  =====================
setup at placement (ns)        +0.008       +0.008       +0.008       +0.009
over capacity at placement     2,337        2,282        2,337        5,002
setup after the tree (ns)      +0.065       +0.052       +0.065       +0.077
setup at global route (ns)     -0.128       not kept     -0.128       +0.157
over adjusted capacity         2,525        2,741        2,525        5,663
setup, final (ns)              -0.022       +0.058       +0.056       +0.076
hold, final, fast (ns)         +0.104       +0.095       +0.104       +0.101
hold buffers                   1,331        1,662        1,331        1,168
cells, final                   37,932       38,319       37,932       37,834
cell area (um²)                663,697      665,021      663,700      659,614
loop_capture margin (ps)       50, 54       75, 45       50, 54       24, 22
sram_clock margin (ps)         67, 61       54, 10       67, 61       33, 38
=============================  ===========  ===========  ===========  =====================

Margins are the distance of the nearest sink from the edge of its window, at slow and at fast, on the flow's
extraction (run 2's from the project's clock schedule check on those parasitics). Over capacity counts the tracks
over the router's adjusted capacity at placement (the placer's estimate) and at global route, where the router
reported every such edge with free tracks ("1417 gcell edges exceed the adjusted capacity by 2525 tracks; all have
free tracks" in run 3). The congestion map of run 3's global route (``make fast-congestion-map``,
``doc/images/sector_cache_fast_congestion.png``) draws the 1,077 edges of the router's congestion report, 1,951
tracks, worst 11 tracks on one edge: the congestion gathers at the mouth of the channel west of the directory and
between the slot macros at the east pins, as on release 2.1, and the logic column between the macro columns is clear.

Scan order
----------

Finding F7: the SRAM capture registers moved after the scan stitch, so their scan links were long. They are now
placed before it, and the stitch orders them where they stand. ``scripts/scan_wire.py`` sums the Manhattan distance
from each flop of a chain to the next on the final layouts (release 2.1 rebuilt from its commit, and run 3):

=====  ======================  ======================  =====================  =====================
Chain  Length 2.1 (um)         Length 2.2 (um)         Capture link 2.1 (um)  Capture link 2.2 (um)
=====  ======================  ======================  =====================  =====================
0      34,253                  32,900                  109.6                  49.0
1      34,492                  28,200                  164.5                  42.2
2      32,178                  29,158                  102.5                  none
3      24,901                  25,970                  none                   none
4      34,209                  23,706                  412.3                  102.6
5      35,367                  23,304                  245.2                  35.3
6      41,891                  24,778                  146.3                  32.9
7      30,640                  18,573                  64.6                   51.4
all    267,933                 206,586                 151.4                  41.8
=====  ======================  ======================  =====================  =====================

A capture link starts or ends at a flop whose data pin an SRAM output drives. The mean link of every flop fell from
49.5 to 38.2 um, and that of the capture registers from 151.4 to 41.8 um.

Paths of the loop_capture group
-------------------------------

On run 3 with the sign-off run's parasitics (``make fast-study-schedule-routed``), over the paths that cross the
group's boundary, with D and the scan input SCD counted. The group's sinks stood at +0.276 ns at slow and +0.119 ns
at fast:

==========================  =========  =========  ==============  ===============  ==============  ===============
Registers                   Setup in   Setup out  Hold in (fast)  Hold out (fast)  Hold in (slow)  Hold out (slow)
==========================  =========  =========  ==============  ===============  ==============  ===============
``decision_q`` (7)          +0.469     +0.777     +0.223          +0.399           +0.808          +1.118
``victim_q`` (9)            +1.666     +1.823     +0.173          +0.248           +0.515          +0.676
==========================  =========  =========  ==============  ===============  ==============  ===============

Slacks are in ns, setup at slow. The worst path in of ``decision_q`` is still the directory's ``A_DOUT`` through the
track compare, and the worst hold into the group is ``u_ingress.sector_slot_q[0]`` into the scan input of
``victim_q[0]``, against +0.115 ns on release 2.1. The hold buffer check counts 11 hold buffers in front of the
group's data pins (13 on release 2.1).

What was not done
-----------------

* The trim's two weaknesses stay: it may choose a node whose measurement already disagreed with its estimate
  (review finding G5, release 2.1), and an SRAM root may only change its size (run 2).
* Run 2's layout was not signed off, and no layout with the registers at their pins and without the setup repair was
  taken to sign-off.
