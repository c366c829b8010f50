sector_cache interface specification
====================================

This is what the buffer manager, the decoder, the formatter and firmware see of ``sector_cache``. Every stream and
the lookup port run on clk_core and the register port on pclk. Sector, CRC and parity formats and the directory entry
are those of the specification, sections Data formats and Directory entry.

A stream transfer happens at a rising clock edge where valid and ready are both high. Once valid is high it stays
high, with its data and side signals unchanged, until the transfer. Ready may rise and fall in any cycle. Cycles are
clk_core cycles and are counted from the cycle of a transfer, which is cycle 0.

Ports
-----

Every output comes from a register and is 0 during and after reset until the logic behind it drives it. The scan
chains are connected to ``scan_out`` in the layout and the RTL ties it to 0.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - Core clock, 8.47 ns
   * - ``pclk``
     - in
     - 1
     - APB clock, 20 ns, asynchronous to clk_core
   * - ``scan_clk``
     - in
     - 1
     - Scan clock, 40 ns, used only when ``test_mode`` is 1
   * - ``rst_core_n``
     - in
     - 1
     - Core-domain reset, active low, asserted asynchronously
   * - ``presetn``
     - in
     - 1
     - pclk-domain reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - Both clock trees on scan_clk and reset synchronizers bypassed. Static for a test session.
   * - ``scan_en``
     - in
     - 1
     - Shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     - Chain inputs
   * - ``scan_out``
     - out
     - 8
     - Chain outputs

.. list-table:: Decoder, west edge
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``dec_valid``
     - in
     - 1
     - Beat valid
   * - ``dec_ready``
     - out
     - 1
     - Beat accepted when high with ``dec_valid``
   * - ``dec_data``
     - in
     - 64
     - Beat w carries sector bytes 8w to 8w+7, byte 8w+j on bits 8j+7 to 8j
   * - ``dec_last``
     - in
     - 1
     - Last beat of a transfer
   * - ``dec_tag``
     - in
     - 16
     - ``{track, index}``, constant over a transfer
   * - ``dec_status``
     - in
     - 2
     - 0 decoded, 1 decoded after retry, 2 retry pending, 3 failed. Constant over a transfer.

.. list-table:: Buffer manager and lookup, east edge
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``bm_tvalid``
     - out
     - 1
     - AXI4-Stream valid
   * - ``bm_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``bm_tdata``
     - out
     - 64
     - Sector word, same byte order as ``dec_data``
   * - ``bm_tlast``
     - out
     - 1
     - Word 511
   * - ``bm_tuser``
     - out
     - 16
     - Tag of the sector
   * - ``bm_tid``
     - out
     - 4
     - Id of the lookup request
   * - ``lkp_req_valid``
     - in
     - 1
     - Lookup request valid
   * - ``lkp_req_ready``
     - out
     - 1
     - Lookup request ready
   * - ``lkp_req_tag``
     - in
     - 16
     - Tag looked up
   * - ``lkp_req_id``
     - in
     - 4
     - Request id, returned in the response and on ``bm_tid``
   * - ``lkp_rsp_valid``
     - out
     - 1
     - Response valid
   * - ``lkp_rsp_ready``
     - in
     - 1
     - Response ready
   * - ``lkp_rsp_id``
     - out
     - 4
     - Id of the request answered
   * - ``lkp_rsp_status``
     - out
     - 2
     - 0 hit, 1 miss, 2 pending, 3 failed

.. list-table:: Formatter, south edge
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``fmt_valid``
     - out
     - 1
     - Word valid
   * - ``fmt_ready``
     - in
     - 1
     - Word accepted when high with ``fmt_valid``
   * - ``fmt_data``
     - out
     - 64
     - Sector word
   * - ``fmt_last``
     - out
     - 1
     - Word 511
   * - ``fmt_kind``
     - out
     - 2
     - 0 rewrite data, 1 P, 2 Q. Constant over a transfer.
   * - ``fmt_tag``
     - out
     - 16
     - Data: the sector's tag. P and Q: ``{track, band_first}`` of the band. Constant over a transfer.

.. list-table:: APB, north edge
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``apb_psel``
     - in
     - 1
     - Select
   * - ``apb_penable``
     - in
     - 1
     - Access phase
   * - ``apb_pwrite``
     - in
     - 1
     - Write when high
   * - ``apb_paddr``
     - in
     - 12
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - Transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - Transfer failed, valid with ``apb_pready``
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, level, from a clk_core register

