sector_cache integration notes
==============================

``sector_cache`` is delivered as one flat hard block. ``make handoff`` builds its views from the layout that the last
whole sign-off run judged, and refuses to write the manifest if any view differs from what that run judged or wrote.
The ports and registers are specified in the interface specification, and the figures behind these notes are
derived in the specification. Figures quoted here come from the whole sign-off run of release 1.1
(runs/signoff_release_1_1.rst) unless a line names another run; those of release 2.2 come from its whole run
(runs/signoff_release_2_2.rst). Release 1.2 is a metal-only change of that layout
(runs/signoff_release_1_2.rst). Its hand-off, from ``make eco-handoff``, has the same outline, pins and ports, a LEF
whose obstructions follow the new wires, and Liberty views within 2 ps of release 1.1's in every figure of the
Liberty check. Its SDC names another register near the mean clock arrival as the port budgets' reference pin.

Hand-off
--------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``sector_cache.gds``, ``sector_cache.def``
     - the judged layout
   * - ``sector_cache.lef``
     - abstract with pins, obstructions and the TopMetal1 supply straps
   * - ``sector_cache.v``
     - final netlist, as the sign-off run wrote it from the layout
   * - ``sector_cache_<corner>.spef``
     - the sign-off run's parasitics at slow, typical and fast (capacitance 1.12, 1.0 and 0.88 times nominal)
   * - ``sector_cache_<corner>.lib``
     - timing views at slow, typical and fast, each written in a timing session of its own corner
   * - ``sector_cache_func.sdc``, ``sector_cache_shift.sdc``
     - constraints of both modes, written out with the port budgets resolved
   * - ``clock_schedule.rst``
     - each scheduled group's planned and achieved offset and latency at slow and fast
   * - ``hold_buffers.rst``
     - hold buffers by class, with the worst fast hold slack into each
   * - ``liberty_check.rst``
     - the Liberty views against flat timing, per port group and corner
   * - ``manifest.rst``, ``SHA256SUMS``
     - commit, sign-off run and verdict, the result of each project check, and every file's checksum

Clocks
------

* clk_core comes from the SoC clock generator and pclk from the firmware processor's peripheral bus. The two are
  asynchronous, and the block crosses between them only inside its APB bridge.
* scan_clk comes from the test controller and is used only when ``test_mode`` is 1.
* Each clock port feeds one tree. The mean arrival at the block's registers, which the port budgets count from, is
  1.803 ns for clk_core and 1.690 ns for pclk at slow, and 0.824 and 0.706 ns at fast. The chip's tree must deliver
  each clock to the port that much ahead of its own registers on the other side of a budget, or time the interface
  with the Liberty view, which holds the insertion delay.

Clock schedule and interface timing
-----------------------------------

Two groups inside the block are clocked off the balanced tree on purpose: the 13 SRAM clock pins about 0.25 ns early
and 156 loop-capture registers about 0.25 ns late, to give the SRAM read paths and the parity and lookup loops their
time. No port has a timing path to or from a scheduled sink (a query of the layout of release 1.0 at slow found
none, and release 1.1 changed no port, constraint or RTL),
and the port budgets count from the mean arrival at the unscheduled flops, so the schedule does not move any port
budget. It shows at the chip in two places only:

* The insertion delay that the Liberty views carry is that of the unscheduled flops. The latest clk_core sink, a
  loop-capture register, sees the clock 2.164 ns after the port at slow.
* Hold inside the block is closed at fast with the schedule in place (the hand-off's hold buffer table). The chip
  cannot resize or move the block's clock cells, since the block is hard.

Liberty views and their corners
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - Corner
     - Serves at the chip
   * - ``_slow.lib``
     - 1.08 V, 125 C, SRAMs at 1.08 V, 125 C
     - setup, recovery, maximum transition and capacitance
   * - ``_typ.lib``
     - 1.2 V, 25 C
     - typical timing and the clock slew limit, which the sign-off judges at typical
   * - ``_fast.lib``
     - 1.32 V, -40 C, SRAMs at 1.32 V, -55 C
     - hold and removal

The setup and hold arcs of the views were written from the block's derated timing, and a derate does not scale a
check arc. Their clock-to-output arcs carry no derate, so the chip times the block with its usual 5% cell derate, as
the Liberty check's wrapper does. Each view was compared with flat timing of the same layout (``liberty_check.rst``,
runs/signoff_release_1_1.rst). Every port group agrees within 20 ps, except these, for the reasons given:

