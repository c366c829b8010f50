sector_cache integration notes
==============================

``sector_cache`` is delivered as one flat hard block with its GDS, LEF, Liberty views for the slow, typical and fast
corners (each written in a timing session of its own corner), netlist, SPEF and the constraints of both modes (func
and shift). The hand-off also lists each scheduled clock group with its planned and achieved latency at both
corners, and the share of cell area taken by hold buffers. The ports and registers are specified in the interface
specification. The figures behind these notes are derived in the specification.

Clocks
------

* clk_core comes from the SoC clock generator and pclk from the firmware processor's peripheral bus. The two are
  asynchronous, and the block crosses between them only inside its APB bridge.
* scan_clk comes from the test controller and is used only when ``test_mode`` is 1.
* The port budgets count from the mean clock arrival at the block's registers. The chip closes its own paths to the
  block with the Liberty view, which includes the block's insertion delay.

Port budgets
------------

The chip must meet the outside share of each budget in the specification, section Ports. Every port is timed with a
driver of ``sg13g2_buf_2`` and a load of 15 fF, and a longer wire or a weaker driver at the chip must be buffered
there. The scan ports have the shift budgets of the specification, section Scan ports in shift mode.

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
the directory sweep, and firmware waits for ``init_done`` and then writes the window, the band and the
interrupt enables again. After ``presetn`` alone the core keeps running with its configuration, and firmware reads
back any register whose write may have been abandoned.

Test
----

* ``test_mode`` changes only while clk_core, pclk and scan_clk are stopped, and stays constant for a test session.
  With it at 1 both of the block's clock trees run on scan_clk.
* There are eight balanced chains, from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` also drives the test enable of
  every clock gate.
* Capture is one scan_clk pulse with ``scan_en`` low and is not timed at speed.
* Both resets are applied after a test session before functional use.

Physical
--------

The die is 2179.68 by 1564.92 um (3,410,985 um², width over height 1.393), with the core 10.08 um in from the east
and west edges and 11.34 um from the north and south edges. The outline is fixed in the flow settings, as derived in
the specification (section Floorplan, Outline), and does not move with a new synthesis: the floorplan stops instead if
a netlist no longer fills the core within 51% to 55%.

* Pins are on Metal3 on the west (``dec_``) and east (``bm_``, ``lkp_``) edges and on Metal4 on the south (``fmt_``)
  and north (``apb_``, clocks, resets, test and scan) edges.
* Inside the block, signals use Metal1 to Metal5 and the grid uses Metal5 and TopMetal1. TopMetal2 is free for the
  chip over the whole block.
* The supply pins are the block's TopMetal1 straps. The block is fed where the chip's TopMetal2 straps cross them, at
  the strap positions assumed in the specification, section Power grid. A chip grid with other strap positions
  requires the block's drop to be checked again.
* The block carries fill cells but no metal fill. The kit's density rules were not run on it, and its metal density
  is left to the chip's fill and density check.
* The block keeps its static drop within 3% per rail from those feed points. The chip's own drop up to the feed points
  adds to it, so the chip's share at the block is its limit for the rail less the block's 3%.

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