Decoder stream
--------------

A data sector (status 0 or 1) is 512 beats with ``dec_last`` on the 512th. A notice (status 2 or 3) is one beat with
``dec_last`` high, and its data are ignored. A data sector that ends on an earlier beat is short. One that runs past
512 beats is long, and its extra beats are accepted and dropped. Both end with a length error. Gaps with
``dec_valid`` low may occur anywhere. Ingress accepts one beat per cycle, also across back-to-back sectors, unless a
stall of the specification's ordering rules applies.

A transfer whose track differs from the window's, a notice included, is accepted, dropped and counted. Every other
transfer has one of the outcomes below. Counters are 16 bits and wrap.

.. list-table::
   :header-rows: 1
   :widths: 22 40 20 18

   * - Transfer
     - Effect
     - Counter
     - Interrupt
   * - good data sector
     - Entry recorded with the slot, slot VALID, accumulated if a member
     - COUNT_SECTORS_GOOD
     - none
   * - CRC error, 512 beats
     - Entry with status 3, slot freed, or held for the cancel pass if it was accumulated
     - COUNT_CRC_ERRORS
     - crc_error
   * - short or long sector
     - Entry with status 3 and length_error, slot freed, or held for the cancel pass if it was accumulated
     - COUNT_LENGTH_ERRORS
     - length_error
   * - retry-pending notice
     - Sector answers pending until its sector or failed notice completes
     - none
     - none
   * - failed notice
     - Entry with status 2
     - none
     - failed_notice
   * - other track
     - Dropped
     - COUNT_OTHER_TRACK
     - other_track_dropped
   * - deferred candidate
     - Recorded with band_member 0, not accumulated
     - COUNT_DEFERRED
     - member_deferred
   * - band switch
     - Old P and Q queued for the formatter, nothing for the first band after a core reset
     - none
     - band_switched

A sector with both a length and a CRC error counts as a length error only.

A member that ended bad after it was accumulated is removed from P and Q by a cancel pass of about 520 cycles, whose
cycles the specification gives (section Parity engine). The next member waits for it at its start, with ``dec_ready``
low once the skid buffer is full, while sectors that are not members go on. While members keep ending bad, members
therefore arrive at about half the rate, and the rate of 512 cycles per sector holds for good sectors only.

The decoder keeps at most INFLIGHT_DEPTH - 1 retries outstanding (81 at the default depth of 82). A retry notice for a
tag that has no entry is accepted only while two entries are free, so with 81 retries outstanding and no sector open,
the next notice stalls ``dec_ready`` until a retry completes. Since completions arrive on the same port, a decoder
that exceeds the limit stalls the port for good.

Lookup port
-----------

Every accepted request gets exactly one response, in request order, with ``lkp_rsp_id`` equal to its id. Ids need not
be unique. The status means:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0 hit
     - A good copy is held. Its 512 words follow on the hit stream.
   * - 1 miss
     - Nothing usable is held. This covers a tag whose track is not the window's, a sector not recorded since the last
       window move, an entry of another track, a copy that was evicted, an entry without a slot, and a slot that
       another sector has just taken. While CONTROL.hit_disable is set, a lookup that would hit also answers miss.
   * - 2 pending
     - The sector has a retry outstanding or is being received.
   * - 3 failed
     - The sector's latest completion was a failed notice or a CRC or length error.

The exact rule, with the cycles around an update, is in the section Where requests meet.

``lkp_req_ready`` is low during reset and the sweep, whenever the response buffer (four places) or the hit queue (four
places) could not take the requests already accepted, while the place in front of cycle 1 holds a request (because the
directory read of cycle 1 was held), and while a rewrite that has waited 16 cycles enters. That normally takes one
cycle, and lasts while the format queue is full. No accepted request is ever dropped. ``lkp_rsp_ready`` and
``bm_tready`` may fall in any cycle and are independent of each other, so a hit's words can start before its response
has been taken.

An uncontended hit has its response valid in cycle 3 and its first word on ``bm_tdata`` in cycle 7 after the request
transfer. Uncontended means an empty response buffer and hit queue, no hold of the directory read, no other reader on
the slot and ``bm_tready`` high. The limit is 8.