* Output groups (``dec_ready``, ``bm_``, ``lkp_``, ``fmt_``, ``apb_`` and ``scan_out`` outputs) read 34 to
  118 ps less slack in the view. Flat timing credits the clock path that the launching register shares with the
  budget's reference register, and a view cannot. The view is pessimistic by that credit.
* ``apb_irq`` reads 1.924 ns less setup slack in the view at slow. Its bound ignores clock latency, and the view's
  clock-to-output arc includes it. The view is pessimistic.
* ``rst_core_n`` and ``presetn`` read 1.739 ns more setup slack in the view at slow. Their bound ignores clock
  latency, and the view's setup arc takes the synchronizers' insertion delay off. The view is optimistic here, so the
  chip must not read the reset inputs' bound from the view: their release only has to reach the block's
  synchronizers within 8 ns, which the block closes inside with 6.835 ns to spare at slow.

Port budgets
------------

The chip must meet the outside share of each budget in the specification, section Ports. Every port is timed with a
driver of ``sg13g2_buf_2`` and a load of 15 fF, and a longer wire or a weaker driver at the chip must be buffered
there. The data ports have buffers of their own beside their pins, which no repair step moves or removes, so the chip
sees a buffer's input capacitance and no wire of the block. On release 1.0 ``scan_in[6]`` drove a wire of
about 760 um to its first buffer. The scan ports have the shift budgets of the specification,
section Scan ports in shift mode.

Rules for the neighbours
------------------------

* The decoder keeps at most INFLIGHT_DEPTH - 1 retries outstanding, 81 at the delivered depth of 82. Beyond that
  the decoder port stalls for good.
* The decoder sends no message of a new track, notices included, until firmware has moved the window to it and
  seen window_move_pending clear. Messages of any other track are dropped and only counted, so a retry noticed
  before the move would not be pending after it.
* A pending window move takes effect only once ingress is idle, which needs three cycles in which the decoder
  delivers no beat after the last beat of a transfer. A decoder that streams sectors back to back without such a gap
  holds the move off.
* The decoder sends a notice as one beat with ``dec_last`` high, and holds ``dec_tag`` and ``dec_status`` for every
  beat of a transfer.
* The firmware processor synchronizes ``apb_irq`` into its own clock domain, because it comes from a clk_core
  register.
* The buffer manager and the formatter discard a transfer that ends without its last word. This happens only when
  ``rst_core_n`` is asserted during the transfer.

Resets
------

Both resets are asserted asynchronously and can be released at any time, since the block synchronizes each in its own
domain. A reset of one domain alone is allowed. After ``rst_core_n`` the decoder and lookup ports stay not ready for
the directory sweep, and firmware waits for ``init_done`` and then writes the window, the band, the
interrupt enables and CONTROL again. CONTROL clears to 0 in a core reset, so hits are served again until firmware sets
hit_disable once more. After ``presetn`` alone the core keeps running with its configuration, and firmware reads
back any register whose write may have been abandoned.

Test
----

* ``test_mode`` changes only while clk_core, pclk and scan_clk are stopped, and stays constant for a test session.
  With it at 1 both of the block's clock trees run on scan_clk, and every reset synchronizer is bypassed, so the
  tester drives ``rst_core_n`` and ``presetn`` in step with scan_clk.
* There are eight balanced chains of 672 or 673 flops, from ``scan_in[n]`` to ``scan_out[n]``, with a lockup latch
  where a chain passes between the two trees. ``scan_en`` also drives the test enable of every clock gate.
* Shift is timed in the shift mode's constraints at 40 ns with 40% of the period outside the block on each side.
  Capture is one scan_clk pulse with ``scan_en`` low and is not timed at speed.
* The CONTROL register of version 1.2 sits on a spare flop that is on no chain. It is clocked in shift and
  capture like every core flop, so its value after a test session is unknown, and the shift test neither loads nor
  observes it.
* Both resets are applied after a test session before functional use.

Physical
--------

The die is 2179.68 by 1564.92 um (3,410,985 um², width over height 1.393), with the core 10.08 um in from the east
and west edges and 11.34 um from the north and south edges. The outline is fixed in the flow settings, as derived in
the specification (section Floorplan, Outline), and does not move with a new synthesis: the floorplan stops instead if
a netlist no longer fills the core within 51% to 55%.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - Metal3
     - 85
     - ``dec_``
   * - east
     - Metal3
     - 117
     - ``bm_``, ``lkp_``
   * - south
     - Metal4
     - 85
     - ``fmt_``
   * - north
     - Metal4
     - 105
     - ``apb_``, clocks, resets, ``test_mode``, ``scan_``