Hit stream
----------

Hit words leave in the order of the hit responses, 512 words a hit, ``bm_tlast`` on word 511, ``bm_tuser`` the tag and
``bm_tid`` the request id. They are the sector's words as received, CRC field included. Each hit reads a slot that
stays pinned until its last word has been transferred, so the 512 words always come from one complete copy.
Back-to-back hits run at one word per cycle unless the next hit's slot is being read by format egress, in which case
the hit and all hits behind it wait.

Formatter stream
----------------

Transfers leave one at a time, 512 words each with ``fmt_last`` on word 511, in the order they were queued. A rewrite
is queued when its command hits, in the cycle after its decision. The P and Q of a band are queued once its snapshot
or flush pass has ended, P first and Q in the next cycle, so no transfer comes between them. The specification gives
the cycle in which each is queued (section Parity engine). Rewrite data are the stored words unchanged. For P and Q,
the upper 32 bits of word 511 are replaced by the CRC-32 of the sector's own bytes 0 to 4091, as in the
specification's worked example. Back-to-back transfers run at one word per cycle.

Register port
-------------

The port follows APB3 without strobes or protection. Every transfer has wait states while the request crosses to
clk_core and back. A register access completes within 16 pclk cycles of its access phase. A directory access
(DIR_ACCESS) completes within 24 pclk cycles once ``init_done`` is set, and waits for the end of the sweep before
that. ``apb_pslverr`` is 1, and the write has no effect, for a BAND_NEXT or COMMAND value the table below rejects and
for a transfer that meets a core reset (section Resets at the ports). Unused addresses read 0 and ignore writes
without error, and so do writes to read-only registers. Unused bits read 0. All registers live in the core domain and
reset with ``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 9 20 8 14 49

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52534301
     - identification
   * - 0x004
     - STATUS
     - RO
     - 0
     - 0 init_done, 1 window_move_pending, 2 band_next_valid, 3 band_cur_valid, 4 snapshot_busy (a flush pending,
       or the pass of a band switch or flush running, the first switch after a core reset included), 5 cancel_busy,
       6 command_busy, 7 ingress_busy (1 from a+3 to L+2 of a data sector of any track; a start that waits moves
       them on)
   * - 0x008
     - WINDOW
     - RW
     - 0
     - 7:0 track. A write moves the window (every write, the same track included). A read returns the current
       track, which changes when the move takes effect.
   * - 0x00C
     - BAND_NEXT
     - RW
     - 0
     - 7:0 first, 15:8 last. A write names the next band. Error if last < first or last - first > 254.
   * - 0x010
     - BAND_CURRENT
     - RO
     - 0
     - 7:0 first, 15:8 last, 31 valid. After a window move the band shown is closed until the next switch.
   * - 0x014
     - COMMAND
     - WO
     - n/a
     - 3:0 op (1 rewrite, 2 flush), 31:16 tag of a rewrite. Error if command_busy, if the op is another value, or
       for a flush with no current band.
   * - 0x018
     - COMMAND_RESULT
     - RO
     - 0
     - bit 0 done, bit 1 rewrite miss, bit 2 rewrite queued, so a finished rewrite reads 3 (miss) or 5 (queued) and
       a finished flush 1. Cleared when a command is accepted.
   * - 0x01C
     - CONTROL (new in 1.2)
     - RW
     - 0
     - 0 hit_disable. While set, a lookup that would hit answers miss instead. See Lookups around a CONTROL write.
   * - 0x020
     - DIR_INDEX
     - RW
     - 0
     - 7:0 index of the indirect access
   * - 0x024
     - DIR_DATA_LOW
     - RW
     - 0
     - entry bits 31:0
   * - 0x028
     - DIR_DATA_HIGH
     - RW
     - 0
     - 15:0 entry bits 47:32
   * - 0x02C
     - DIR_MASK_LOW
     - RW
     - 0xFFFFFFFF
     - write mask for entry bits 31:0, 1 writes the bit
   * - 0x030
     - DIR_MASK_HIGH
     - RW
     - 0x0000FFFF
     - 15:0 write mask for entry bits 47:32
   * - 0x034
     - DIR_ACCESS
     - WO
     - n/a
     - bit 0 read (DIR_DATA takes the entry), bit 1 write (the entry takes DIR_DATA under DIR_MASK). With both set
       only the write is done. The transfer completes after the access.
   * - 0x040
     - IRQ_PENDING
     - RW1C
     - 0
     - 0 crc_error, 1 length_error, 2 failed_notice, 3 band_switched, 4 format_done, 5 other_track_dropped,
       6 member_deferred, 7 init_done
   * - 0x044
     - IRQ_ENABLE
     - RW
     - 0
     - same bits, ``apb_irq`` is the OR of pending and enabled bits
   * - 0x050
     - COUNT_SECTORS_GOOD
     - RO
     - 0
     - 15:0
   * - 0x054
     - COUNT_CRC_ERRORS
     - RO
     - 0
     - 15:0
   * - 0x058
     - COUNT_LENGTH_ERRORS
     - RO
     - 0
     - 15:0
   * - 0x05C
     - COUNT_OTHER_TRACK
     - RO
     - 0
     - 15:0
   * - 0x060
     - COUNT_LOOKUPS
     - RO
     - 0
     - 15:0, every accepted lookup
   * - 0x064
     - COUNT_HITS
     - RO
     - 0
     - 15:0, every hit response
   * - 0x068
     - COUNT_DEFERRED
     - RO
     - 0
     - 15:0, every deferred candidate
   * - 0x080 to 0x09C
     - ACCUMULATED0 to 7
     - RO
     - 0
     - register n holds accumulated bits 32n+31 to 32n. Cleared at a band switch and at a flush, kept at a
       window move.

Notes on the registers:

* The core carries out an access in one clk_core cycle, two or three cycles after the bridge's request register
  rises and about ten cycles before the transfer completes (specification, section APB bridge). A read returns the
  register's value in that cycle, and a write takes effect from it. An event in that cycle or later, while the
  transfer is still open, leaves its IRQ_PENDING bit set against a write of 1, and a read that crosses a change (a
  band switch, for example) may return the old value. format_done is set by every formatter transfer and init_done
  at the end of the sweep.
* A counter and its IRQ_PENDING bit take an event at the end of the cycle after the one that decides it. That is a+3
  for an other-track transfer, a band switch and a deferral, L+3 for a sector's result and a failed notice, r+2 of a
  lookup (cycle 3 when no cycle is held) for COUNT_LOOKUPS and COUNT_HITS, and the cycle after the transfer of word
  511 for format_done, with a, L and r as in section Where requests meet. A start that waits moves them on.
* On the speed grade (releases 2.1 and 2.2) a read returns the register's value in the cycle after the access
  cycle, so a change made at the end of the access cycle shows in the read. An IRQ_PENDING bit that an event in the
  access cycle sets is therefore returned by the read. Writes, and so the clearing of IRQ_PENDING bits, keep the
  access cycle, and ``apb_pready`` comes at the same pclk edge as on the block.
* A WINDOW write while a move is pending replaces the pending track. The move takes effect once ingress is idle, as
  the specification states under Bands and the window, and window_move_pending clears then.
* A waiting rewrite enters the lookup pipeline in the first cycle in which cycle 1 of the lookup pipeline is free, no
  request is accepted or waits in front of it, and a format place is free and not reserved. A format place is free
  again from the cycle after the transfer of its word 511. A rewrite is done when it has hit (queued and pinned) or
  missed. A flush is done when its pass has ended and P and Q wait for the formatter.
* A waiting rewrite counts the cycles in which such a place is free. After the sixteenth, ``lkp_req_ready`` is low
  from the next cycle until the rewrite has entered. A cycle without a free place is not counted, and the count goes
  on from where it stood, so it does not start again when the format queue fills during the wait.
* A rewrite hits under the rules of a lookup hit, with two differences. It does not consult the in-flight table, so it
  sends the copy that is VALID at its decision, and anything that is not a hit is a miss.
* CONTROL.hit_disable stops hits for diagnostic reads that must come from the media, without moving the window. A
  lookup that would hit answers miss and has none of a hit's effects: its slot is not pinned, nothing is sent on the
  hit stream and COUNT_HITS does not count it. COUNT_LOOKUPS counts it as before. Because it takes no pin, its slot
  can be chosen as a victim as after any miss (section Pin against victim choice). Pending and failed answers, the
  directory and the in-flight table are unchanged, and rewrite commands hit as before. With the bit clear the block
  behaves as version 1.1, latency and throughput included. ID is unchanged in version 1.2, so firmware finds CONTROL
  by writing 1, reading back bit 0 (0 on version 1.1) and then writing the value it wants.