* Inside the block, signals use Metal1 to Metal5 and the grid uses Metal5 and TopMetal1. TopMetal2 is free for the
  chip over the whole block.
* The abstract gives antenna figures for the nets inside the block: a gate area on each of the 168 inputs that reach a
  gate and a diffusion area on each of the 222 outputs (counted in the LEFs that ``make views`` wrote of the 1.1 level
  and of the change at commit b211ec2, alike). ``apb_paddr[1:0]`` reach no gate and carry none. The chip's antenna
  check can therefore judge the nets that cross the block's edge from the LEF; the chip's own wiring to the pins is
  the chip's to repair.
* The block carries fill cells but no metal fill. The kit's density rules were not run on it, and its metal density
  is left to the chip's fill and density check.

Supply
------

The supply pins are the block's TopMetal1 straps, 4 um wide, one VDD and one VSS in every 90 um. We assume that the
chip's TopMetal2 straps run east to west above the block, VDD at y = 100 + 200m um and VSS at y = 200 + 200m um from
the die's south edge, and that the chip joins them to the block's straps of the same net where they cross. With that
feed the static drop at 55.1 mW is 0.068% on VDD and 0.047% on VSS (runs/signoff_release_1_1.rst). With the chip's straps
at twice the pitch, VDD at y = 200 + 400m um and VSS at y = 400 + 400m um, it is 0.087% on VDD and 0.080% on VSS
(``make feed-sensitivity``, same record), so the drop depends little on the strap pitch. The block's limit is 3% per
rail from the feed points, and the chip's own drop up to them comes on top. A chip grid with other strap positions
must be checked again with ``make feed-sensitivity FEED_PITCH=um``, or with its own feed points.

Spare cells
-----------

The base layers hold 71 clusters of spare cells (710 cells, 1.42% of the cell area), with a cluster within 200 um of
every unit's logic. Each cluster has a NAND2, a NOR2, an XNOR2, two inverters, a mux, a buffer and a flop with reset,
with their inputs tied low and their outputs open, and every cell is named ``spare_*``. A metal-only change claims
them as the specification describes (section Spare cells), and the changed block is signed off again in full.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 is a new hard macro with the function of release 1.2 on a smaller outline, not a drop-in replacement
for release 1.x. Its ports, port budgets, clocks, modes, pin edges and pin layers are the block's, and so are the
rules above, the deviations below and the firmware notes, with CONTROL as in release 1.2. ``make compact-handoff``
writes its hand-off, with the same files as the block's, into ``build/compact/handoff`` from the derivative's last
whole run. The figures below come from the whole run of the derivative recorded in runs/signoff_release_2_0.rst.

The die is 1,973.28 by 1,417.50 um (2,797,124 um², width over height 1.392), with the core 10.08 um in from the east
and west edges and 11.34 um from the north and south edges. The macros stand in two columns, the parity macros
against the west edge and the slot macros against the east edge, with the logic between them (specification,
section Compact derivative).

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 26 40

   * - Edge
     - Layer
     - Pins
     - Ports
     - Span from the die's lower left corner (um)
   * - west
     - Metal3
     - 85
     - ``dec_``
     - y 590.9 to 770.7
   * - east
     - Metal3
     - 117
     - ``bm_``, ``lkp_``
     - y 533.0 to 863.1, ``lkp_`` from y 816.9
   * - south
     - Metal4
     - 85
     - ``fmt_``
     - x 829.9 to 1,078.6
   * - north
     - Metal4
     - 82
     - ``apb_``
     - x 745.4 to 911.5
   * - north
     - Metal4
     - 23
     - ``scan_``, clocks, resets, ``test_mode``
     - x 912.5 to 1,078.6, the clocks, resets and ``test_mode`` at x 984.5 to 1,000.8

* The mean arrival at the block's registers is 2.119 ns for clk_core and 1.948 ns for pclk at slow, and 0.919 and
  0.821 ns at fast, later than the block's by about 0.3 ns at slow, because the root stands at the north end of a
  narrower logic column and the tree is deeper. The Liberty views hold it.
* The supply pins are 56 TopMetal1 straps, 4 um wide, one VDD and one VSS in every 90 um, as in the block. With the
  chip's TopMetal2 straps as assumed above (VDD at y = 100 + 200m um, VSS at y = 200 + 200m um), the block is fed at
  158 points of VDD and 159 of VSS, and the static drop at 56.7 mW is 0.104% on VDD and 0.061% on VSS.