* An APB write at an index sets its window flag. An entry written by APB still hits only when slot control holds a
  VALID copy of that tag in the named slot, so a wrong entry gives a miss and never another sector's data.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Port
     - Core reset and sweep
     - pclk reset
   * - ``dec_ready``, ``lkp_req_ready``
     - 0
     - unaffected
   * - ``bm_tvalid``, ``lkp_rsp_valid``, ``fmt_valid``
     - 0, transfers in progress are abandoned
     - unaffected
   * - ``apb_irq``
     - 0
     - unaffected
   * - ``apb_pready``, ``apb_pslverr``
     - a transfer whose setup phase ends while ``rst_core_n`` is low, or that waits for its answer when it falls,
       ends with ``apb_pslverr`` and is not carried out. Later transfers are served, in the sweep too.
     - 0 while in reset, the transfer in progress is abandoned
   * - ``apb_prdata``
     - 0 with the error
     - 0

After a core reset, ``init_done`` is set in the first cycle after the sweep, and ``dec_ready`` and ``lkp_req_ready``
rise in the next cycle, at most 264 clk_core cycles after ``rst_core_n`` rises. A beat or a lookup in that cycle is
served normally. Every lookup then misses until sectors arrive, and the window, bands, interrupt enables and CONTROL
must be written again.

A transfer whose setup phase ends while ``rst_core_n`` is low (low at the pclk edge that ends the setup phase) is
refused in its second access cycle, so ``apb_pready`` rises in its third access cycle with ``apb_pslverr`` 1 and
``apb_prdata`` 0. A transfer whose setup phase ends after ``rst_core_n`` rises waits until the core side has seen the
request line low and is then served. From the sixth pclk cycle after ``rst_core_n`` rises, transfers are served
without that wait.

After a pclk reset, a transfer that starts in the first pclk cycle after ``presetn`` rises is served normally, with a
longer wait while the core finishes any access it had started. A write that was abandoned by the reset is carried out
as written or not at all.

Reset release and synchronizer registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock domain has an internal reset. It is asserted together with the domain's reset input, without waiting
for a clock edge, and in functional mode it is released through the domain's two-flop reset synchronizer. Edges
are counted from the first rising edge of the domain's clock after the reset input has risen, which is edge 1. The
internal reset is still asserted at edge 1 and is released by edge 2, so the domain's registers first take new values
at edge 3. In test mode the synchronizers are bypassed and the internal reset follows the reset input.

.. list-table::
   :header-rows: 1
   :widths: 12 14 26 28 20

   * - Domain
     - Reset input
     - Internal reset
     - Released in functional mode
     - Released in test mode
   * - clk_core
     - ``rst_core_n``
     - ``u_clock_reset.core_rst_n``
     - at the second rising clk_core edge after ``rst_core_n`` rises
     - when ``rst_core_n`` rises
   * - pclk
     - ``presetn``
     - ``u_clock_reset.apb_rst_n``
     - at the second rising pclk edge after ``presetn`` rises
     - when ``presetn`` rises

Every synchronizer is an instance of ``sync_2ff`` with the registers ``stage1_q`` and ``stage2_q``. While a domain is
in reset, its synchronizer stages hold the values below. The reset synchronizers are cleared while their input is low
and take a 1 into one more stage at each of the two edges of the release. The handshake synchronizers of the APB
bridge reset to 1 and keep it through the whole internal reset, the two edges of the release included, so a low
request, acknowledge or core-ready level is believed only once it has crossed after the reset. Every stage must take
its value from the reset itself and not from a clock edge, because in test mode no scan_clk edge need fall inside a
reset.

.. list-table::
   :header-rows: 1
   :widths: 34 10 28 28

   * - Synchronizer
     - Domain
     - ``stage1_q``
     - ``stage2_q``
   * - ``u_clock_reset.u_core_reset_sync.u_sync``
     - clk_core
     - 0 while ``rst_core_n`` is low, 1 from edge 1
     - 0 while ``rst_core_n`` is low, 1 from edge 2
   * - ``u_clock_reset.u_apb_reset_sync.u_sync``
     - pclk
     - 0 while ``presetn`` is low, 1 from edge 1
     - 0 while ``presetn`` is low, 1 from edge 2
   * - ``u_clock_reset.u_core_reset_apb_sync.u_sync``
     - pclk
     - 0 while ``rst_core_n`` is low, 1 from edge 1
     - 0 while ``rst_core_n`` is low, 1 from edge 2
   * - ``u_apb_bridge.u_request_sync``
     - clk_core
     - 1
     - 1
   * - ``u_apb_bridge.u_ack_sync``
     - pclk
     - 1
     - 1
   * - ``u_apb_bridge.u_core_ready_sync``
     - pclk
     - 1
     - 1

``u_core_reset_apb_sync`` is the APB bridge's view of the core reset. It is cleared by ``rst_core_n`` alone, its edges
are pclk edges counted from the rise of ``rst_core_n``, and a pclk reset leaves it as it is. In test mode it is
bypassed like the other reset synchronizers. Register names are given from the ``sector_cache`` instance down.

Where requests meet
-------------------