* Signals use Metal1 to Metal5 and the grid Metal5 and TopMetal1. TopMetal2 is free for the chip.
* The abstract gives a gate area on each of the 168 inputs that reach a gate and a diffusion area on each of the 222
  outputs, as the block's does.
* The base layers carry 70 clusters of spare cells (700 cells, 1.38% of the cell area), with a cluster within 200 um
  of every unit's logic. The CONTROL flop is an ordinary register on a scan chain.

Speed grade (release 2.1)
-------------------------

Release 2.1 is the compact derivative with clk_core at 7.50 ns at slow. Its outline, macro arrangement, pins, pin
layers, supply straps, ports, port budgets in ns, pclk, scan_clk and modes are those of release 2.0, so it drops into
a floorplan made for release 2.0. ``make fast-handoff`` writes its hand-off, with the same files, into
``build/fast/handoff`` from the grade's last whole run (runs/signoff_release_2_1.rst), which also holds the figures
below.

* The SDC of func mode creates clk_core at 7.50 ns, and the crossing bounds of the APB bridge, the lockup latches
  and the resets are 7.0 ns, the largest whole ns under one period. ``apb_irq`` keeps its 8.0 ns bound.
* The block's share of each clk_core port budget is 0.97 ns smaller than in release 2.0, because the budgets outside
  stay in ns. The Liberty views carry the arcs at 7.50 ns.
* loop_capture holds only ``decision_q`` and ``victim_q``, and no port register is scheduled. The 13 SRAM clock pins
  stay about 0.25 ns early.
* A register read is answered at the same pclk edge as before, but the register's value is sampled in the core's
  answer cycle rather than its request cycle.
* The mean arrival at the block's registers is 2.073 ns for clk_core and 1.915 ns for pclk at slow, and 0.863 and
  0.814 ns at fast, within 50 ps of release 2.0's. The Liberty views hold it.
* Power on the bench workload at 7.50 ns is 65.3 mW, against 56.7 mW at 8.47 ns. With the chip's TopMetal2 straps
  as assumed above, the block is fed at the same 158 points of VDD and 159 of VSS, and the static drop is 0.109% on
  VDD and 0.062% on VSS.