Lookups around an update of the same sector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let r be the cycle in which a lookup reads the directory. It is the cycle after the request transfer unless that cycle
is held, and it moves on by one for every held cycle. A cycle is held when the directory port goes to an ingress
update (three cycles after the last beat of every data sector and failed notice of the window's track) or to an APB
directory access that has waited 15 cycles. For a sector of the looked-up tag, a is the cycle in
which its first beat is accepted, s = a+2 the cycle in which its start takes effect, and L the cycle of its last beat.
A start that waits moves s on by the cycles it waited.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - r
     - Outcome
   * - r <= s-1
     - As before the sector. An older good copy answers hit and is pinned.
   * - r = s
     - Miss if the sector took the slot of the older copy, otherwise as before the sector.
   * - s+1 <= r <= L+2
     - Pending
   * - r >= L+4
     - As after the sector: hit on the new copy if good, failed if bad.

r never equals L+3, the cycle of the update, because that cycle is held. For a retry notice the entry is visible from
r = s+1 in the same way, and it lasts until the sector or a failed notice completes. A slot that is being filled never
answers pending by itself, which is why r = s can answer miss. A failed notice answers failed
from r = L+4. While an APB directory access waits, it can take the port ahead of any lookup or ingress update and
delay it by one cycle, and the bench allows for that.

Lookups around a CONTROL write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Let w be the clk_core cycle in which the core carries out a CONTROL write. It is the one cycle of the APB transfer's
wait states in which ``u_apb_bridge.reg_request_q`` and ``u_apb_bridge.reg_write_q`` are 1 with 0x007 in bits 11:2
of ``u_apb_bridge.reg_address_q`` (bits 1:0 are ignored, so byte addresses 0x01C to 0x01F all reach CONTROL). ``u_registers.hit_disable_q`` holds the new value from cycle w+1. A lookup takes the
value of the bit in its cycle r, the cycle of its directory read as defined above:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - r
     - Outcome
   * - r <= w
     - The value before the write
   * - r >= w+1
     - The value written

A lookup whose directory read is in exactly cycle w therefore follows the old value, and the first to follow the new
one reads in cycle w+1. Uncontended, that is a lookup whose request transfer is in cycle w. The bit only turns a hit
into a miss. A hit that was answered before the bit took effect sends its 512 words, and clearing the bit does not
bring back a hit that was answered miss.

Seen at the ports, w lies after the rising pclk edge that starts the transfer's access phase and before the rising
pclk edge at which ``apb_pready`` rises. A lookup whose r lies before the first of those edges follows the old value,
one whose r lies after the second follows the new value, and in between the outcome changes once, at w.

A core reset clears the bit, like every register, and a pclk reset alone leaves it as it was. A CONTROL write that the
pclk reset abandoned may or may not have been carried out, so firmware reads CONTROL back after such a reset.

Re-read of a cached sector
~~~~~~~~~~~~~~~~~~~~~~~~~~

Lookups follow the table above. Until the re-read ends, the older copy answers hit unless the re-read took its slot.
When the re-read ends good, the older copy's slot is freed, or made STALE if pinned, and hits from then on return the
new copy. When it ends bad, the entry records the error, lookups answer failed and the older copy can no longer be
reached. Its slot leaves by eviction, or is freed when a later copy ends good. A band member whose accumulated bit is
set is stored and recorded with band_member 1 but not accumulated again. A re-read of such a sector that ends bad
records status 3 with band_member 1, because P and Q still hold the earlier good copy once. Firmware so never reads it
again for the band, and may rebuild it from P and Q if it cannot be read again.

A re-read may follow its own sector directly, with its first beat in L+1. It takes an in-flight entry of its own,
so every lookup from r = s+1 of the first copy to r = L+2 of the second answers pending, with no gap between the two,
also when APB moves the first update to L+4. From r = L+4 of the second copy, hits return the second copy. The same
holds for a data sector right behind a failed notice of its tag.

Pin against victim choice
~~~~~~~~~~~~~~~~~~~~~~~~~

A FREE slot is always chosen before a VALID one, so this case needs all four slots in use. The victim is chosen in
a+1 and claimed in s. If a hit pins it at the end of a+1 or in s, the pin wins. The hit returns the intact older
sector and the new sector's start waits one cycle for a fresh victim, which also moves s on by one.

The start also waits one cycle, with no pin taken, when the lookup deciding in s has a window flag set, no pending
entry, the window's track and the owner of the VALID victim slot, but an entry that no longer names that slot. This
follows a failed re-read of that tag or an APB write of its entry.

Neither wait applies to a lookup that takes CONTROL.hit_disable as 1 in its read (section Lookups around a CONTROL
write). Such a lookup matches no slot's owner, so it pins nothing and the start goes ahead in s.

Rewrite against eviction
~~~~~~~~~~~~~~~~~~~~~~~~

A rewrite decides and pins in one cycle. If the slot is still VALID with the tag's owner, the rewrite is queued and
the sector leaves intact, because a pinned slot is never a victim. If it has been claimed, the rewrite misses. A
claim and a rewrite pin in the same cycle follow the previous case, with the pin winning.

Two readers on one slot
~~~~~~~~~~~~~~~~~~~~~~~

A hit and a rewrite of the same sector both get the whole sector. The slot has one reader at a time, so the one that
asks later waits for the other's last word. In the same cycle the order is cancel pass, format egress, hit egress.

APB against lookups on the directory port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An APB directory access gets the port in a cycle that no one else wants or, once it has waited 15 cycles, in the next
cycle ahead of everyone. A lookup held by it is answered one cycle later with no other change. An APB read returns the
entry as written up to the cycle before. An APB write and an ingress update of the same index are ordered by their
port cycles, the later one wins, and the order is free as seen at the ports. A lookup whose directory read follows an
APB write sees the written entry.

Band switch against a member
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Writing BAND_NEXT switches nothing by itself. A member in progress completes into the current band.
* The switch takes effect at the start of the first sector of the window's track whose index lies in the next band.
  A sector whose index lies in both bands counts for the next band.
* The switching member waits while a cancel pass of the old band is pending or running, and while an earlier pass
  is running, so the old P and Q leave complete.
* If the switching member ends bad, the old band has already left intact and the cancel pass returns the new band's P
  and Q to zero.
* After a window move no sector is a member until the switch, because the current band belongs to the old track.

Deferred new-band members
~~~~~~~~~~~~~~~~~~~~~~~~~

While a member of the current band has a retry outstanding, the switch is deferred. A next-band sector that starts
meanwhile is stored and recorded with band_member 0, is not accumulated, counts in COUNT_DEFERRED and sets
member_deferred. It answers lookups normally. The switch happens at the first next-band sector that starts once no
such retry is left, and firmware then reads the deferred sectors again so that they are accumulated. A retry stops
deferring the switch when its data sector starts or its failed notice is decided (a+2 of that transfer), so a
next-band sector right behind either switches the band.

Snapshot against a busy formatter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A snapshot does not wait for the formatter once it has started. It starts only when two places of the format queue
are free and not reserved, and it reserves them. Its P and Q slots stay QUEUED while ``fmt_ready`` is low, and ingress
carries on with the other slots. A rewrite command that finds only reserved places waits, with command_busy set, so a
further COMMAND write gets ``apb_pslverr``. A second switch or a flush waits until three slots (two for a flush) can
be taken and the format queue has two unreserved places. Nothing is dropped and the formatter receives transfers in
queue order.

For example, with ``fmt_ready`` low, three rewrites of a cached sector are queued and then a flush is written. The
flush waits, with snapshot_busy set, until one rewrite has left, and the formatter then receives rewrite, rewrite,
rewrite, P and Q in that order.

Member during a snapshot
~~~~~~~~~~~~~~~~~~~~~~~~

A member that starts while a flush is pending or running waits, with ``dec_ready`` low, until the pass has ended,
and is then accumulated onto the zeros written behind it. After a band switch, the next member waits only while the
pass still writes zeros after a short switching member. Such a member ends with a length error, so the next member
then also waits for its cancel pass, about 530 cycles from the short member's last beat in all. Once the switching member has supplied word 511, the next
member starts without a bubble. A new switching member waits until the pass has ended. Sectors that are not members
go on during any pass.

Window move with retries outstanding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The move waits until ingress is idle. A move to another track clears the in-flight entries, so a lookup of such a
sector answers miss. When the decoder later delivers it, or a notice for it, the transfer is dropped and counted as
another track. A member of the old band with a retry outstanding is therefore missing from the P and Q that leave at
the next switch. A transfer whose first beat is accepted before the cycle of the move is judged against the old track,
and one accepted in that cycle or later against the new track. Seen from APB the cycle of the move is not known in
advance, so the order is free.

Window move at the end of a sector
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A move written while a sector is being received waits for its update. After a last beat in L with no beat accepted in
L+1 to L+3, the move takes effect at the end of L+4. Lookups of that sector answer pending up to r = L+2 and see the
new entry at r = L+4. From r = L+5 every index answers miss, because the move has cleared the window flags.

Band closed by a window move
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a move, sectors of the new track are stored and recorded with band_member 0 and are not accumulated until the
switch, even where their index lies in the old band. After a move to the same track, a sector whose index the closed
band had accumulated is recorded with band_member 1, also when it ends bad, because the closed band's P and Q still
hold that copy. ACCUMULATED keeps the bits of the closed band until that switch.
For example, with BAND_NEXT {0, 1}, a good sector {0, 0} switches the band and is accumulated. WINDOW is then written
with 1 and BAND_NEXT with {0, 0}. A good sector {1, 1} is recorded with band_member 0, and ACCUMULATED0 bit 0 stays 1.
A good sector {1, 0} then switches the band, and the P and Q with ``fmt_tag`` {0, 0} hold sector {0, 0} alone.
ACCUMULATED is cleared at that switch, and bit 0 is set again when {1, 0} ends good as the first member of the new
band.

Sector start against a cancel pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slot of a member that ended bad after it was accumulated stays CANCEL, neither a victim nor hittable, until the
cancel pass ends, and is FREE from the next cycle. A sector start registers its victim candidates in a+1 from the slot
states at the start of that cycle. A start whose a+1 lies before the FREE cycle evicts another copy, or waits if no
slot can be taken, and one whose a+1 is the FREE cycle or later takes the freed slot and keeps the other copies. Which
copy a later lookup finds therefore depends on that cycle, and the bench checks it in both directions.

Return to an earlier track
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every window move clears the window flags, so after a return to a track, every index answers miss until its sector or
failed notice has been received again. Old entries and slots from the earlier visit are never served.

Stale pinned slot
~~~~~~~~~~~~~~~~~

When a re-read ends good while the older copy is being sent as a hit, the hit completes with the older copy intact.
That slot becomes STALE, answers no new lookup, is not a victim and becomes FREE when its last pin is released.

CRC of P and Q sectors
~~~~~~~~~~~~~~~~~~~~~~

P and Q sectors carry their own CRC in the upper half of word 511, so they pass the ingress check when read back. A
member rebuilt from them has to have its CRC computed again.

Scan and test
-------------

``test_mode`` is changed only while clk_core, pclk and scan_clk are all stopped, and stays constant for a test
session. With ``test_mode`` at 1, both clock trees run on scan_clk and each internal reset follows its reset input, as
the section Reset release and synchronizer registers states. Eight chains shift on ``scan_clk`` with
``scan_en`` high, from ``scan_in[n]`` to ``scan_out[n]``, and capture is one scan_clk pulse with ``scan_en`` low. The
state after a test session is arbitrary, so both resets must be applied before functional use.