* Setup keeps +0.138 ns at slow (a parity macro's read into its register) and hold +0.100 ns at fast, in the
  grade's whole run.

Speed grade (release 2.2)
-------------------------

Release 2.2 replaces release 2.1 in place: outline, macro arrangement, pins, pin order and layers, supply straps,
ports and port budgets are those of release 2.1, and the hand-off holds the same files. What changes for the chip
is in the views: new timing at every corner (Liberty and SDC from the release's whole run), a new netlist and
parasitics, and the power figure below. ``make fast-handoff`` writes it into ``build/fast/handoff``.

* loop_capture is planned at +0.20 ns from the mean arrival, not +0.25 ns, and sram_clock stays at -0.25 ns.
  The clock schedule in the hand-off gives both groups at both corners.
* The mean arrival at the block's registers is 2.092 ns for clk_core and 1.933 ns for pclk at slow, and 0.918 and
  0.816 ns at fast, within 25 ps of release 2.1's. The Liberty views hold it.
* Power on the bench workload at 7.50 ns is 65.25 mW (65.33 mW on release 2.1). With the chip's TopMetal2 straps as
  assumed above, the block is fed at the same 158 points of VDD and 159 of VSS, and the static drop is 0.178% on
  VDD and 0.072% on VSS.
* Setup keeps +0.072 ns at slow and hold +0.106 ns at fast in the release's whole run. The ``dec_tag`` input
  registers now stand at their pins, so the input paths of ``dec_tag`` are short, as for the other decoder inputs.

For firmware:

* The cancel pass behind a member that ends bad, and a flush, have the block's cycles again (specification, section
  Parity engine): the next member waits 520 cycles behind a whole bad sector, as on release 1.x, where release 2.1
  added one or two cycles.
* A register read returns the register's value in the cycle after the core's access cycle, as on release 2.1
  (interface specification, Notes on the registers). ``apb_pready`` comes at the same pclk edge as on the block,
  and writes, IRQ_PENDING clears among them, keep the access cycle.

Reference corrections (release 1.3)
-----------------------------------

Release 1.3 keeps the RTL and the layout of release 1.2: its GDS, DEF, LEF, netlist, parasitics, Liberty views and
SDC are those files unchanged, and nothing changes for the chip. It corrects the bench's reference model and the
specification where they disagreed with the design (runs/release_1_3_causes.rst), so firmware written from the
earlier text must follow these rules, which the design has always had:

* A sector whose re-read ends with a CRC or length error, after an earlier good copy was accumulated into the
  current band, records status 3 with band_member 1. P and Q hold that copy once, and firmware does not read the
  sector again for the band.
* A member that ends bad after it was accumulated holds its slot for a cancel pass of about 520 cycles, and the next
  member waits for it. While members keep ending bad, members arrive at about half the usual rate.
* The core carries out a register access two or three clk_core cycles after the APB request, about ten cycles before
  the transfer completes. A read returns the value of that cycle, so a read that crosses a band switch may still
  show the old band, and an event from that cycle on keeps its IRQ_PENDING bit set against a write of 1 in the same
  transfer. A bit still set after its clear is therefore a new event, not a failed write.

``make reference-handoff`` writes the release's hand-off into ``build/reference/handoff`` from its last whole run.

Respin (release 1.4)
--------------------

Release 1.4 replaces release 1.2 (and 1.3, the same layout) in place with every mask new. The outline, the pins by
name, layer, position and size, their order along each edge, the ports and the TopMetal1 supply straps are release
1.2's: the sign-off's frozen check found 0 changes of pins, pin order, ports and outline against release 1.2's DEF,
and the hand-off's LEF matches release 1.2's by size, class, every pin's direction, use, layer and shapes, the order
along each edge and the obstruction layers (``make respin-abstract-check``, section Hand-off comparison of
runs/signoff_release_1_4.rst). ``make respin-handoff`` writes the hand-off into ``build/respin/handoff``, with the
same files as release 1.2's.

What changes for the chip is in the views and the masks:

* Every mask, so the chip's GDS merge and its own DRC and LVS take the new GDS.
* New timing views at every corner, a new netlist and new parasitics. loop_capture is planned at +0.19 ns, not
  +0.25 ns, and sram_clock stays at -0.25 ns; the clock schedule in the hand-off gives both groups at both corners.
  The mean arrival at the block's registers is 1.771 ns for clk_core and 1.715 ns for pclk at slow, and 0.783 and
  0.718 ns at fast, and the latest clk_core sink sees the clock at 2.059 ns at slow (2.165 ns on release 1.2).
* Power on the bench workload is 55.06 mW. With the chip's TopMetal2 straps as assumed above, the static drop is
  0.061% on VDD and 0.058% on VSS.
* Setup keeps +0.960 ns at slow and hold +0.102 ns at fast in func mode and +0.096 ns in shift mode.
* An input whose one load stood more than 100 um from its pin is buffered at the pin (``scan_in[0]`` alone), so no
  such port carries a long wire. The antenna figures in the LEF follow the new wiring; the pins whose largest area
  ratio grows or whose diffusion area shrinks against release 1.2 are listed by the LEF comparison for the chip's
  antenna run.
* The scan chains keep their ports and length of 672 or 673 flops, but their order is new, and chain 4 is one flop
  longer, since it holds the CONTROL flop. Patterns must be generated for the new netlist.
* The spare cells stand in 73 clusters of the same mix (release 1.2: 71, 29 cells claimed). A later metal-only
  change of release 1.4 starts from these.

For firmware nothing changes: the registers, their fields and the cycles are those of release 1.3 (interface
specification), with ``CONTROL.hit_disable`` as in release 1.2.

Power recovery (release 1.5)
----------------------------

Release 1.5 replaces release 1.4 (and so 1.2 and 1.3) in place with every mask new. The outline, the pins by name,
layer, position and size, their order along each edge and the ports are release 1.4's: the sign-off's frozen check
found 0 changes against release 1.4's DEF, and the hand-off's LEF is compared with release 1.2's as for release 1.4
(``make lowpower-abstract-check``; runs/signoff_release_1_5.rst). ``make lowpower-handoff`` writes the hand-off into
``build/lowpower/handoff``, with the same files as release 1.4's.

What changes for the chip:

* Every mask, so the chip's GDS merge and its own DRC and LVS take the new GDS.
* Power on the bench workload is 48.674 mW (release 1.4: 55.06 mW), of which the SRAM macros draw 29.19, the
  registers 10.71, the clock tree 4.76 and the other logic 4.02. With the chip's TopMetal2 straps as assumed above,
  the static drop is 0.057% on VDD and 0.061% on VSS.
* New timing views at every corner, a new netlist and new parasitics. Both clock groups keep their plans (sram_clock
  -0.25 ns, loop_capture +0.19 ns). The mean arrival at the block's clk_core registers is 1.938 ns at slow and 0.828
  ns at fast, 0.17 and 0.05 ns later than on release 1.4, and the latest sink sees the clock at 2.233 ns at slow.
* Setup keeps +0.216 ns at slow (release 1.4: +0.960 ns) and hold +0.110 ns at fast in func mode and +0.105 ns in
  shift mode.
* The request valid port ``lkp_req_valid`` and the egress ready ports now reach clock gate enables inside the block.
  Their input budgets are unchanged and met.
* The scan chains keep their ports and length of 672 or 673 flops, in a new order; patterns must be generated for
  the new netlist. The nine new clock gates open in shift mode by scan_en, as every other gate does.

For firmware nothing changes: the registers, their fields and the cycles are those of release 1.4. The rewrite wait
rule is now stated in the interface specification: a waiting rewrite's count of cycles with a free format queue
place holds through cycles without one and goes on, and does not restart.

Function fixes (releases 1.6, 2.3 and 2.4)
------------------------------------------

Releases 1.6, 2.3 and 2.4 replace releases 1.5, 2.0 and 2.2 in place. Each keeps the outline, the pins by name,
layer, position and size, their order along each edge and the ports of the release it replaces: the sign-off's frozen
check compares them with release 1.4's DEF for release 1.6 (whose pins are release 1.5's) and with the DEFs of
releases 2.0 and 2.2 for the derivative and the grade, rebuilt from their own inputs (``make compact20-gds``,
``make fast22-gds``). Every mask is new, with new timing views, netlist, parasitics and scan order.

Releases 1.1 to 1.5, 2.0, 2.1 and 2.2 carry four function faults that these releases fix (runs/function_fixes.rst):

* A lookup of a tag whose track is not the window's could hit a slot that a sector start claimed in the same
  cycle and return 512 zero words. It now answers miss, as a rewrite of such a tag does.
* An APB transfer that began during a core reset waited for the whole reset and was then carried out. One whose
  setup phase ends while ``rst_core_n`` is low now ends with ``apb_pslverr`` and ``apb_prdata`` 0 in its third
  access cycle and is never carried out. One whose setup phase ends after the release waits and is served, as
  before.
* A ``presetn`` reset that abandoned a write could, with the reset tree's skew, turn it into a write of other data
  or to another register. An abandoned write is now carried out as written or not at all.
* A rewrite could enter the format queue between a band's P and Q. The P and Q of a band now leave next to each
  other.

For firmware: a transfer issued while the core is held in reset ends with an error at once instead of hanging,
and must be issued again after ``init_done``; a lookup or rewrite of a tag outside the window's track always
misses; a formatter may take P and Q as one pair.

Deviations
----------

* **SRAM fast views at -55 C.** The kit ships the fast Liberty views of its SRAM macros at 1.32 V and -55 C only.
  The block's fast corner is 1.32 V and -40 C, so the flow, the sign-off and the block's own fast Liberty view time
  the nine macros with the -55 C views as a stand-in, and the standard cells at -40 C. The macros' hold and
  clock-to-output figures at -40 C are therefore not those of a characterized view; the chip should keep its own
  hold margin at the block's SRAM-facing paths in mind when it reads the fast view.
* **Two-port macro without a named Liberty view.** The sign-off configuration names the kit's Liberty views for the
  two single-port macros, because the flow platform's copies of those views give the data outputs a capacitance
  limit in the wrong unit. It names none for the two-port parity macro (RM_IHPSG13_2P_512x32_c2_bm_bist), whose
  views the platform does not copy: the sign-off command then reads the kit's own views of it, the same files that
  the flow reads, its fast view again at -55 C.

Firmware
--------

* A flush needs a current band. Before the first band switch after a core reset, the P and Q memories hold no valid
  data and a flush is refused.
* Sectors reported by member_deferred are read again after the switch, so that they join the new band's parity.
* A window move clears the in-flight entries of the old track. A member of the current band that still has a retry
  outstanding is then missing from the P and Q that leave at the next switch, so firmware moves the window only once
  those retries are complete, or treats that band's parity as incomplete.
* A window move closes the current band, also a move to the same track. BAND_CURRENT still shows it, and ACCUMULATED
  still records its members, until the switch that sends its P and Q. Firmware keeps its own record that the band
  is closed. A flush of a closed band is allowed and sends its P and Q.
* P and Q sectors carry their own CRC. A member rebuilt from them has to have its CRC computed again.
