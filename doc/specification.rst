sector_cache specification
==========================

The sector cache sits between the read channel's LDPC decoder and the drive's buffer manager and write formatter.
It receives decoded 4 KiB sectors of the current track window, checks their CRC-32, keeps up to four of them in
buffer slots and records every sector of the window in a tag directory. As band members complete, in any order, it
accumulates the band's outer-code parity (P by XOR, Q by Reed-Solomon over GF(2^8)). The buffer manager looks
sectors up and receives hits on an AXI4-Stream. Firmware moves the window, names the band and asks for rewrite and
parity sectors over APB, and those leave on the formatter stream.

The block is one flat level, ``sector_cache``, in IHP SG13G2. It runs at 118 MHz (8.47 ns) at the slow corner
(1.08 V, 125 C) and contains about 30,000 cells and nine SRAM macros. The SoC has one instance. Every stream moves
one 64-bit word per cycle, so a sector takes 512 cycles. What is seen at the ports and registers is specified in the
sector_cache interface specification, and the rules for the chip around the block are in the sector_cache
integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 16 48 20

   * - Unit
     - Instance
     - Function
     - Storage
   * - ingress
     - ``u_ingress``
     - West-edge input register and two-entry skid buffer, framing and beat count, CRC-32 residue check, track and
       band checks, in-flight and slot requests, beats to the slot bank and the parity engine, directory update
     - flops, accumulated vector (256)
   * - in-flight table
     - ``u_inflight``
     - Sectors with a retry pending or being received, searched by tag
     - INFLIGHT_DEPTH entries in flops
   * - slot control
     - ``u_slot_control``
     - State, owner tag, pin count and fill age of each slot, victim choice, snapshot slots, format queue count
     - flops
   * - slot bank
     - ``u_slot_bank``
     - Four slots with port and read registers, reader locks
     - 4 x RM_IHPSG13_1P_512x64_c2_bm_bist
   * - tag directory
     - ``u_directory``
     - Port arbiter, masked writes, initialisation sweep, window flags
     - 1 x RM_IHPSG13_1P_256x48_c2_bm_bist, flags (256)
   * - parity engine
     - ``u_parity``
     - GF(2^8) multiply, P and Q read-modify-write, snapshot, flush and cancel passes
     - 4 x RM_IHPSG13_2P_512x32_c2_bm_bist
   * - lookup unit
     - ``u_lookup``
     - Lookup pipeline, hit decision and pin, response buffer
     - flops
   * - hit egress
     - ``u_hit_egress``
     - Hit queue, slot reads, AXI4-Stream to the buffer manager
     - flops
   * - format egress
     - ``u_format_egress``
     - Transfer queue, slot reads, CRC of P and Q sectors, stream to the formatter
     - flops
   * - control registers
     - ``u_registers``
     - Configuration, commands, status, counters, interrupt
     - flops
   * - APB bridge
     - ``u_apb_bridge``
     - APB slave in the pclk domain and the handshake into the core domain
     - flops
   * - clock and reset
     - ``u_clock_reset``
     - Root clock muxes for test, reset synchronizers
     - cells behind wrappers

SRAMs, clock gates, clock muxes and synchronizers are used only through wrapper modules. The SRAM wrappers tie the
BIST inputs inactive and A_DLY and B_DLY to 1, as the datasheet asks. Only the directory wrapper brings the bit mask
out, and the slot and parity wrappers tie it to all ones.

Register groups with an enable are to be clock-gated by ``sg13g2_slgcp_1`` through the ``clock_gate`` wrapper, with
``scan_en`` on its test input. As built, the RTL gates six groups, and synthesis adds no gates of its own because every
register sits behind a root clock mux:

* the index of each in-flight entry (one gate per entry),
* the owner tag of each slot (four gates),
* the directory access registers DIR_INDEX, DIR_DATA and DIR_MASK,
* the accumulated vector,
* the window flags,
* the 256 snapshot copy flops of the parity engine (``u_parity/u_snapshot_gate``).

That is INFLIGHT_DEPTH + 8 gates, 90 at the default depth. Each gate is open while the core is in reset, so that
DIR_MASK and the other gated registers take their reset values from the clock in a simulator whose reset starts low.

Data formats
------------

Sectors and byte order
~~~~~~~~~~~~~~~~~~~~~~

A data sector is 512 beats of 64 bits. Beat w carries bytes 8w to 8w+7, with byte 8w+j on ``dec_data[8j+7:8j]``.
The tag is ``{track[7:0], index[7:0]}``, and the index addresses the directory. Slots, P and Q store word w of a
sector at address w, in the same byte order.

CRC-32
~~~~~~

Bytes 4092 to 4095 of a sector hold the CRC-32 of bytes 0 to 4091, least significant byte first, so the CRC is
``dec_data[63:32]`` of beat 511. The CRC is that of IEEE 802.3: reflected, polynomial 0x04C11DB7 (0xEDB88320
reflected), initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF.

Ingress runs the reflected register from 0xFFFFFFFF over all 4096 bytes without the final XOR. The sector is good
when the register equals the residue 0xDEBB20E3 after exactly 512 beats. The check thus needs no extra beat and no
knowledge of where the CRC field starts.

Worked example, with byte i equal to i mod 256 for i from 0 to 4091:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - beat 0
     - 0x0706050403020100
   * - CRC-32 of bytes 0 to 4091
     - 0x55C757F6
   * - beat 511
     - 0x55C757F6FBFAF9F8
   * - register after 512 beats
     - 0xDEBB20E3

Format egress sends P and Q sectors with the CRC of their own bytes 0 to 4091 in the upper half of word 511, in
place of the stored bits. Without this, a parity sector written to the drive would carry the parity of the members'
CRC fields and fail the check when it is read back. Rewrite data leaves unchanged.

Directory entry
~~~~~~~~~~~~~~~

The directory holds one 48-bit entry per index.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - The entry describes a sector.
   * - 2:1
     - status
     - 0 decoded, 1 decoded after retry, 2 failed, 3 CRC or length error
   * - 3
     - slot_valid
     - A copy is held in slot ``slot``. This is a hint that slot control confirms on every hit.
   * - 5:4
     - slot
     - Slot number
   * - 6
     - band_member
     - P and Q of the band that was current at the sector's completion hold a good copy of the index: this sector
       was accumulated, or an earlier good copy had been. A sector that was deferred or cancelled, or lies outside
       the current band or its track, records 0.
   * - 14:7
     - track
     - Track of the tag
   * - 15
     - length_error
     - The sector ended on a beat other than 512.
   * - 25:16
     - beat_count
     - Beats received, saturating at 1023
   * - 47:26
     - reserved
     - Written 0 by the sweep and never by the hardware afterwards

Every update is one masked write. There is no read-modify-write anywhere.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Event
     - Write
   * - good data sector
     - Bits 25:0: valid 1, status from ``dec_status``, slot_valid 1, slot, band_member, track, length_error 0,
       beat_count 512
   * - CRC error
     - Bits 25:0: valid 1, status 3, slot_valid 0, slot 0, band_member as for a good sector that is not a member
       (1 when an earlier good copy of the index was accumulated into the current band), track, length_error 0,
       beat_count 512
   * - length error
     - Bits 25:0: valid 1, status 3, slot_valid 0, slot 0, band_member as for a CRC error, track, length_error 1,
       beat_count
   * - failed notice
     - Bits 25:0: valid 1, status 2, slot_valid 0, slot 0, band_member 0, track, length_error 0, beat_count 0
   * - retry-pending notice
     - none, the in-flight table answers for the sector
   * - sweep after core reset
     - all 48 bits 0
   * - APB indirect write
     - DIR_DATA under DIR_MASK, one write

Note that the directory status codes differ from those of ``dec_status``, where 2 is a retry notice and 3 a failed
notice.

Parity
~~~~~~

The band is the index range from band_first to band_last of one track, with band_last minus band_first at most 254.
A member of index i has the coefficient k = i - band_first and adds its word d[w] to the band's parity:

* P[w] = P[w] XOR d[w]
* Q[w] = Q[w] XOR (g^k * d[w]), bytewise in GF(2^8)

The field polynomial is x^8 + x^4 + x^3 + x^2 + 1 (0x11D) and g = 2. Since g has order 255, the coefficients of 255
members are distinct, which is why a band holds at most 255 sectors. P and Q are 64-bit words, each held in two
32-bit macros (``u_p_low`` and ``u_q_low`` hold bits 31:0, ``u_p_high`` and ``u_q_high`` bits 63:32).

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 7
     - 8
     - 9
     - 254
   * - g^k
     - 0x01
     - 0x02
     - 0x04
     - 0x80
     - 0x1D
     - 0x3A
     - 0x8E

Worked example for a band from index 10 to 20 whose only member is the CRC example sector at index 11 (k = 1). P is
that sector, and the formatter sends it with word 511 equal to 0x55C757F6FBFAF9F8. Word 0 of Q is 0x0E0C0A0806040200
and word 16 is 0x131117151B191F1D. Word 511 of Q is sent as 0xB63F19CDEBE9EFED, where 0xB63F19CD is the CRC of Q's
bytes 0 to 4091.

Pipelines
---------

Cycles are clk_core cycles. A transfer at a port happens in the cycle in which valid and ready are both high. "At
the end of cycle n" means at the rising edge that closes cycle n, so the new value is seen in cycle n+1.

Ingress
~~~~~~~

Every ``dec_*`` input is captured by a register beside the west edge, and ``dec_ready`` comes straight from a
register. The skid buffer holds the two beats that can arrive after ready falls. Only after the input register does
the data fan out, one stage each, to the slot bank and the parity engine. Let a be the cycle in which the first beat
of a transfer is accepted and L the cycle of its last beat. A notice has a = L.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Ingress
   * - a
     - Beat accepted.
   * - a+1
     - The beat is in the input register or the skid buffer. Its index is searched in the in-flight table, and slot
       control registers its victim candidates from the slot states at the start of the cycle.
   * - a+2
     - The beat is in the decision register. Track and band checks, beat count and CRC update. Sector start: the
       in-flight entry is allocated or taken over, the victim is claimed (FILLING, owner set), and the member,
       candidate and deferral decisions are taken. A band switch and its pass start here. All of this takes effect
       at the end of a+2.
   * - a+3 on
     - Each beat goes to the slot write register at its word address and, for a member, to the parity beat register,
       which the parity engine multiplies by g^k.
   * - L+2
     - The last beat is in the decision register. The result (good, CRC error, length error) and the entry data
       enter the end stage.
   * - L+3
     - The directory write is presented. At the end of L+3 the in-flight entry is released, the slot changes state
       and the accumulated bit is set for a good member. The window flag of the index is set one cycle later and
       forwarded, so a lookup that reads the directory in L+4 sees it.

The sector start waits in a+2 while any stall listed under Ordering rules applies, and every cycle of waiting moves
the start and all that follows by one cycle. A retry-pending notice takes an in-flight entry at its start and writes
nothing else, and a second notice for a tag that has an entry changes nothing. A failed notice writes the directory in
L+3 (which is a+3) and releases the tag's retry entry at the end of that cycle, if there is one.

The end stage has two places. An update that APB displaces from the directory port waits one cycle with its release
and slot change, and the next transfer still ends behind it without lowering ``dec_ready``.

Back-to-back sectors run without a bubble, except right behind a one-beat data sector (section Slot control). In a+2
of a sector that follows another directly, the previous sector is in its L+3, and an allocation may take the entry
released in the same cycle. A sector of the same index starting in that cycle sees the accumulated bit that is being
set through a forward, so a member read twice back to back is accumulated once.

Beats past the 512th are dropped, neither written nor accumulated, and the sector ends with a length error. A
transfer whose track differs from the window's is accepted at full rate and dropped. It takes no entry and no slot,
writes nothing and is counted.

In-flight table
~~~~~~~~~~~~~~~

Each of the INFLIGHT_DEPTH entries holds valid, the index and its kind (retry or receiving). Every entry belongs to
the window's track, because transfers of other tracks are dropped. The lookup unit searches it by the full tag and
ingress by the index, each into a register. Allocation takes the lowest free entry, and an entry released in the same
cycle counts as free. Where one entry is released and allocated at the same edge, the allocation wins. A retry notice
for a tag without an entry takes one only while at least two are free, so one entry always remains for the sector
being received.

A data sector takes over only a retry entry of its own tag and turns it into a receiving entry. It never takes over a
receiving entry, which the end stage of an earlier copy will release. Otherwise it allocates a free entry, so a
re-read right behind its own sector has an entry of its own. A window move to another track clears every entry.

Slot control
~~~~~~~~~~~~

Slot control, not the directory, is the record of what a slot holds. Each slot has a state, an owner tag, a 4-bit pin
count and a fill age.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Meaning and exits
   * - FREE
     - Empty. Leaves when claimed by a sector start or a snapshot.
   * - FILLING
     - Being written by ingress. Never hittable. Goes to VALID on a good end, to FREE on a bad end, or to CANCEL if
       the sector was accumulated.
   * - VALID
     - Holds a good sector of its owner. Hittable and, with a pin count of 0, a victim.
   * - STALE
     - Holds an older copy that a newer good copy replaced while it was pinned. Neither hittable nor a victim. Goes to
       FREE when its pin count reaches 0.
   * - CANCEL
     - Holds a bad member for the cancel pass. Goes to FREE when the pass ends.
   * - SNAPSHOT
     - Being written with P or Q by a snapshot or flush pass. Goes to QUEUED when the pass ends.
   * - QUEUED
     - P or Q waiting for or being sent to the formatter. Goes to FREE when its last word has been transferred.

The victim of a sector start is the lowest-numbered FREE slot, or else the VALID slot with a pin count of 0 that was
filled longest ago. Slot control registers the candidates in a+1 from the slot states at the start of that cycle, and
the claim in a+2 checks them again. If a pin was taken on the victim at the end of a+1, or may be taken in a+2, the
pin wins and the sector start waits exactly one cycle. The start also waits exactly one cycle if the victim was
claimed at the end of a+1 (by a flush or by the start of a one-beat data sector just ahead). In every cycle in which a
start's claim fails, the next candidates leave out the slots that the deciding lookup of that cycle may pin. A
switching member takes the first candidate, and its P and Q the second and third.

Whether the deciding lookup pins in a+2 follows from the directory output, which cannot reach ingress in the same
cycle. The claim check therefore uses the lookup's registered stage-2 fields instead: window flag set, no in-flight
match (or a rewrite), the tag's track equal to the window's, and an owner match on a VALID slot. This equals the real
pin except when the entry no longer names that slot, after a failed re-read or an APB write. The start then waits one
cycle although no pin is taken.

Evictions write nothing to the directory, because a blind masked write could hit a newer entry at the same index.

When tag T ends good in slot s, s becomes VALID with owner T. Any other VALID slot with owner T goes to FREE if its
pin count is 0 and to STALE otherwise. When a re-read of T ends with an error, the older VALID copy stays where it is.
Lookups then answer failed from the directory, and the old slot can be evicted or freed by a later good copy. A slot
has at most one reader at a time, and the slot bank grants a lock in the order cancel pass, format egress, hit egress.
A slot is never written and read at once. The pin count has 4 bits and reaches at most 8 (four hits and four
rewrites).

Tag directory
~~~~~~~~~~~~~

The single port serves, in falling priority:

#. the initialisation sweep after a core reset, which owns the port for 256 cycles,
#. an APB access that has waited 15 cycles,
#. the ingress update,
#. the read of lookup cycle 1, for a lookup or a rewrite,
#. APB in any other cycle.

APB therefore gets the port within 16 cycles of asking, once the sweep has ended. A waiting rewrite enters the lookup
pipeline in the first cycle in which cycle 1 is free, no request is accepted or waits in front of it, and a format
place is free and not reserved. It therefore ranks below lookups. A format place is free again from the cycle after
the transfer of its word 511. Once a rewrite has waited 16 cycles in which the format queue had a free place,
``lkp_req_ready`` is held low until the rewrite has entered, because lookups in every cycle would otherwise keep it
out for good. This normally takes one cycle, and longer only if the format queue fills meanwhile.

The wait counts only cycles in which the format queue has a place that is free and not reserved. In a cycle without
one the count holds its value and goes on from there once a place is free again, so a full queue in the middle of a
wait does not restart it. The count returns to 0 only when the rewrite enters, and ``lkp_req_ready`` is low from the
cycle after the sixteenth counted cycle. With t the first counted cycle, a wait that counts six cycles, finds no
place for four and then counts ten more has ``lkp_req_ready`` low in t+20.

Such a wait cannot be made at the ports, as far as a reading of the RTL shows (no proof was run). While a rewrite is
pending, a pass starts only when at most one place is taken, because the rewrite counts as a taken place in
``format_two_places``, so a place stays free for the rewrite. The bench's check of the rule (``rewrite_wait_resume``
in the registers run) therefore holds the place signal ``format_rewrite_place`` low for four cycles by a force.

There is no bypass. A write presented in cycle t is seen by a read presented in cycle t+1 because the macro updates
its array at the clock edge. An ingress update displaced by APB goes one cycle later, and its release and slot
change go with it.

The window flags are 256 flops, one per index. Every window move clears them all, a move to the same track included,
and every directory write at an index, from ingress or APB, sets its flag. A lookup or rewrite of an index whose flag
is clear answers miss. No sweep is needed at a window move, since every lookup compares the entry's track and flag.

Lookup unit
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Lookup
   * - 0
     - Request transfer. The request enters stage 1, or the one-place request buffer while stage 1 is held.
   * - 1
     - The directory read is presented, the in-flight table is searched, the tag is compared with the four slot
       owners, its track is compared with the window's and the window flag is read, all into registers and so at the
       same instant. When the port goes to an ingress update or to an APB access that has waited 15 cycles, cycle 1 is
       held and repeated in the next cycle.
   * - 2
     - The decision is taken from the directory output. The entry's slot number selects one registered owner match,
       so only a 2-bit select and a short compare follow the macro. A hit takes its pin at the end of this cycle, and
       the decision is registered in ``decision_q``.
   * - 3
     - The decision enters the response buffer, where the response can be valid on the port. A hit is pushed into the
       hit queue and hit egress issues its first slot read.
   * - 6
     - The first word is in the hit egress read register, and the output register puts it on ``bm_tdata`` in the
       next cycle.

The decision takes the first rule that applies:

#. an in-flight match answers pending,
#. a clear window flag, a tag whose track is not the window's, an invalid entry or an entry of another track
   answers miss,
#. status failed or CRC error answers failed,
#. a good status with slot_valid, the owner match of the entry's slot and that slot VALID answers hit,
#. anything else answers miss, a FILLING slot included.

The rule on the tag's track takes the compare registered in cycle 1. Slot control's claim check predicts a pin from
the same register (section Slot control), so the decision and the prediction agree in every term that the prediction
uses.

Pending comes only from the in-flight table. A FILLING slot with a matching owner in cycle 1 may have been given to
another tag at the edge that ends cycle 1, and the table entry of a sector being received is written at that same
edge, so every lookup that should see the sector as pending finds its entry.

A rewrite takes the same decision with two differences. It skips the in-flight table, so it sends the copy that is
VALID at its decision, and anything that is not a hit is a miss.

The lookup port holds a request buffer of two places (stage 1 and the buffer in front of it), a response buffer of
four and a hit queue of four. ``lkp_req_ready`` is a register computed from the occupancy of the next cycle. Every
accepted request holds a response place until its response has been taken, and a hit queue place until the end of
cycle 3 for a miss, or until its hit has been unpinned, so ``lkp_req_ready`` can rise in cycle 4 after a miss. A
pending or failed answer frees its place like a miss. A decision therefore always finds its places, and a held cycle 1
never drops a request. Because the pin is taken once, at the decision, ``lkp_rsp_ready`` can fall in any cycle without
a pin being counted twice.

Parity engine
~~~~~~~~~~~~~

The multiply by g^k works on the ingress data in the operand register, ahead of the loop. Only an XOR sits between
the SRAM output and the sum registers ``p_sum_q`` and ``q_sum_q``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Accumulate of word w
   * - t
     - Port A reads P[w] and Q[w] while the operands d and g^k d are held in the operand register.
   * - t+1
     - ``p_sum_q`` takes P[w] XOR d and ``q_sum_q`` takes Q[w] XOR g^k d.
   * - t+2
     - Port B writes both sums back to word w.

A snapshot pass runs in lockstep with the first member of a new band. In the cycle in which word w would be read for
accumulation, port A reads the old P[w] and Q[w]. These are written to the two snapshot slots at word w, and port B
writes the new P[w] = d and Q[w] = g^k d, the sum registers taking the operand alone. After a short member the pass
runs on with zero words, so it always covers all 512 words. A flush pass is the same with 512 zero words and starts
on its own. When the old band was empty (after a core reset) the switching member writes P and Q directly and no
snapshot is taken.

A beat given to the engine in cycle s is read on port A in s+1, summed at the end of s+2 and written on port B in
s+3, and its snapshot word is written to the slot in s+4. The pass ends one cycle after the snapshot write of word
511, and its two slots then turn QUEUED.

A pass with a snapshot reserves two places of the format queue when it starts and uses them for its P and Q. A
rewrite takes only a place that is free and not reserved, otherwise it waits. So the P and Q of a pass always find
their places, even when ``fmt_ready`` is held low for the whole pass.

When a snapshot or flush pass ends, its P and Q wait as a set, and two sets can wait, in pass order. A rewrite enters
the format queue in the cycle after its decision (lookup cycle 3). A set's P enters in the first cycle, from the cycle
after its pass ends and after the Q of any set ahead of it, in which no rewrite enters the queue and no rewrite is in
its decision cycle (lookup cycle 2). Its Q enters in the next cycle, so nothing enters the queue between a band's P
and Q.

A cancel pass follows an accumulated member that ended with a CRC or length error. The member records
band_member 0. Once the accumulate pipeline is empty and any pass has ended, with or without a snapshot, the cancel
pass reads the accumulated words (0 up to the smaller of the beat count and 512, less one) from the member's slot and
accumulates them again with the same k, which removes the member from P and Q. The slot is then freed.

The cycles of a cancel pass are fixed. With the member's update presented in cycle u, the pass starts in u+1, but not
before four cycles after the member's last accumulated word was given to the parity engine, and not before the
cycle after a pass ends. It ends (``cancel_done``) eight cycles after its start plus one cycle for each word, so 520
cycles for a whole sector, and the slot is FREE from the next cycle. A member start waiting for the pass, and a
sector start that finds the slot FREE, follow from that cycle. Behind a short switching member the pass first writes
the missing zero words, one a cycle from the member's last beat, so decoder gaps inside the member move the cancel
pass too.

Hit and format egress
~~~~~~~~~~~~~~~~~~~~~

Both read a slot under its lock. A read issued in cycle t (``read_valid``) returns its word in cycle t+3, after the
slot port register, the macro and the read register. Each egress issues a read only when its output FIFO has a place
for the word, so ``bm_tready`` and ``fmt_ready`` can fall in any cycle.

Hit egress serves its queue of four hits in order. A hit pushed in cycle p reads word 0 in p, so word 0 is on
``bm_tdata`` in p+4, and word 0 of the next hit follows word 511 with no gap. The unpin is a register pulse in the
cycle after the transfer of word 511. The output FIFO has five places.

Format egress serves its queue of four transfers in order. A transfer pushed in cycle p reads word 0 in p+1 and has
it on ``fmt_data`` in p+6, one stage later than hit egress because of the CRC register. For P and Q it computes the
CRC of bytes 0 to 4091 as the words pass and replaces the upper half of word 511. A P or Q slot is freed and a rewrite
unpinned in the cycle after the transfer of word 511. The output FIFO has six places.

APB bridge
~~~~~~~~~~

In the access phase the pclk side captures address, direction and write data into pclk registers and raises
``request_q``. The core side synchronizes it with two flops, performs the access on the register bus, holds the read
data and error in core registers and raises ``ack_q``. The pclk side synchronizes the acknowledge, completes the
transfer from the held registers and lowers the request, and the core lowers the acknowledge once it sees the request
low.

The core side takes a request two or three clk_core cycles after ``request_q`` rises and passes it to the control
registers as a one-cycle pulse, with address and data copied into core registers at that edge. The pclk side reads
the held read data and error directly, since they are stable from before ``ack_q`` rises.

The pclk side sees the core reset through a two-flop reset synchronizer of ``rst_core_n`` clocked by pclk
(``u_clock_reset.u_core_reset_apb_sync``), which is asserted at once and released at the second pclk edge after
``rst_core_n`` rises. A transfer whose setup phase ends while the core is in reset, that is with ``rst_core_n`` low at
the pclk edge that ends the setup phase, is refused in its second access cycle. ``apb_pready`` then rises in its third
access cycle with ``apb_pslverr`` 1 and ``apb_prdata`` 0. The transfer raises no request and is never carried out. A
transfer that is still waiting to raise its request when the core reset comes is refused in the same way. The refusal
waits for the second access cycle because the pclk view of a release trails it by two edges, so in the first access
cycle a transfer whose setup phase came just after the release would still see the reset.

The pclk side also synchronizes a core-ready indication (``core_ready_q``). The core side holds it low in its reset
and until it has seen the request line low, which is three clk_core cycles after its reset ends because the request
synchronizer resets to one. A transfer already requested when the core reset comes ends with the error once the
indication falls. A transfer whose setup phase ends after the release raises its request only once the indication is
high again, so it waits until the core side has seen the request line low and is then served, also during the sweep.
After a pclk reset the pclk side raises a new request only once it sees the acknowledge low. If the request falls
while the core is carrying out an access, the core finishes it and does not acknowledge it, so a later request is
never answered with the old data. Without these rules a request could be taken twice, or wait for an acknowledge that
never comes.

The held registers of the bridge have no reset, on either side. ``held_read_data_q`` and ``held_error_q`` keep the
response, because a core reset right after the acknowledge must not change the response that the pclk side is taking,
and with a reset a zeroed read would be returned as OKAY. ``held_write_q``, ``held_address_q`` and
``held_write_data_q`` keep the request, because the core side can still take it after a pclk reset (section Reset of
the pclk domain alone). Every other flop of the block is reset.

Ordering rules
--------------

These are the only stalls and bypasses in the design, and the protocol models use exactly these.

Visibility
~~~~~~~~~~

* The directory has no bypass. A write presented in cycle t is seen by a read presented in t+1.
* The in-flight table, the slot states and the window flags change at the same edge as the directory write that
  belongs with them.
* Pending from the start. The in-flight entry of a sector that starts without waiting is written at the end of a+2,
  so the search of a lookup whose cycle 1 falls in a+3 or later finds it.
* Update visibility. The directory write of a transfer ending in L is presented in L+3, so a lookup whose cycle 1
  falls in L+4 or later sees the new entry and no pending entry. A lookup whose cycle 1 falls in L+3 is held to L+4.
  If APB takes the port in L+3 after its wait, both move one cycle later.
* A hit is final only when slot control confirms, in the pin cycle, that the slot is VALID and owned by the tag.

The outcomes that follow at the lookup port are listed in the interface specification, section Where requests meet.

Stalls
~~~~~~

Ingress holds a beat in its decision register, and so lowers ``dec_ready`` once its skid buffer fills, in these
cases. Otherwise it accepts a beat in every cycle.

* During a core reset and the sweep after it.
* At a sector start with no slot FREE or evictable.
* At a transfer that needs an in-flight entry when none may be taken.
* At a member start while a cancel pass is pending or running, or a flush is pending or its pass has not ended.
* At a plain member start while a pass still generates words of its own. These are the zero words after a short
  switching member. Once a switching member has supplied word 511, the next member starts without a bubble.
* At a band switch while the previous pass is still running, and until three slots can be taken (one when the old
  band is empty) and, for a snapshot, the format queue has two free places that are not reserved.
* For one cycle when a pin, a flush or the start of a one-beat data sector just ahead takes the chosen victim first,
  as described under Slot control.
* At a last beat while both places of the end stage are taken.

The lookup port stalls when the response buffer or the hit queue has no place for a request in flight, while the place
in front of cycle 1 holds a request, and while a rewrite that has waited 16 cycles enters. Cycle 1 is held when the
directory port goes to an ingress update or to APB after its wait. The egress units stall on their stream's ready and,
for one slot, on another reader's lock.

The parity engine needs no stall of its own. A member never revisits a word, the snapshot pass reads word w before the
new value of w is written, member beats and the words that a pass generates never meet, and the cancel pass starts
only when the accumulate pipeline and any pass are empty. No read therefore meets a pending write of the same word,
and port A never reads the word that port B writes in the same cycle.

Bands and the window
~~~~~~~~~~~~~~~~~~~~

A band belongs to the track that was the window's when it became current, and it is open until the next window move.
Firmware names the next band, and the switch takes effect at the start of the first candidate, a data sector of the
window's track whose index lies in the next band. While a next band is named, this test comes before the member test,
so a sector whose index lies in both bands switches the band. A member is a data sector of an open band's track whose
index lies in the band and whose accumulated bit is clear. The accumulated vector has one bit per index. A bit is set
when a member ends good, and the whole vector is cleared at every switch and every flush, so a member read twice is
accumulated once.

The switch is deferred while an old-band member has a retry outstanding, that is while the in-flight table holds a
retry entry with an index in the open current band. A candidate that starts meanwhile is stored and recorded with
band_member 0, not accumulated, counted and signalled, and firmware reads it again after the switch.

Every WINDOW write is a move, also to the same track, and a write while a move is pending replaces its track. The
move waits until ingress is idle: no beat in the input register, the skid buffer or the decision register, no sector
open and no update waiting in the end stage. It then takes effect at the end of that cycle. After a transfer whose last
beat is accepted in L, with no beat accepted in L+1 to L+3, this is the end of L+4, one cycle after its update has
been written. A move written during back-to-back traffic waits for the first such gap. At the move, in one cycle:

* the track is set,
* the current band is closed, so no sector is a member until the next switch,
* the window flags are cleared,
* the in-flight entries are cleared if the track changes,
* if no next band is named and a band is current, the same indices on the new track become the next band.

Nothing is written to the directory, and the accumulated vector is kept. It still records what the closed band's P
and Q hold, and it is cleared at the switch that sends them. The old band's P and Q thus leave by the snapshot at the
first candidate on the new track. Without the closing, a sector of the new track would be folded into the old band's
P and Q.

A flush waits until no sector is open, the accumulate pipeline and any pass are empty, two slots can be taken and the
format queue has two free places that are not reserved. Members stall while it is pending, but other sectors do not,
so under steady traffic of non-members it waits for a gap between sectors. A flush starts only in a cycle in which no
sector starts. It takes the first two candidates registered in the cycle before, checked against pins as a sector
start's claim, P in the first and Q in the second. It copies P and Q into the two slots, writes zeros behind and
clears the accumulated vector, and the current band stays as it is. A flush with no current band is refused.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Mode
   * - clk_core
     - 8.47 ns
     - SoC clock generator
     - func
   * - pclk
     - 20 ns
     - firmware processor's peripheral bus, asynchronous to clk_core
     - func
   * - scan_clk
     - 40 ns
     - test controller
     - shift

The only data crossing is the APB bridge, in both directions through two-flop synchronizers, and from releases 1.6,
2.3 and 2.4 on ``rst_core_n`` also has a reset synchronizer on pclk for the bridge. The bridge's paths are bounded with
``set_max_delay -ignore_clock_latency`` of 8.0 ns and ``set_false_path -hold``, and no clock groups are declared.
``apb_irq`` is a core-domain register that the firmware processor synchronizes.

Test entry and capture
~~~~~~~~~~~~~~~~~~~~~~

A clock mux at each root selects scan_clk for both the clk_core and the pclk tree whenever ``test_mode`` is 1.
``test_mode`` is static for a whole test session and changes only while all three clocks are stopped, so the muxes
never switch a running clock and cannot make runt pulses. In test mode both trees therefore run on scan_clk through
shift and capture, and the reset synchronizers pass the reset inputs straight through.

Capture is one scan_clk pulse with ``scan_en`` low. It is not a timing mode of this block. Every functional path is
timed at its functional period in the func mode, and a capture cycle of one scan_clk period adds no setup case. The
one new case in capture is hold between the two trees, which now share a clock. The shift constraints leave
``scan_en`` free, so those paths get hold checks under scan_clk at both corners there.

Full scan uses eight chains of equal length, within one flop. A chain stays on one tree, or crosses to the other
only through a lockup latch (``sg13g2_dllrq_1``), and never ends on a synchronizer's first stage. Every first stage
stands right before its own second stage in its chain, so it feeds no other flop.

As built from the 28,084-cell netlist, chains 0 to 3 hold 673 flops and chains 4 to 7 hold 672 each. Chain 0 also
carries the 84 pclk flops between two lockup latches (``scan_lockup_0`` and ``scan_lockup_1``), and every chain
starts and ends on a clk_core flop. The fixes of releases 1.6, 2.3 and 2.4 add three pclk flops (the bridge's
``waiting_q`` and the two stages of ``u_core_reset_apb_sync``).

Reset of the clk_core domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` clears every core-domain register at once, except the two held response registers of the APB bridge,
and is released through a two-flop synchronizer. All
core-domain state returns to its reset value: window track 0, no current or next band, accumulated vector and window
flags clear, in-flight table empty, every slot FREE, queues empty, counters and interrupt bits 0, directory masks all
ones. The SRAM contents are not cleared. The directory is rewritten by the sweep, and the parity memories need no
clearing because the first band after reset writes P and Q directly.

While the core is in reset and during the sweep, ``dec_ready`` and ``lkp_req_ready`` are low and every valid output of
the core is low, so partial hit and format transfers are abandoned. An APB transfer whose setup phase ends while
``rst_core_n`` is low, or that waits for its answer when it falls, ends with ``apb_pslverr``, and one whose setup
phase ends after the release is served, also during the sweep (section APB bridge). After its reset the core side
takes a request only once it has seen the request line low, so a transfer that was answered with an error is never
carried out late.

The sweep starts when the synchronized reset is released and writes zero to the 256 entries in 256 cycles. In the
first cycle after it ``init_done`` is set, and ``dec_ready`` and ``lkp_req_ready`` rise one cycle later, since both are
registers. That is about 258 cycles after ``rst_core_n`` rises, depending on its phase to clk_core, and a beat or a
lookup in the first ready cycle is served normally. Register accesses work during the sweep, and a directory access
waits for its end.

Reset of the pclk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` clears the pclk side of the bridge, except the held request registers, and is released through its own
synchronizer. The transfer in progress is abandoned, and ``apb_pready`` stays low until the pclk side leaves reset.
The core keeps running with its configuration, streams and interrupt unchanged. A pclk reset drops the request line,
and the core side can still take the request during the two clk_core edges in which it has not yet seen the line low.
Such a take loads the transfer as it was written, since the held request registers keep it. If the request had already
reached the core, the core finishes that access and then waits for the request line, which it sees low because the
pclk side was reset. An abandoned write is therefore carried out as written or not at all. A transfer that starts in
the first pclk cycle after the reset ends is served normally.

Timing budgets
--------------

All budgets count from the mean clock arrival at the unscheduled registers. The setup uncertainty is 0.25 ns, the
hold uncertainty 50 ps and the derate 5% early and late. Every port register is an unscheduled sink.

Ports
~~~~~

Every input is captured by a register at its edge and every output comes from a register, except the reset and test
inputs.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside (ns)
     - Inside (ns)
   * - decoder ``dec_``
     - clk_core
     - 5.5
     - 2.97
   * - buffer manager ``bm_``
     - clk_core
     - 3.8
     - 4.67
   * - lookup ``lkp_``
     - clk_core
     - 4.2
     - 4.27
   * - formatter ``fmt_``
     - clk_core
     - 3.4
     - 5.07
   * - APB ``apb_``
     - pclk
     - 10.0
     - 10.0

The decoder leaves 2.97 ns inside, of which the uncertainty and a scan flop's setup (0.47 ns at slow) take 0.72 ns.
About 2.2 ns remain for the input buffer and wire, so the ``dec_`` registers are placed beside the west pins and
nothing else sits on that path. ``dec_ready`` has about as much left after its clock-to-output.

Scan ports in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~

The requirements give no budgets for shift, so we set them here. The outside gets 40% of the 40 ns scan_clk period and
the inside 60%. The tester drives and samples every port on scan_clk, so the resets and the functional ports get the
same budgets as the scan ports in this mode. The longest shift path inside is ``scan_en`` to every scan flop and clock
gate. A fanout-8 tree over the block's flops has about five levels and, with its wire, stays under 4 ns at slow, far
inside 24 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - Delay
     - Max (ns)
     - Min (ns)
   * - ``scan_in[7:0]``, ``scan_en``, resets, functional inputs
     - input
     - 16.0
     - 0.0
   * - ``scan_out[7:0]``, functional outputs
     - output
     - 16.0
     - 0.0

``test_mode`` is a constant in each mode and has no budget.

SRAM read budget
~~~~~~~~~~~~~~~~

The 512-word macros' access time fills most of the cycle. The table takes the slow Liberty access at 0.19 ns clock
slew and 34 fF load, adds the 5% derate, and subtracts the scan flop's setup (0.47 ns) and the uncertainty. What is
left covers wire and logic after the macro output. The derate on the clock paths below their last common buffer is
not included, and takes about 0.1 ns more at 1 ns of uncommon tree.

.. list-table::
   :header-rows: 1

   * - Macro
     - Access (ns)
     - Derated (ns)
     - Left, balanced (ns)
     - Left, SRAM early (ns)
     - Left, SRAM early and capture late (ns)
   * - parity, 2P 512x32
     - 6.69
     - 7.02
     - 0.73
     - 0.98
     - 1.23
   * - slot, 1P 512x64
     - 6.55
     - 6.88
     - 0.87
     - 1.12
     - n/a
   * - directory, 1P 256x48
     - 5.40
     - 5.67
     - 2.08
     - 2.33
     - 2.58

The parity loop (an XOR into ``p_sum_q`` and ``q_sum_q``) and the lookup decision (a 2-bit select and compare into
``decision_q``, ``pin_count_q`` and ``victim_q``) use the last column. The slot read registers capture on the balanced
tree and take nothing but the wire.

SRAM input hold
~~~~~~~~~~~~~~~

The SRAM inputs need more hold than the cells, and most of it at the slow corner. The launching register's
clock-to-output is early-derated, and the hold uncertainty is subtracted. The kit's fast SRAM view is characterised at
-55 C, and we use it for the fast corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold needed (ns)
     - Clock to Q (ns)
     - Slack balanced (ns)
     - Slack with SRAM 0.25 early (ns)
   * - slow
     - 1.02
     - 0.47
     - -0.60
     - -0.35
   * - fast
     - 0.38
     - 0.21
     - -0.22
     - 0.03

Each SRAM input therefore needs about 0.35 ns of delay at slow, one ``sg13g2_dlygate4sd1_1`` (0.42 ns slow, 0.19 ns
fast), which keeps its setup slack. There are about 630 such pins, so the SRAM hold cells take about 9,100 um², near
1.7% of the estimated cell area and well under the 8% limit. Paths into the loop_capture registers lose the
offset from their hold slack. With the flop's own hold of about -0.12 ns at fast, a direct register-to-register path
still keeps about 30 ps, so few of them need a hold cell.

Clock schedule
~~~~~~~~~~~~~~

The tree is balanced except for two scheduled groups. Offsets are measured from the mean arrival at the unscheduled
flops, and the plan values below are fixed before any tree is built. The budgets above and the schedule report at
both corners are judged against them.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Group
     - Sinks
     - Offset
     - Purpose
   * - sram_clock
     - the 13 SRAM clock pins (four slot A_CLK, directory A_CLK, A_CLK and B_CLK of the four parity macros)
     - -0.25 ns
     - earlier read data, less hold at SRAM inputs
   * - loop_capture
     - ``p_sum_q``, ``q_sum_q``, ``decision_q``, ``pin_count_q``, ``victim_q``
     - +0.25 ns
     - time for the XOR or compare after the SRAM output

An offset is made of cell delay, and cell delay here grows about 2.3 times from the fast to the slow corner. The
achieved offset at slow is therefore 2.3 times the one at fast, and both must lie within 150 ps of the plan. A plan
value below both realisations would be missed at slow, and one above both at fast, in each case by more than the
spread between the two realisations. The plan must therefore lie between them. For 0.25 ns the fast realisation must
lie between 0.10 and 0.17 ns (0.23 to 0.40 ns at slow). Aiming at 0.15 ns at fast and 0.35 ns at slow leaves each
corner 0.10 ns from the plan. An offset much above 0.38 ns could not stay within 150 ps at both corners. Every sink is
also kept at least 25 ps inside its window at both corners, so that a different extraction or a small ECO does not
move it out. With cell delay about 2.35 times longer at slow, that leaves a loop_capture sink between about 0.125 and
0.16 ns at fast (0.30 to 0.375 ns at slow).

Insertion delay stays at most 2.7 ns at slow with the scheduled sinks included, so the mean arrival must stay under
about 2.35 ns. Skew among the unscheduled flops stays at most 0.6 ns. The root enters at the middle of the north edge.

The schedule is judged on the sign-off run's parasitics of each corner, with 12% more capacitance at slow and 12%
less at fast, and the flow extracts the same way.

The ratio r of a group's offset at fast to its offset at slow sets the margin that the window leaves. A group without
spread is best placed where both corners keep the same margin m. For sram_clock that is at s = -0.50 / (1 + r) ns at
slow, with m = (0.40 r - 0.10) / (1 + r), and loop_capture is the mirror image. The unscheduled flops' mean arrival
scales with r = 0.458 on the final layout (1.791 ns at slow, 0.820 ns at fast), so a group that scales like the
tree balances near -0.34 ns at slow and -0.16 ns at fast with about 57 ps of margin. A spread of d at slow that
scales like the offsets costs r d / (1 + r) of it, so the 25 ps margin leaves room for about 100 ps of spread at slow.
A spread that is the same at both corners costs d / 2, and about 64 ps fits.

Each part of a path has its own ratio, and a group's offset scales with its path from the node where it leaves the
core tree. On the sign-off parasitics of the layout of release 1.0 a long wire scaled 0.82 (the 726 um wire into the
slot bank's root, 69 ps at slow and 56 ps at fast), a lightly loaded buffer about 0.45, and a buffer that drives a
long wire about 0.40, because the sign-off adds 12% of capacitance at slow and takes 12% away at fast. The slot
bank's subtree of that layout, with one 550 um wire across the bank, scaled 0.50, and its pins reached only -0.113 ns
at fast.

SRAM clock spines
^^^^^^^^^^^^^^^^^

The 13 SRAM clock pins form five clusters: the two pins of each column of the slot bank, the four pins of each
column of the parity bank, and the directory's pin. Each cluster has a root cell at the centre of its pins, which
reaches them over at most 70 um, and a spine of repeaters at most 300 um apart from a node of the core tree to the
root. The clock tree stage builds the 24 spines that its estimate ranks best for each cluster, from nodes that clock
no register directly, sizes each with a uniform spine and each root size, and tries mixed spines on the best three,
whose first stages are buf_2 and the rest buf_8. A buf_2 on a 300 um stage is loaded like a leaf buffer and scales
about 0.40, a buf_8 about 0.45, so the mix sets the ratio as well as the delay. The finish stage trims the roots and
the spine cells on the extracted wires, one cell of a cluster a round.

The five spines of the final layout, with each cluster's offset on the sign-off run's parasitics (ns):

.. list-table::
   :header-rows: 1

   * - Cluster
     - Node of the core tree
     - Spine
     - Root
     - Offset at slow
     - Offset at fast
   * - slot bank, west column (``u_slot0``, ``u_slot2``)
     - ``clknet_0``, below the tree's first buffer
     - 2 buf_8, 4 buf_2
     - buf_4
     - -0.353
     - -0.245
   * - slot bank, east column (``u_slot1``, ``u_slot3``)
     - ``clknet_0``
     - 7 buf_8, 1 buf_4
     - buf_4
     - -0.341
     - -0.208
   * - parity bank, P column (``u_p_low``, ``u_p_high``)
     - ``clknet_2_0_0``
     - 3 buf_8, 1 buf_2
     - buf_4
     - -0.332
     - -0.162
   * - parity bank, Q column (``u_q_low``, ``u_q_high``)
     - ``clknet_0``
     - 5 buf_8, 1 buf_4
     - buf_8
     - -0.261
     - -0.158
   * - directory
     - ``clknet_3_0``
     - 4 buf_8
     - buf_8
     - -0.341
     - -0.143

Every SRAM clock pin lies at least 47 ps inside its window at slow and 43 ps at fast, against 47 and 13 ps on the
layout of release 1.0. The finish stage's trim sizes each spine cell on its own, so a spine may end with cells of a
third size.

loop_capture spread
^^^^^^^^^^^^^^^^^^^

On the layout of release 1.0 the loop_capture sinks spread over 73 ps at slow (+0.293 to +0.366 ns) and 46 ps at
fast. The sinks of one delay cell lie within 1 ps of each other, so the spread lies between cells, and it comes from
the nodes that they hang on. A ``dlygate4sd2_1`` adds about 0.35 ns at slow and 0.15 ns at fast, close to the tree's
ratio, but the leaves of the tree did not keep one ratio. Two leaves that the delay cells had emptied of their
registers were driven through a buf_1 on a long wire and lay 0.125 and 0.192 ns after the mean at slow but only 0.035
and 0.060 ns at fast. Leaves beside the parity bank lay 0.06 ns before the mean at slow and 0.01 ns at fast. The cell
sizes step the offset by 80 to 100 ps at slow, so a cell on such a leaf cannot land near the middle of the window at
both corners, and the cells on the two late leaves held the group's lowest fast offset (+0.121 ns). The trim then
swung those cells, because every load that it moved changed the buf_1's delay.

The core tree is now built of buf_4 and larger cells only, and the trim may move a delay cell to any node of its
domain within 200 um. On the final layout the group spreads over 57 ps at slow (+0.315 to
+0.372 ns) and 42 ps at fast (+0.123 to +0.165 ns), against 73 and 46 ps on release 1.0, with 28 and 23 ps of margin,
so the 25 ps margin is still missed at fast by 2 ps. The sinks nearest that edge hang on a ``dlygate4sd1_1`` on a
leaf at -0.007 ns at slow and -0.011 ns at fast and lie at +0.342 and +0.123 ns. The next cell, ``dlygate4sd2_1``,
adds about 80 ps at slow and 35 ps at fast and would take them out of the window at slow (+0.42 ns), and no node
within reach sits between. The gap between the two delay cells is the rest of the cause. The changes that were tried
are in the run record (runs/schedule_spines.rst).

Hold buffers
~~~~~~~~~~~~

The hold buffer check follows each hold buffer of the released layout to the endpoints that it feeds and splits the
buffers into three classes. Slacks are at the fast corner on the sign-off run's fast parasitics, in func mode and in
shift mode, and each class's worst slack counts every endpoint of the class, buffered or not. The figures are those
of release 1.1.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Area (um²)
     - Share of cell area
     - Worst hold, func (ns)
     - Worst hold, shift (ns)
   * - SRAM data, address, mask and enable inputs
     - 424
     - 5,607
     - 0.86%
     - 0.109
     - 0.109
   * - loop_capture data pins
     - 276
     - 3,141
     - 0.48%
     - 0.112
     - 0.112
   * - everything else
     - 273
     - 2,479
     - 0.38%
     - 0.110
     - 0.110
   * - total
     - 973
     - 11,226
     - 1.72%
     - 0.109
     - 0.109

Most of the buffers sit on SRAM inputs, fewer than estimated above (about 630). The early SRAM clock is not their
cause, since an early capture edge gives hold more room. The macros need 0.378 ns of hold at fast, and the worst SRAM
path (``u_registers.dir_data_q[30]`` to ``A_DIN[30]`` of the directory) is launched at 0.795 ns and captured at
0.711 ns, so the schedule covers some of that hold. The rest is buffered.

The delayed loop_capture clock is what the requirements warn of, and it costs the 276 buffers of the second class.
Nearly every one sits on a path launched by another register, clocked on average 0.25 ns before the capture (the
worst, ``u_slot_control.set_q_q[0][0]`` into ``victim_q[2]``, launches at 0.765 ns and captures at 1.009 ns). With
the flop's own hold time of about -0.1 ns these paths keep no margin without a buffer. After repair the worst hold
slack into the group is 0.112 ns at fast, so the schedule leaves no hold exposure on the released layout. Of the 273
other buffers, 134 sit on paths between registers, 80 guard input ports with a zero minimum input delay behind the
ports' own buffers, which stay beside their pins, and 59 have no hold path in func mode. Those serve shift mode, where
both trees run on scan_clk.

The 1.72% leaves room for about 41,000 um² more before the 8% limit. The flow repairs hold with a margin of 0.05 ns,
and every class keeps at least 0.109 ns in the sign-off timing. Release 1.0 had 1,112 buffers (1.77%). The count moves
with the clock tree and the trim (932 on the first layout with spare cells, runs/place_spares.rst), so we ascribe the
difference to no single change.

Floorplan
---------

Outline
~~~~~~~

The outline is fixed. It was derived once, from the netlist of the frozen RTL with the bench fixes (28,084 cells at
INFLIGHT_DEPTH 82), so that cells and macros fill 53% of the core and the core is 1.4 times as wide as it is tall. The
flow settings hold the die and core as figures, and the floorplan stops with an error if a later netlist would fill
the fixed core outside 51% to 55%. Pins, macro places and the power grid all follow from the fixed outline.

The arithmetic, with the kit's row height of 3.78 um and site width of 0.48 um:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - standard cells of the synthesized netlist, before scan flops and repair
     - 487,152 um²
   * - macros: four slots of 784.48 by 191.34 um, four parity macros of 685.49 by 219.77 um, the directory of 596.48
       by 118.78 um
     - 1,273,860 um²
   * - cells and macros at 53%
     - 1,761,012 / 0.53 = 3,322,664 um²
   * - core height, sqrt(3,322,664 / 1.4) = 1,540.56 um, rounded up to whole rows
     - 408 rows, 1,542.24 um
   * - core width, 1.4 x 1,542.24 = 2,159.14 um, rounded up to whole sites
     - 4,499 sites, 2,159.52 um
   * - core area and utilization at sizing
     - 3,330,498 um², 52.9%
   * - core margins, 10 um rounded up to whole sites and rows
     - 10.08 um east and west, 11.34 um north and south
   * - core, from the die's lower left corner
     - (10.08, 11.34) to (2,169.60, 1,553.58) um
   * - die
     - 2,179.68 by 1,564.92 um, 3,410,985 um², width over height 1.393

The limits of 51% and 55% take standard cells of 0.425 to 0.558 mm² in this core, 13% either side of the netlist
above. The first synthesis at the same depth (29,989 cells, 0.499 mm², before the clock gates) would fill 53.2%.

The layout reaches 56.6% with scan flops and repair after placement, and 57.6% once the clock trees and hold buffers
are in (643,891 um² of cells in the sign-off record of the release, runs/signoff.csv).

The stack of macros sets the height. The slot bank needs 502.7 um (two rows and a 120 um channel) and the parity bank
559.5 um. With a halo of 20 um around every macro, the middle band as built runs from y = 587.5 to 1030.8 um, 443.3 um
tall, and holds the directory with room for the lookup unit below it. The slot bank sets the least width. Its two
columns and the 280 um gap take 1,849 um, so with a halo at each end the core must be at least 1,889 um wide, and the
floorplan script stops on a narrower core. As built, 155 um remain at each end of the slot bank.

Macros
~~~~~~

SRAM signal pins all lie on the lower long edge of the macro, on Metal2, so each macro faces its pins into a channel
of logic. Positions are the lower-left corners in die coordinates of the layout as built.

.. list-table::
   :header-rows: 1
   :widths: 20 24 14 42

   * - Macro
     - Position (um)
     - Orientation
     - Place
   * - ``u_slot0``
     - 162.72, 1357.02
     - R0
     - slot upper row, west, against the north edge
   * - ``u_slot1``
     - 1226.88, 1357.02
     - R0
     - slot upper row, east
   * - ``u_slot2``
     - 162.72, 1047.06
     - MX
     - slot lower row, west
   * - ``u_slot3``
     - 1226.88, 1047.06
     - MX
     - slot lower row, east
   * - ``u_p_low``
     - 29.76, 11.34
     - MX
     - parity lower row, west, against the south edge
   * - ``u_p_high``
     - 29.76, 347.76
     - R0
     - parity upper row, west
   * - ``u_q_low``
     - 995.52, 11.34
     - MX
     - parity lower row, east
   * - ``u_q_high``
     - 995.52, 347.76
     - R0
     - parity upper row, east
   * - ``u_directory``
     - 1547.52, 884.52
     - R0
     - east end of the middle band, two halos under the slot bank

The upper rows face their pins south and the lower rows north, into a shared channel of about 120 um in each bank
(118.6 um and 116.7 um after snapping to rows). The slot bank is centred on the north edge. The parity bank stands in
the south-west corner, P in the west column and Q in the east, each with its low half in the lower row, so each
column's channel holds one whole sum register. This leaves the south-east corner, 483 um wide, to format egress beside
the ``fmt_`` pins. The parity bank and the directory stand one halo in from the west and east core edges, so that
wires from the far end of the parity channel and from the cells above the directory have a corridor past the macro.

Both banks have a gap of 280 um between their columns. Vertical wires cannot cross an SRAM, because the macros block
Metal1 to Metal4 and Metal5 runs horizontally. Everything between a bank channel and the middle band therefore passes
the gap or the ends of the channel, and in the slot bank the clock, reset, test and scan pins enter through the gap as
well. In the first placements the global route overflowed by 5,921 tracks with a gap of 100 um, by 3,034 with 200 um
and by 400 with 280 um (record: Column gap of the SRAM banks). A bank channel of 160 um raised the overflow and was not
kept.

The middle band holds ingress at its west end beside the ``dec_`` pins, the in-flight table and slot control in the
middle, and the lookup unit and hit egress at the east end. The APB bridge and the control registers take the
north-west end beside the ``apb_`` pins. The snapshot data are captured beside the parity macros
(``captured_p_q``, ``captured_q_q``) and registered once more (``snapshot_p_q``, ``snapshot_q_q``) on their way up
to the slot channel.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 56 24 10

   * - Edge
     - Ports
     - Span (um)
     - Layer
   * - west
     - ``dec_*``, along the middle band
     - y 587.5 to 1027.1
     - Metal3
   * - east
     - ``bm_*``, ``lkp_*``, from the parity bank's upper row to the directory
     - y 347.8 to 864.5
     - Metal3
   * - south
     - ``fmt_*``, east of the parity bank
     - x 1701.0 to 2154.3
     - Metal4
   * - north
     - ``apb_*``, west of the slot bank
     - x 20.1 to 142.7
     - Metal4
   * - north
     - clocks, resets, ``test_mode`` and ``scan_*``, in the slot bank's gap
     - x 967.2 to 1206.9
     - Metal4

Signals route on Metal2 to Metal5 and the cells use Metal1. The routing tracks of Metal1 to Metal5 follow the cells'
own grid, 0.48 um across and 0.42 um up. TopMetal1 tracks are 2.28 um apart and TopMetal2 tracks 4.0 um, and
TopMetal2 belongs to the chip.

Power grid
~~~~~~~~~~

* Metal1 rails (0.44 um) follow the rows.
* TopMetal1 vertical straps, 4 um wide, one VDD and one VSS in every 90 um, carry the block's supply
  pins and take the rails through via stacks.
* Over each SRAM, Metal5 horizontal straps, 2 um wide with each net every 20 um, cross the macro's supply pins on
  Metal4 and join TopMetal1. The VDD! pins reach only the periphery strip on the pin side (the lowest 39 um of a
  single-port and 47 um of a two-port macro), and at this pitch each net crosses that strip at least once. VDDARRAY!
  and VSS! run over the rest.

Metal5 stays out of the cell area. Its straps would run parallel to the rails and block the via stacks of the other
net's rails beneath them, and the rails reach TopMetal1 directly.

We assume the chip's TopMetal2 straps run east to west above the block, VDD at y = 100 + 200m um and VSS at
y = 200 + 200m um from the die's south edge. The block is fed where these would cross its TopMetal1 straps of the same
net, so each net has a feed point every 90 um along x and every 200 um along y. On the outline as built that is about
190 points for VDD and 170 for VSS. The sign-off IR analysis feeds the block at these points.

The static drop limit is 3% per rail, 36 mV at the typical 1.2 V, counted from the feed points. The chip's own grid
drop up to the feed points comes on top. The SRAMs alone draw about 63 mW in a sustained workload, taken from the
typical Liberty access energies with every stream at one word per cycle and every sector a member, so each feed point
carries well under 1 mA. The power figure of the workload run replaces this estimate.

Spare cells
-----------

The layout carries unused gates and flops in its base layers, so that a later functional change can be made in the
metal layers alone. They stand in small clusters spread over the logic, every cluster with the same mix, and each
unit's region has clusters within a short wire.

Mix
~~~

We chose the mix from the cell counts of the synthesized netlist. NAND2, XNOR2 and NOR2 are the most used two-input
gates, INV_1 and BUF_2 the most used inverter and buffer, and every register is mapped to a flop with reset. The
netlist has only four muxes, but a change to a select or a register's load path needs one.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Per cluster
     - In the synthesized netlist
   * - nand
     - ``sg13g2_nand2_1``
     - 1
     - 1,929
   * - nor
     - ``sg13g2_nor2_1``
     - 1
     - 1,449
   * - xnor
     - ``sg13g2_xnor2_1``
     - 1
     - 1,912 (and 686 XOR2)
   * - inv
     - ``sg13g2_inv_1``
     - 2
     - 3,223
   * - mux
     - ``sg13g2_mux2_1``
     - 1
     - 4 (any drive)
   * - buf
     - ``sg13g2_buf_2``
     - 1
     - 1,223
   * - flop
     - ``sg13g2_dfrbpq_1``
     - 1
     - 5,376 (before scan)
   * - tie
     - ``sg13g2_tielo``
     - 2
     -

The flop is the plain, non-scan flop with an asynchronous reset. Every input of a cluster is tied low, 15 inputs on
two tie cells, because a tie cell may drive no more than the fanout limit of 8. The outputs are left open. A cluster
takes 130.6 um².

Names and protection
~~~~~~~~~~~~~~~~~~~~

Every spare is named ``spare_<cluster>_<kind><index>``, such as ``spare_c17_nand0`` or ``spare_c17_inv1``, its tie
cells ``spare_<cluster>_tie<index>`` and their nets ``spare_<cluster>_low<index>``. The query ``get_cells spare_*``
finds them all, and the flow's layout pictures show them in yellow.

* They are created in the placement stage after the timing-driven placement. The scan chains are stitched and the
  tie fanout repaired before that, so no spare flop joins a chain and the tie repair leaves the spare ties alone.
* The gates and tie cells are marked dont_touch, so no repair step resizes, buffers or removes them.
* The flops are not marked, because a dont_touch flop stops the clock tree builder. Their clock, data and reset are
  tied low, so they belong to no clock tree and no timing path, and no later step touches them. The final netlist
  holds all 71 flops as ``sg13g2_dfrbpq_1``.

Placement
~~~~~~~~~

The core is cut into square bins of 180 um, and the standard-cell area in each bin is measured after the timing-driven
placement. The cluster count is 1.5% of that area (609,085 um²) divided by the cluster area, which gives 70. Every bin
with at least 1,000 um² of logic (about 3% of its area) gets one cluster, so that no unit is left without, and the
rest go to the bins by their share of the logic, largest remainder first. A bin with more than one cluster is cut
across its longer side into parts of equal logic area. Each cluster stands at the area-weighted centre of its bin or
part, moved out of any macro halo, and the detailed placement legalizes it with the rest. One bin more than the count
passed the floor, so the layout has 71 clusters, 710 cells and 9,275 um². In the comparison of runs/place_spares.rst they raised
the placed utilization from 56.6% to 56.9% and the final one from 57.6% to 57.8%. The figures below are those of
release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - Final
   * - standard-cell area
     - 622,210 um²
     - 652,903 um²
   * - spare share of it
     - 1.49%
     - 1.42%
   * - largest distance of a spare from its cluster's centre
     - 25.0 um
     - 25.0 um

The spare share must lie between 1% and 2% of the standard-cell area.

Reach
~~~~~

A claimed spare must reach its loads and drivers by a short wire. We set the reach at 200 um, Manhattan, from any
logic cell of a unit to the centre of the nearest cluster. A 200 um wire at the flow's estimate of 0.173 fF/um adds
35 fF, and a NAND2 of the smallest drive takes about 0.39 ns at the slow corner into that wire and one input, under
5% of the clk_core period. The BUF_2 of the cluster serves a longer or heavier net. A bin of 180 um with its cluster at
the centre leaves its corners 180 um away, and the 20 um over that covers a cluster off the bin's centre.

Only registers, clock gates and ties carry their unit's name, and the combinational cells carry none. A unit's region
is therefore that of its registers and clock gates, and the ties beside the SRAM pins are left out. The floorplan
check counts for each unit the clusters that are nearest to one of its cells and the largest distance from any of
its cells to a cluster of the whole mix, and fails a unit with no cluster or one beyond the reach. On the placed
layout:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Nearest clusters
     - Farthest cell (um)
   * - ``u_apb_bridge``
     - 169
     - 7
     - 138
   * - ``u_clock_reset``
     - 6
     - 2
     - 143
   * - ``u_directory``
     - 280
     - 6
     - 145
   * - ``u_format_egress``
     - 618
     - 19
     - 151
   * - ``u_hit_egress``
     - 452
     - 13
     - 146
   * - ``u_inflight``
     - 902
     - 15
     - 137
   * - ``u_ingress``
     - 1,085
     - 30
     - 172
   * - ``u_lookup``
     - 158
     - 6
     - 155
   * - ``u_parity``
     - 829
     - 31
     - 163
   * - ``u_registers``
     - 279
     - 13
     - 141
   * - ``u_slot_bank``
     - 604
     - 20
     - 151
   * - ``u_slot_control``
     - 139
     - 5
     - 141

The figures are those of the placed layout of release 1.1. A cluster may be nearest to cells of several units, so the
counts add up to more than 71. The check also fails a cluster without the whole
mix, a spare input that is not on a spare tie of its own cluster, a spare output that is connected, and a spare that
is a scan flop or on a chain.

Claiming a spare
~~~~~~~~~~~~~~~~

A metal-only change starts from the new RTL's synthesized netlist and the released layout. The netlist is the
reference of the equivalence proof and shows the new registers and the logic around them, but synthesis restructures
the whole design, so its gates are not copied one for one. We build the same functions from the mix, gate by gate,
each on a free spare of its kind nearest to the cells that it connects:

* Lift the dont_touch mark of the claimed spares, which bars any edit, and put it back on the gates afterwards.
* Disconnect the spare's inputs from its ``spare_<cluster>_low`` net. The tie cell stays and keeps the other spares
  of the cluster tied. A NAND2 or NOR2 used as an inverter takes the signal on both inputs, because the clusters have
  no tie-high.
* Connect the inputs to their drivers' nets and the output to its loads. Other functions are built from the mix, such
  as an AND2 from the NAND2 and an inverter, or from a MUX2 whose A1 input carries a signal that is low whenever its
  select is high.
* Aim each gate at the centre of the existing pins that it connects, and a gate that connects only other new gates
  at the centre of theirs, and take the free spare of its kind nearest to that aim. Then let gates move to other
  free spares or swap with gates of their kind while that shortens the patch's wires. A register whose loads lie in
  two units far apart (the address registers at the north edge and the lookup unit 700 um away) needs wires longer
  than the reach, so the slew and timing of every new net are checked in the sign-off.
* A spare flop takes its clock from a leaf net of its own tree (``clknet_leaf_*``) within reach that drives at most
  six sinks, so the new sink keeps it under the fanout limit of 8. The leaf must hang below the clock gate of the
  register's group if it has one, and otherwise below tree buffers alone, with no clock gate and no schedule cell up
  to the root. The new sink joins the unscheduled group, so the leaf's sinks must see the edge within 30 ps of that
  group's mean at slow, and the clock schedule is measured again. A flop with no such leaf in reach is passed over
  for the next free flop outwards from its aim. Its reset comes
  from the ``RESET_B`` net of a register of the same unit within reach, the one with the fewest loads, which follows
  the reset synchronizer and its test-mode bypass. A flop that needs no reset takes a high level on ``RESET_B`` from
  a spare inverter whose input stays on the tie.
* Route the touched nets as an ECO: incremental global route, the wires of every net that gained or lost a pin
  removed, and a detailed route. The router also redraws some neighbouring wires. No cell is added, moved or
  resized, so hold and setup must be met with the spares as they stand, the BUF_2 included. The router's top layer
  cannot be lowered on a routed layout, so the change may touch every layer from Metal1 to Metal5.
* Run the sign-off against the released layout with the base layers frozen, the equivalence check against the new
  synthesized netlist, and the project's checks on the changed layout.

A spare is free when every input is on a tie of its own cluster and its output is open, and claimed when no input is
on a tie, every input is driven and its output has a load, or when it is an inverter on its tie that drives only the
``RESET_B`` pins of spare flops. The floorplan check fails any spare between the two, a claimed flop whose clock is
not a net of the clock tree, and a tie that feeds anything but spares, and it counts free and claimed spares by unit
and by kind. A claimed flop is not on a scan chain, so its state is not covered by the
shift test and the tester cannot load it.

Metal-only change of version 1.2
--------------------------------

Version 1.2 adds the CONTROL register of the interface specification, whose bit hit_disable turns a lookup that would
hit into a miss. It is made in the metal layers of the release 1.1 layout, on its spare cells, so the base layers,
pins, outline and clock tree stay as released. The RTL of release 1.1 stays as it is, and the change is a patch to a
copy of it (eco/rtl.patch, with the bench's patch beside it), synthesized with the unchanged script.

RTL
~~~

* ``control_registers`` holds ``hit_disable_q``, reset with the core reset, loaded with write data bit 0 by a write
  to 0x01C and read back there. It is clocked by the ungated core clock, like the access sequence.
* ``lookup_unit`` takes the bit where stage 1 advances into stage 2, in the cycle r of the directory read. A lookup
  that enters while the bit is set captures ``stage2_owner_match_q`` as 0, and a rewrite keeps its owner match.

The bit acts on the owner match rather than on the decision because the decision follows the directory macro's
output and is the slow path of stage 2, while the capture of the owner match had 3.75 ns of setup slack on the 1.1
layout. A lookup with no owner match is decided miss by the existing hit rule, after the pending and failed cases,
so those answers stay as they were. Slot control's likely pin reads the same registers, so such a lookup neither
pins nor holds a start, exactly as a lookup whose slot has passed to another tag. The lookup pipeline's protocol
model already reaches that miss through an owner mismatch, so it needs no new case (section Design review of the
change in the design review).

Synthesis of the patched RTL adds exactly one register to the 5,380 of release 1.1, ``u_registers.hit_disable_q``,
and the change script stops if the patched netlist adds or drops any other.

Gates
~~~~~

The script ``eco/hit_disable.tcl`` builds the logic from 28 spare gates and the spare flop. Registers are found by
their RTL names, and a spare by its kind and place. The decode of 0x01C takes address bits 11 to 2 of the APB
bridge's address register through nine NAND2 and NOR2 gates and three inverters. The write path is a NAND2 and a
NOR2 of the request and write registers and the decode, and a MUX2 that loads write data bit 0 or holds the flop.

The read data register ``u_registers.read_data_q[0]`` gets a MUX2 ahead of its D pin, which passes the bit while an
idle access sequence reads 0x01C and the released logic otherwise. Release 1.1 loads 0 there on such a read, so the
mux changes nothing else. Each ``u_lookup.stage2_owner_match_q[s]`` loads through an AO21 whose B1 term is the
advance with the slot's owner match. A MUX2 on that term passes it, or passes ``keep`` while the bit masks the
lookup, and ``keep`` is low exactly then, because the clusters have no tie-high.

Each gate is first aimed at the centre of the existing pins that it connects, and a gate between other new gates at
the centre of theirs. The nearest free spare of its kind to the aim is taken, and then gates move to other free
spares or swap with gates of their kind while that shortens the patch's wires. On the first layout of the change,
with the nearest choice alone, the decode zigzagged between clusters with hops of 240 to 430 um and left the read
data register 0.335 ns of setup slack at slow. The moves took the patch's wires from 10,233 to 8,293 um, and the
register keeps 1.706 ns (2.029 ns on release 1.1). The owner-match registers keep 2.86 to 3.49 ns, the flop's
input 2.41 ns, and the new paths keep at least 0.29 ns of hold slack at fast.

Clock and reset of the flop
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flop hangs on a leaf of the core tree that feeds no clock gate and no schedule cell, within 200 um of the flop
and with at most six sinks. The leaf's sinks must see the clock edge within 30 ps of the mean of the unscheduled
flops at slow, since the flop joins that group. The free flops are tried from the nearest to the flop's aim
outwards. The nearest leaf of the first layout had one sink, 0.34 ns ahead of the mean, which raised the unscheduled
skew from 0.29 to 0.49 ns. The flop now stands in cluster c43 on ``clknet_leaf_56__00681_`` (five sinks, 14 ps from
the mean), and its reset is the ``RESET_B`` net of a register of ``u_registers`` within reach.

Test
~~~~

The flop is on no chain. It is clocked in shift and capture, so its value in a test session is unknown and the
tester can neither load nor observe it. By count, the 29 claimed cells carry 88 connected pins, whose 176 stuck-at
faults are 0.07% of the 254,292 on the connected pins of the changed netlist's 34,672 logic cells. Faults on the
decode and write logic and on the flop can no longer be observed, and those on the read and lookup muxes only where
the unknown bit lets them through. No ATPG was run on either netlist, so these are counts and not coverage figures.

Layers
~~~~~~

The router's top layer cannot be lowered on a routed layout: with Metal2 to Metal4 alone the ECO route ended with
4,459 violations and no parasitics. The change therefore routes on Metal2 to Metal5 like the base layout, and its
nets touch Metal1 to Metal5 and Via1 to Via4. TopMetal1, TopVia1 and the grid are unchanged, as are every cell and
its place. Figures of the changed layout are in runs/eco_hit_disable.rst.

Compact derivative (release 2.0)
--------------------------------

Release 2.0 is a derivative of the block for a smaller outline, a new hard macro and not a drop-in replacement for
release 1.x. Its function is that of release 1.2 (the RTL with the patch of the metal-only change and the bench
with its patch), taken through the whole flow from synthesis. The top module, clocks, modes, port names, port
budgets, pin edges and targets are those of the block. The CONTROL flop is an ordinary register on a scan chain.
The flow builds the derivative in a copy of the project under ``build/compact``, with both patches applied and the
settings of ``compact/settings.tcl`` read after the block's own, so releases 1.1 and 1.2 build as released.

Outline
~~~~~~~

The outline is fixed like the block's, from the derivative's own synthesis (the unchanged script on the patched RTL,
28,568 cells at INFLIGHT_DEPTH 82), so that cells and macros fill 65% of a core 1.4 times as wide as it is tall.

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - standard cells of the synthesized netlist, before scan flops and repair
     - 490,120 um²
   * - macros, as for the block
     - 1,273,860 um²
   * - cells and macros at 65%
     - 1,763,980 / 0.65 = 2,713,815 um²
   * - core height, sqrt(2,713,815 / 1.4) = 1,392.26 um, rounded up to whole rows
     - 369 rows, 1,394.82 um
   * - core width, 1.4 x 1,394.82 = 1,952.75 um, rounded up to whole sites
     - 4,069 sites, 1,953.12 um
   * - core area and utilization at sizing
     - 2,724,241 um², 64.8%
   * - core margins, as for the block
     - 10.08 um east and west, 11.34 um north and south
   * - die
     - 1,973.28 by 1,417.50 um, 2,797,124 um², width over height 1.392

The floorplan stops if a later netlist fills the fixed core outside 63% to 67%. Macros take 46.8% of the core, so
the standard cells must live at about 50% density in what the macros and their 20 um halos leave, against 38% in
the block.

Macro arrangement
~~~~~~~~~~~~~~~~~

The block's banks cannot be scaled. Its slot bank needs a core 1,889 um wide, and its two banks with the middle band
stack to about 1,500 um, against 1,395 um here. The derivative's arrangement follows the data flow instead:

* Sectors enter at the west and their words go both to the slots and to the parity engine.
* The slots feed hit egress at the east and format egress at the south, and take the parity snapshot.
* The directory serves the lookup unit beside the lookup port at the east.
* Format egress reads the slots and the parity bank and leaves at the south.

The macros therefore stand in two columns against the west and east edges, with the logic in a column between them.
Each column holds two mirrored pairs, the lower macro MX with its pins north and the upper one R0 with its pins
south, sharing a channel of about 120 um, so that every SRAM pin edge faces a channel. Each channel opens at both
ends, into the logic column and into a corridor along the die's edge.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Part
     - Place
     - Reason
   * - parity column (``u_p_low`` MX under ``u_p_high`` R0, ``u_q_low`` MX under ``u_q_high`` R0)
     - west, 30 um in from the core edge; P pair on the south edge, Q pair on the north edge
     - the parity engine takes every decoder word, which enters at the west; each channel holds one whole sum
       register; P lies next to format egress
   * - west band
     - between the parity pairs, about 230 um high
     - ingress beside the ``dec_`` pins, and the decoder words' split to both channels
   * - slot column (``u_slot3`` MX under ``u_slot1`` R0, ``u_slot2`` MX under ``u_slot0`` R0)
     - east, 60 um in from the core edge, pairs on the south and north edges
     - the slots feed hit egress at the east and format egress at the south
   * - east band
     - between the slot pairs, about 350 um high
     - the directory (R0, pins south) at its top, one halo in from the east edge, with the lookup unit and hit egress
       below it beside the ``lkp_`` and ``bm_`` pins
   * - logic column
     - between the columns, about 380 um wide and the core's full height
     - in-flight table, slot control, the APB bridge and registers at its north end, format egress at its south end
   * - corridors
     - 30 um west of the parity column, 60 um east of the slot column
     - vertical wires between each channel and its band, past the upper or lower macro

Vertical wires cannot cross an SRAM, because the macros block Metal1 to Metal4 and their own Metal5 straps run across
them. Metal5 runs east to west, and over each SRAM 16 um of every 20 um lies between the grid's straps, so
horizontal wires may cross the columns on Metal5. Everything that runs north to south passes the logic column, the
bands or the corridors. The corridors came from the first placements of this arrangement, which routed about 50
wires over the 10 um strip between the parity column and the die edge and about 250 over the strip beside the slot
column (runs/compact_floorplan.rst).

The study judged this arrangement against the block's two-by-two banks on the same outline, with the slot bank
spanning the north edge and the remaining width in its gap, at placement and at global route (runs/compact_floorplan.rst).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 40 10

   * - Edge
     - Ports
     - Span
     - Layer
   * - west
     - ``dec_*`` (85)
     - the west band, one halo in from each parity pair
     - Metal3
   * - east
     - ``bm_*`` and ``lkp_*`` (117)
     - the east band, one halo in from each slot pair
     - Metal3
   * - south
     - ``fmt_*`` (85)
     - the logic column
     - Metal4
   * - north
     - ``apb_*`` (82)
     - the west half of the logic column
     - Metal4
   * - north
     - clocks, resets, ``test_mode`` and ``scan_*`` (23)
     - the east half of the logic column, near the middle of the edge
     - Metal4

Power grid
~~~~~~~~~~

The grid is the block's: Metal1 rails, TopMetal1 straps of 4 um with one VDD and one VSS in every 90 um carrying
the supply pins, and Metal5 straps over the SRAMs, 2 um wide with each net every 20 um, crossing their Metal4 supply
pins. Metal5 stays out of the cell area. The chip's TopMetal2 straps are taken to run east to west, VDD at
y = 100 + 200m um and VSS at y = 200 + 200m um from the die's south edge, and the block is fed where they cross its
TopMetal1 straps of the same net, about 150 points for each net on this outline.

Spare cells
~~~~~~~~~~~

The spare cells follow the block's rules (section Spare cells): 1.5% of the placed cell area in clusters of the same
mix, one for every bin of 180 um that holds at least 1,000 um² of logic and the rest by each bin's share, and every
unit's logic within 200 um of a cluster.

Clock plan
~~~~~~~~~~

The root enters at the middle of the north edge, at the north end of the logic column, and the tree is the block's:
balanced, with the two scheduled groups kept apart. Each group is kept or dropped by what its paths need on the
derivative's own placement, with ideal clocks, where the schedule is not yet in the slack.

* sram_clock stays at -0.25 ns. The read paths out of the 512-word macros end in a register or an XOR within a few
  hundred um of the pins, and their access time of 6.4 to 6.9 ns at slow leaves them little room with balanced
  clocks. The 13 pins fall into five clusters, one for each pair's channel and the directory, each with its own
  spine.
* loop_capture stays at +0.25 ns while any path into ``p_sum_q``, ``q_sum_q``, ``decision_q``, ``pin_count_q`` or
  ``victim_q`` keeps less than 0.6 ns at placement with ideal clocks, the loss that the block saw from placement to
  global route. On the placement of release 1.1 these paths kept 0.40 to 0.82 ns, all from an SRAM's output through
  an XOR or compare.
* Offsets stay within 150 ps of plan at both corners, with each sink 25 ps inside its window. Where a group misses
  the guard, its cells are changed at the cause: the step between the delay cells (about 80 ps at slow between
  dlygate4sd1_1 and dlygate4sd2_1 in the block) and the spread between the corners of the cells that make the offset.
* A spine repeater that would stand on a macro or its halo is moved to the nearest side of the halo before the
  spine is sized. The straight line from the root to the north slot's cluster crosses ``u_slot0``, and on the first
  tree its repeaters were sized inside the macro and then moved by legal placement, 165 ps out of the window.

On the derivative's own placement, with ideal clocks, the paths into the loop_capture registers kept 0.41 ns
(``q_sum_q``), 0.53 ns (``p_sum_q``), 0.61 ns (``pin_count_q``), 0.94 ns (``decision_q``) and 2.77 ns
(``victim_q``), each but the last from an SRAM output, so both groups stay. With only the block's rules, the released
layout keeps every sink inside the guard on the sign-off parasitics: sram_clock 55 ps at slow and 37 ps at fast,
loop_capture 32 and 28 ps (runs/signoff_release_2_0.rst). The loop_capture sinks spread over 74 ps at slow and 36 ps
at fast, against 57 and 42 ps in the block, and the lowest fast offset is +0.128 ns against the block's +0.123 ns,
so no change to the delay cells was needed. The plan's rule stands for a later layout.

* Insertion delay at most 2.7 ns at slow with the scheduled sinks, skew at most 0.6 ns among the unscheduled flops,
  and hold buffers under 8% of the standard-cell area, split by the block's three classes.

Electrical repair
~~~~~~~~~~~~~~~~~

In func mode scan_en is a constant, so no repair before the finish stage sees its buffer tree. The first layout of
the derivative left two of its buffers over their capacitance limit in shift mode (358 and 327 fF against 300 fF)
and one directory mask input over its slew limit at slow (0.624 against 0.595 ns). The derivative's finish stage
therefore repairs slew and capacitance in both modes before its last hold repair, which added two buffers and resized
four cells. The block's finish stage is unchanged.

Scan
~~~~

Eight chains of 672 or 673 flops, the CONTROL flop among them, stitched by place after the first placement, with a
lockup latch where a chain passes between the clk_core and pclk trees. Clock gates take scan_en at their test
enable, as in the block.

Speed grade (releases 2.1 and 2.2)
----------------------------------

Release 2.1 is the compact derivative with clk_core at 7.50 ns (133 MHz) at the slow corner, on the outline, pins and
macro arrangement of release 2.0 and with the function of release 1.2. pclk, scan_clk, the modes, the derates and
uncertainty and the port budgets in ns are unchanged, so the block's share of every clk_core port shrinks by the
whole 0.97 ns. The flow builds the grade in a copy under ``build/fast``: the copy of release 2.0, the grade's RTL
patch ``fast/rtl.patch`` applied after the patch of release 1.2, and ``fast/settings.tcl`` read after the
derivative's settings. The constraints, the flow and the project's checks take the period from ``CORE_PERIOD_NS``,
which the grade sets to 7.5. The bench, its coverage and gate-level runs and the power workload run at 7.50 ns,
from the period in the copy's design description.

Release 2.2 replaces release 2.1 on the same outline, pins and floorplan. Its copy takes the corrected reference
model and bench of release 1.3 (``eco/reference.patch``) before the grade's RTL patch, and one more patch of its own,
``fast/release_2_2.patch``, after it. That patch gives the cancel pass and the flush the block's cycles again and
gives the bench the grade's register read (Cycle rules, below). Release 2.2 also plans loop_capture at +0.20 ns
(Clock plan, below).

Timing study
~~~~~~~~~~~~

We timed the routed layout of release 2.0 on its sign-off parasitics and its placement at 7.50 ns, with the 5%
derates and 0.25 ns of setup uncertainty of the constraints (``make fast-study-2.0``). Endpoints are grouped by the
first class that matches the path: an SRAM read by its start, the rest by the unit of the endpoint.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Class
     - Routed (failing, worst ns)
     - Placed (failing, worst ns)
     - Worst path on the routed layout
   * - slot read
     - 77, -0.419
     - 92, -0.507
     - ``A_DOUT`` into ``g_read[s].word_q`` through a buffer and 0.17 pF of wire
   * - parity read
     - 117, -0.411
     - 256, -0.562
     - ``A_DOUT``, XOR and three hold buffers into ``q_sum_q``
   * - directory read
     - 19, -0.228
     - 23, -0.356
     - ``A_DOUT`` through a compare into ``response_status_q`` and ``pin_count_q``
   * - ingress, other
     - 32, -0.587
     - 2, -0.468
     - ``d_data_q`` at 0.9 ns slew into ``end_next_q``
   * - lookup
     - 1, -0.387
     - 1, -0.319
     - ``stage1_tag_q`` against 82 in-flight tags into ``stage2_inflight_q``
   * - registers and bridge
     - 3, -0.297
     - 1, -0.086
     - ``reg_address_q`` into ``read_data_q``
   * - slot control
     - 7, -0.206
     - 0, +0.388
     - ``d_status_q`` into ``state_q``
   * - parity, other
     - 1, -0.198
     - 0, +0.895
     - slot read return into ``stage1_data_q``
   * - ingress CRC
     - 1, -0.142
     - 0, +0.643
     - ``d_data_q`` into ``event_crc_error``
   * - ports in
     - 13, -0.083
     - 1, -0.168
     - ``lkp_rsp_ready`` into ``ready_q``
   * - other, SRAM inputs
     - 4, -0.039
     - 0, +0.595
     - ``read_index_q`` into a slot address
   * - reset, ports out, in-flight, egress, P and Q sums, directory logic
     - 0, +0.035 or more
     - 0, +0.524 or more
     -

Hold at the fast corner and shift mode does not depend on the clk_core period, and both were clean (worst +0.080 ns
in func, at an APB input). The release 2.0 layout was repaired for 8.47 ns, so some of the logic classes above are
only sizing. Placed again with repair at 7.50 ns and the RTL unchanged, every class but the three SRAM reads and
one ingress path (-0.035 ns) passed at placement; the reads stayed at -0.264 (slot), -0.472 (parity) and -0.262 ns
(directory). The reads are the grade's real problem.

Read budget
~~~~~~~~~~~

A read starts at the SRAM's clock pin, s ns from the mean arrival at the unscheduled flops (the sram_clock offset,
negative), and ends at a register clocked c ns from it (the loop_capture offset, or zero). With the 5% late derate on
the access time t and uncertainty U,

    slack = T + c - s - (1.05 t + wire + setup + U) - clock-path derates

where T is 7.50 ns and U is 0.25 ns. The scan flop's setup at D is 0.30 to 0.40 ns at slow, by the slew at its pin.
The clock-path derates take about 0.15 ns on these trees. The access t is taken at the clock slew and output load
that the flow gives the macros, which adds about 0.2 ns to the kit's lightest-load figure.

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 32

   * - Read
     - Left with balanced clocks
     - With sram_clock at -0.33 ns (slow)
     - Fix
   * - slot, 512x64, into ``word_q``
     - -0.07 ns
     - +0.26 ns, less the wire
     - register at the pin, sram_clock offset
   * - parity, 2P 512x32, into a register
     - -0.22 ns
     - +0.11 ns, less the wire
     - register at the pin, sram_clock offset
   * - directory, 256x48, into a compare
     - +1.08 ns
     - +1.41 ns for wire and compare
     - register beside the pins, sram_clock offset, loop_capture for ``decision_q``

The slot and parity reads therefore close only with the SRAM clock early by about 0.3 ns, and with nothing but a
short wire between the pin and the register. They are judged with propagated clocks after the tree and the route,
never at placement, where the access is taken at an ideal clock.

Each class is fixed at its cause, RTL first, then the clock schedule, then the floorplan, and sizing last.

* Slot read: the RTL already registers ``A_DOUT`` in ``word_q``, with nothing between. The register sat up to
  0.17 pF of wire from the pin, because each bit feeds three readers' multiplexers across the slot column, and the
  placer pulled it towards them. The floorplan fixes it: every register whose data pin hangs on an SRAM output is put
  in front of its pin, outside the halo, and held there through the timing-driven placement
  (``capture_beside_macros``). On the unchanged RTL this took the slot reads from -0.264 to +0.149 ns at placement.
* Parity read: the XOR after ``A_DOUT`` no longer fits. The patch puts read registers ``p_read_q`` and ``q_read_q``
  right at the pins and moves the XOR into a fourth pipeline stage (below). The read registers stand in front of the
  pins like the slot's, on the balanced clock.
* Directory read: the compare after ``A_DOUT`` stays, with the sram_clock offset in front and ``decision_q`` in
  loop_capture. The RTL moves the pin count's adder behind ``decision_q`` and shortens the compare where it can
  without a lookup cycle.
* Directory read, second part: ``response_status_q`` drives the lookup port, with the compare between. The bench
  requires each response two cycles after the read, so no register fits at the pin, and a port register must not
  be scheduled. The status registers are placed at the directory's output pins instead
  (``capture_near_macros``), so the wire of about 600 um lies on the port's side, which has over 1.8 ns.
* Logic classes: the flow's repair at 7.50 ns closes most of them. The RTL shortens the ones that stayed close at
  placement (ingress end and band compares, the lookup's in-flight compare, the register read multiplexer and the
  lookup's ready input).

Clock plan
~~~~~~~~~~

Both groups are kept. Their offsets are made of cells whose delay changes between the corners, and every sink must
stay within 150 ps of the plan at both corners with 25 ps to spare, so within 0.125 ns. If a group's offset is s at
slow and r s at fast, with sinks spread by d_s and d_f on the sides that bind, a plan exists only while::

    |s| (1 - r) <= 0.25 - d_s - d_f

On release 2.0's tree sram_clock reached -0.317 ns at slow and -0.186 ns at fast (r = 0.587), with its sinks 28 ps
and 49 ps from the mean on the binding sides. That bounds ``|s|`` at (0.25 - 0.028 - 0.049) / 0.413 = 0.42 ns at slow,
with a plan of at most -0.32 ns, so the offset can grow by about 0.10 ns at slow at best. loop_capture reached +0.338
and +0.146 ns (r = 0.432, 30 and 18 ps) and is bounded at (0.25 - 0.030 - 0.018) / 0.568 = 0.36 ns, the +0.25 ns
that it has now. The 0.8 ns offset limit does not bind either group; the corner ratio does. The grade keeps both plans
at -0.25 and +0.25 ns and takes its margin from the RTL and the floorplan. If the extra delay were made of cells
alone, the bound would be nearer 0.07 ns.

* sram_clock: the 13 SRAM clock pins, as before. An earlier SRAM clock costs the SRAM inputs. Their setup at slow is
  about -0.74 ns at the address and -0.94 ns at data and mask, but +0.31 ns at A_WEN and +0.32 ns at A_MEN, which
  come from registers in the slot, directory and parity units.
* loop_capture: ``decision_q`` and ``victim_q``. The sum registers leave the group, since after the patch their paths
  keep over 2 ns at placement, and so does ``pin_count_q``, which no longer follows the directory's output. On the
  grade's first tree the new read registers, in the group, reached +0.33 ns at slow but only +0.096 ns at fast,
  outside the window, because their delay cells in the parity channels scale worse than the tree. They stay on the
  balanced clock. No port register is scheduled.
* Insertion delay at most 2.7 ns at slow with the scheduled sinks, skew at most 0.6 ns among the unscheduled flops,
  and hold buffers under 8% of the standard-cell area, split by the three classes. A later SRAM input or an earlier
  read register changes hold at fast, so both are timed on every layout.

On release 2.1's layout loop_capture reached +0.348 ns at slow and +0.138 ns at fast (r = 0.397), with its sinks
28 ps above the mean at slow and 16 ps below it at fast, the sides that bind. The bound above then gives
(0.25 - 0.028 - 0.016) / 0.603 = 0.34 ns at slow, and the plan of +0.25 ns sat at its edge: the sinks ended 24 and
22 ps inside the window, against the 25 ps guard.

Release 2.2 takes the plan from the paths that cross the group's boundary, on release 2.1's placed layout with ideal
clocks and on its routed layout with the flow's extraction and propagated clocks, where its sinks stood at +0.348 ns
at slow (``scripts/schedule_paths.tcl`` on a clean build of release 2.1, through ``make fast-study-schedule`` with
``SCHEDULE_STUDY_DEF`` naming its placed layout). Setup is at slow, hold at fast, and D and the scan input SCD both count:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Registers
     - Setup in, placed
     - Setup out, placed
     - Setup in, routed
     - Setup out, routed
     - Hold in, routed
   * - ``decision_q`` (7)
     - +0.190 ns
     - +0.853 ns
     - +0.463 ns
     - +0.507 ns
     - +0.184 ns
   * - ``victim_q`` (9)
     - +1.821 ns
     - +2.090 ns
     - +1.587 ns
     - +1.587 ns
     - +0.115 ns

The paths in of ``decision_q`` start at the directory's ``A_DOUT``, whose access the placed figure takes at an ideal
clock (section Read budget), so the routed figures decide. A capture c ns later at slow adds c to the paths in and
takes it from the paths out, and at fast it takes about r c from hold into the group and adds it to hold out. On
the routed layout the two sides of ``decision_q`` are equal at 0.348 + (0.507 - 0.463) / 2 = 0.37 ns, so the group
wants as late a clock as the window allows. The tree step places each delay cell so that the larger of its sinks'
distances from the plan at the two corners is least. With the spreads above, the sinks then reach s = (2p - 0.012) /
(1 + r) at slow for a plan p, and their farthest distance from it is s + 0.028 - p. Keeping that within 0.125 ns
down to r = 0.32, which leaves room for a delay cell that scales worse than the group did, allows p up to
0.140 / 0.68 = 0.206 ns. The plan is therefore +0.20 ns. The sinks should reach +0.28 to +0.29 ns at slow and +0.09
to +0.11 ns at fast, 44 ps inside the window at both corners at r = 0.397 and 28 ps at r = 0.32. On release 2.1's
routed layout that would leave ``decision_q`` about +0.39 ns in and +0.58 ns out, and hold into the group about 0.03
ns more at fast than the +0.115 ns above (``older_q`` into the scan input of ``victim_q``). Hold into and out of the
group is timed on every layout of the grade (``make fast-study-schedule-routed``). sram_clock keeps its plan of
-0.25 ns, since no path into or out of the SRAMs asks for more.

RTL changes
~~~~~~~~~~~

The patch keeps every port's cycle behaviour that the bench checks, the streams at 512 cycles per sector and the
first hit word at 7 cycles after the lookup (the goal allows 8). INFLIGHT_DEPTH stays 82.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Change
   * - parity engine
     - Read registers at the parity macros' outputs. The pipeline grows from three stages to four: port A reads in
       stage 2, the read and operand registers load in stage 3, the sums in stage 4, and port B writes the sums
       in the following cycle. A direct write masks the old word ahead of the sum registers, so the write
       multiplexer and its registers go. The snapshot copy loads from the read registers, so its writes and
       ``pass_done`` keep their cycle. The power of the cancel coefficient is looked up once when the cancel
       starts. In release 2.1 ``words_in_flight`` covered stage 4, so a cancel pass ended one or two cycles later
       than section Parity engine gives (with the bench of release 1.3 over 200 random runs, one cycle late in 65
       of 442 passes and two in 377), and a flush could start one cycle later.
       Release 2.2 leaves stage 4 out (Cycle rules, below).
   * - slot bank
     - The last stage of the read return is a registered one-hot select with the valid folded in, so
       ``read_data`` is an AND-OR from flops and zero when not valid. Read latency is unchanged.
   * - ingress
     - The CRC of each word is formed from the next beat's data and stored with it, and the CRC register holds
       the old value advanced over a zero word and the residue, so the check after ``d_data_q`` is one XOR and a
       compare. The in-flight table's raw answers are registered before their correction, the search key comes
       from one-hot selects and copies of the input and decision tags, the skid buffer is a two-place ring, the
       256-way accumulated lookup moves one cycle earlier into ``d_accumulated_q``, and ``dec_valid`` enters
       ``ready_q`` in its last gate. No logic is added between a ``dec_*`` input and its first register.
   * - lookup unit and slot control
     - The port-driven next values of the lookup are formed for each outcome of accept and pop, so the ports
       only select. The in-flight match flags are captured without the advance enable. The decision is
       rewritten with the track compare as its last term and carries a one-hot pin vector, so the pin count's
       adder moves behind ``decision_q``. The slot state register forms its kept state from every event but the
       late take from ingress, which selects last.
   * - registers
     - The address of a read is decoded in the request cycle into one registered flag per register, and the read
       data is an AND-OR of those flags, so the decode and the multiplexer never share a cycle. The bridge takes
       the data at the same answer edge as before, and the register's value is now sampled in the answer cycle
       rather than the request cycle. Writes keep their request cycle.

A beat given to the parity engine in cycle s is read on port A in s+1, registered at the end of s+2, summed at the
end of s+3 and written on port B in s+4, three cycles after its read. Its snapshot word is still written to the slot
in s+4.

Cycle rules (release 2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~

The parity engine has no bypass, so a word given in s must not be read again on port A before s+5, the cycle after
its write. A member never revisits a word, and a snapshot pass reads each word in lockstep with its member, so only
a word that a cancel pass, a flush or the next member gives once the pipeline shows empty can come close. With stage
4 left out of ``words_in_flight`` the pipeline shows empty from s+4, as in the block, while the write of s+4 is
still under way:

* A cancel pass starts once the pipeline shows empty, and its first word comes from a slot read, five cycles after
  the start.
* A flush starts once the pipeline shows empty, its pass starts in the next cycle, and its first zero word is given
  in the cycle after that, so at the earliest in s+6, read in s+7.
* After a cancel pass whose last word was given in c, ``cancel_done`` comes in c+4, in the cycle of that word's
  write, and the member that waited gives its first word in c+6, since its beat is registered once the pass has
  ended. After a one-beat bad member that word is word 0, which the cancel pass wrote in c+4.

The closest same-word read therefore comes three cycles after the write, two cycles more than the engine needs. The
directed run ``parity_word_distance`` drives these cases: the member behind a one-beat bad member reads word 0 three
cycles after the cancel pass wrote it, and a flush behind that cancel pass four cycles after. In the project's build
the bench fails any port A read of a word whose write is still in the pipeline or in the same cycle, and fails the
run unless its closest same-word read comes within three cycles of the write.

The cancel pass and the flush then keep the cycles of section Parity engine and section Ordering rules. The register
read keeps the grade's rule of release 2.1, which the bench of release 2.2 follows: the core carries out a read in
the cycle that section APB bridge gives, two or three clk_core cycles after ``request_q`` rises, and answers at the
same edge as the block, but the value is that of the register in the next cycle. Writes keep their cycle. Seen from
APB the two rules differ by one clk_core cycle inside an access whose cycle is already uncertain by one, so firmware
cannot tell them apart, and the grade keeps the decode that release 2.1 moved into its own cycle. The block's form was
not timed on the grade's layout.

What this means at the ports, against the requirements:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Behaviour
     - Release 2.2
     - Requirement
   * - ``dec_ready`` wait behind a short switching member
     - As the block: the pass writes the missing zero words one a cycle from the member's last beat, and its end
       keeps its cycle, so the next member waits as long as on the block
     - none stated; one word per cycle on the stream
   * - ``dec_ready`` wait behind a bad member
     - As the block: the cancel pass starts and ends in the cycles of section Parity engine (520 cycles for a whole
       sector); release 2.1 added one or two cycles
     - none stated; the interface specification gives the wait
   * - APB read wait
     - As the block: ``apb_pready`` comes at the same pclk edge; only the sampled value is one clk_core cycle later
     - none stated
   * - 512 cycles per sector on each stream
     - Unchanged: no stream stage is added, and the workload run measures it at 7.50 ns
     - one word per cycle, 512 cycles per sector
   * - First hit word
     - 7 cycles after the lookup, as in release 2.1
     - within 8 cycles
   * - Directory update seen by the next cycle's access
     - Unchanged: the directory has no bypass and its write and read cycles are the block's
     - a write in t is seen by a read in t+1

The pin of a hit enters the slot's count one cycle after the decision edge, and every user reads the total of the
count and the registered pin, so a pin is visible from the same cycle as before and wins over a victim choice at
that edge, as the protocol models assume.

With clk_core at 7.50 ns the crossing bounds of the constraints are 7.0 ns. The scan ports keep 3.4 ns outside in
func mode, now 45% of the period, which is tighter than the 40% share that the sign-off asks.

Respin (release 1.4)
--------------------

Release 1.4 takes the block of release 1.3 through the whole flow again at 8.47 ns, so that every mask may change,
and keeps the outline, the pins and their order of release 1.2, so that it drops into the chip in its place. The
flow builds it in a copy under ``build/respin``: the block's sources with the patches of release 1.2 and
``eco/reference.patch`` (the bench and model of release 1.3), and ``respin/settings.tcl`` read after the block's
settings. The copy's RTL files are those of release 1.3's copy by hash (``make respin-rtl-check``). The limits are
the block's, from the same locked file.

The earlier levels keep their flow as released. The settings that the respin changes are switches of the block's
flow whose defaults are those of release 1.1, and only ``respin/settings.tcl`` sets them:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Setting
     - Release 1.1
     - Release 1.4
     - Reason
   * - ``pin_table``
     - none
     - ``respin/pins.tcl``
     - every signal pin where release 1.2 has it (Floorplan and pins, below)
   * - ``capture_beside_macros``
     - 0
     - 1
     - each SRAM capture register is placed in front of its pin before the scan stitch (Scan, below)
   * - ``spare_reach_clusters``
     - 0
     - 1
     - a spare cluster for each unit cell out of reach (Spare cells, below)
   * - ``port_buffer_reach``
     - 0
     - 100 um
     - an input whose one load stands farther away is buffered at its pin (Scan, below)
   * - ``schedule_plan``, loop_capture
     - +0.25 ns
     - +0.19 ns
     - the corner bound (Clock plan, below)

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The floorplan is release 1.1's: the same outline, macro columns and orientations, power grid and keep-outs, from the
block's settings. The pin placer of release 1.1 fixes each pin's edge but not its place, and on the respin's netlist
it moved 214 of the 392 signal pins along their edges. The floorplan therefore reads a table of every signal pin's
layer and box, generated from the routed DEF of release 1.2 (``scripts/pin_table.py``), in place of the pin placer.
The sign-off's frozen check compares the pins, their order, the ports and the outline with that DEF, and the hand-off's
LEF view is compared with release 1.2's by size, class, every pin's name, direction, use, layer and shapes, the order
along each edge and the layers of the obstructions (``make respin-abstract-check``).

Scan
~~~~

The copy's netlist holds the CONTROL register as an ordinary flop (``u_registers.hit_disable_q``), which the scan
replacement swaps like every other, so all 5,381 registers stand in eight chains of 672 or 673 flops with two
lockup latches. The 176 stuck-at faults that release 1.2 left on its claimed cells are therefore on logic that the
chains load and observe. No ATPG is run.

The 384 registers whose data pin hangs on an SRAM output are placed in front of that output before the first scan
stitch, as in release 2.2, so that the scan order follows them to the macros rather than their first placement.
Chain 0 then begins in the parity channel, and on the first placement ``scan_in[0]`` drove a buffer of the
timing-driven placement 1.2 mm inside, which the port buffering passed over. An input whose one load stands more than
100 um from its pin is therefore buffered at the pin (``scan_in[0]`` alone on the respin).

Spare cells
~~~~~~~~~~~

The spare cells follow the block's rules (section Spare cells): the same mix and share, clusters by the density
map, and the reach of every unit. On the first placement the bin in the north column gap that earned a cluster on
release 1.1 held only the two clock muxes of ``u_clock_reset``, under the area rule's floor, and they stood 271 um
from the nearest cluster. The respin therefore adds a cluster at each unit cell that no cluster reaches, 20 um inside
the reach of 200 um, the farthest first. Its placement has 730 spares in 73 clusters (9,537 um², 1.54% of the cell
area), one of them for ``u_clock_reset``, against 710 in 71 on release 1.1.

The floorplan check holds them as it does the block's, and the spare spread comparison holds them to release 1.1's
layout: each kind at least as many, as many clusters, and neither the mean nor the 90th percentile of the distance
from a unit cell to its nearest cluster larger (``make respin-spare-spread``).

Clock plan
~~~~~~~~~~

loop_capture keeps the block's five groups of registers and sram_clock its plan of -0.25 ns, which kept its sinks
47 and 43 ps inside the window on release 1.1. On the sign-off parasitics of release 1.1 loop_capture reached
+0.348 ns at slow and +0.146 ns at fast (r = 0.42), with its sinks up to 24 ps above the mean at slow and 23 ps
below it at fast, the sides that bind. The bound of section Speed grade, Clock plan gives
(0.25 - 0.024 - 0.023) / 0.58 = 0.35 ns at slow, so the plan of +0.25 ns sat at its edge and its sinks ended 22
to 23 ps inside the window.

The plan is taken from the paths that cross the group, on release 1.1's routed layout with the flow's extraction
at both corners and propagated clocks (``make respin-study-schedule-routed`` with ``SCHEDULE_STUDY_DEF`` and the
SPEF files named), where the group stood at +0.349 ns at slow and +0.147 ns at fast. Setup is at slow, hold at fast,
and D and the scan input SCD both count:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Registers
     - Setup in
     - Setup out
     - Hold in
     - Hold out
   * - ``p_sum_q`` (64)
     - +0.335 ns
     - +6.137 ns
     - +0.131 ns
     - +0.120 ns
   * - ``q_sum_q`` (64)
     - +0.387 ns
     - +5.554 ns
     - +0.166 ns
     - +0.251 ns
   * - ``decision_q`` (3)
     - +1.237 ns
     - +1.318 ns
     - +0.159 ns
     - +0.308 ns
   * - ``pin_count_q`` (16)
     - +0.509 ns
     - +1.172 ns
     - +0.116 ns
     - +0.284 ns
   * - ``victim_q`` (9)
     - +3.194 ns
     - +2.537 ns
     - +0.112 ns
     - +0.265 ns

Only the sums' paths in, from the parity macros' ``A_DOUT`` through the XOR, want a late capture, and at 8.47 ns
they keep over 0.3 ns. The plan therefore follows from the window alone. The tree step places each delay cell so
that the larger of its sinks' distances from the plan at the two corners is least, so with the spreads above the
sinks reach s = (2p - 0.001) / (1 + r) at slow for a plan p, and their farthest distance from it is s + 0.024 - p.
Keeping that within 0.125 ns down to r = 0.32, the same allowance for a delay cell that scales worse than the group
as the grade's, allows p up to 0.134 / 0.68 = 0.197 ns. The plan is +0.19 ns. At r = 0.42 the sinks should reach
about +0.27 to +0.29 ns at slow and +0.09 to +0.11 ns at fast, 49 ps inside the window at both corners, and 29 ps at
r = 0.32.

The group is then clocked about 0.08 ns earlier at slow than on release 1.1. The sums' paths in keep about +0.25 ns
and ``pin_count_q``'s about +0.43 ns, and the paths out gain as much. At fast, hold into the group gains about
r times 0.08, some 0.035 ns, and hold out of it loses as much, where the sums' writes into the parity macros'
``B_DIN`` kept +0.120 ns and are repaired with the flow's margin. Hold into and out of the group, with the scan input
counted, is timed on the respin's routed layout with the sign-off parasitics (``make respin-study-schedule-routed``).

On the respin's layout the sign-off parasitics gave loop_capture +0.242 ns at slow (+0.183 to +0.295) and +0.102 ns
at fast (+0.080 to +0.120), r = 0.42, with 45 and 40 ps of margin, and sram_clock 73 and 44 ps. The group's spread
at slow came out at 112 ps, wider than release 1.1's 57 ps, but its sinks sit lower in the window, where the guard
still holds at both corners. Hold into the group keeps +0.109 ns at fast (``pass_q_q`` into the scan
input of ``victim_q``) and out of it +0.223 ns, and setup into it +0.963 ns (the sums from the parity macros), with
153 hold buffers on the group's data pins against 276 on release 1.1.

Power recovery (release 1.5)
----------------------------

Release 1.5 is release 1.4 with less power on the bench's workload: at most 49.5 mW in the sign-off's power check,
10% below release 1.4's 55.06 mW, at 8.47 ns, with the same cycles at every port and the outline, pins and pin
order of release 1.4 (and so of release 1.2). The flow builds it in a copy under ``build/lowpower``: the respin's
copy with ``lowpower/rtl.patch``, and ``respin/settings.tcl`` and ``lowpower/settings.tcl`` read after the block's
settings. The bench, the model and the workload are those of release 1.4's copy.

Power of release 1.4
~~~~~~~~~~~~~~~~~~~~

Of release 1.4's 55.06 mW the SRAM macros draw 30.6 (the four parity macros 23.3), the registers 13.7, the clock
tree 6.7 and the other logic 4.1. Internal power is 46.6 mW of it. The full split is in the run record Power study of
release 1.4. Two findings set the plan:

* The parity macros read every word given to the engine. A direct word without a snapshot (the first switching
  member after a core reset) overwrites P and Q, and its read data is discarded. On the workload that is 512 of the
  7,167 reads of each parity macro. Every other access of every macro is one that the function needs.
* About 1,100 register bits load only at rare events but share a clock with the stream's data path or run on the
  free clock: the in-flight state vectors, the skid buffer, the end stage's two places and each slot's write data.
  Their clock pins and leaf buffers draw about 3 mW.

Sizing offers little: the cells above the smallest size draw 0.31 mW in all.

Changes
~~~~~~~

The RTL changes below keep every register that the ports or the APB registers show, in every cycle. Where a
register's contents change, it is one that nothing reads without its valid flag.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Item
     - Change
     - Why no cycle moves
   * - P1
     - The parity macros' port A reads only when the word read is used: ``stage1_read`` is ``stage1_valid_q`` without
       a direct word that takes no snapshot.
     - Port B writes ``direct_p_q`` and ``direct_q_q`` for a direct word, and ``p_sum_q`` and ``q_sum_q`` are
       written only for an accumulated word. A macro's output holds its last read, so ``p_sum_q`` and ``q_sum_q``
       take other values in a direct word's cycle, which ``stage3_direct_q`` passes over. ``captured_p_q`` and
       ``captured_q_q`` could differ only for a snapshot word right behind an unread word, which no legal order
       gives, since a pass without a snapshot comes only before the first band and a switch waits for the
       running pass; even then they reach ``snapshot_write_p`` only in cycles without ``snapshot_write_valid``.
   * - G1
     - ``u_inflight.u_state_gate`` clocks ``valid_q`` and ``retry_q``, open on an allocation, a release, a close or a
       clear.
     - Neither vector changes in another cycle.
   * - G2
     - ``u_ingress.u_skid_gate`` clocks the skid registers, open on a push or a pop.
     - They load only then.
   * - G3
     - ``u_slot_bank.g_port[s].u_data_gate`` clocks the slot's write data, open on a write to the slot. The
       address keeps the port's gate.
     - The data register loads only on a write.
   * - G4
     - ``u_ingress.u_end_data_gate`` clocks the end stage's two places, open when an update arrives or the second
       place moves up.
     - A place that is left empty is no longer loaded with the next update's fields. Its valid flag is clear, and
       every reader of the head qualifies it with that flag.
   * - G5
     - ``u_ingress.u_copy_gate`` clocks ``write_data_q`` and ``beat_data_q``, open while the decision register holds
       a beat.
     - The decision register loads only ahead of such a cycle, so both copies already hold its value without it.
   * - G6
     - ``u_lookup.u_skid_gate`` opens on an accepted request and ``u_lookup.u_stage1_gate`` on an accepted or held
       request or a waiting rewrite, in place of the ready register.
     - Both load only under these conditions. The request valid port now reaches the two gates' enables, which
       the placed and routed layouts time with over 2 ns to spare.
   * - G7
     - Each word of the egress FIFOs opens its clock only when a pushed word is stored there, not when it takes the
       bypass.
     - The word loads only on a store. The output ready port now reaches the word gates' enables through the
       bypass decision.
   * - G8
     - ``u_ingress.u_sector_gate`` clocks the sector's own fields (tag, status, slot, entry, coefficient and flags),
       open at the sector's first beat (``d_fire`` with ``first`` and no notice).
     - They load only then.
   * - G9
     - ``u_ingress.u_cancel_gate`` opens only on its loads: the end of a member's data or the completion of a
       cancelled member.
     - The cancel registers load only then.

Every new gate is the design's ``clock_gate`` with scan_en on its test enable, so scan shifts through it as through
the others. The flow settings of the level are switches of the block's flow that are off for every earlier level:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Setting
     - Release 1.4
     - Release 1.5
     - Reason
   * - ``cts_leaf_buffer``
     - none (buf_4 and larger)
     - sg13g2_buf_2
     - the leaf buffers' internal power; the tree builder's own cluster span is kept
   * - ``recover_power_percent``, ``recover_power_margin``
     - 0
     - 100, 0.4 ns
     - setup slack above 0.4 ns after the tree's timing repair is given back as smaller cells and fewer buffers
   * - ``finish_repair_setup``
     - 0
     - 1
     - setup is repaired on the extracted wires, since one path missed by 0.028 ns with the buf_2 leaves

G6 to G9 and the buf_2 leaves were added after the first layout attempt fell 1.25 mW short of the goal (record Release
1.5 layout); the design review has a second review of them.

Function fixes (releases 1.6, 2.3 and 2.4)
------------------------------------------

Releases 1.6, 2.3 and 2.4 take four function fixes into the block line, the derivative and its speed grade, with
the cycles of every other case unchanged. Each is its line's copy with the fix patches after its own
(``fixes/rtl.patch`` and ``fixes/decision.patch``, or ``fixes/decision_grade.patch`` for the grade's rewritten
decision, and ``fixes/bench.patch``), taken through the whole flow again on the outline, floorplan and pins of the
release that it replaces. The rules that the fixes set are stated where they belong: the decision list (Lookup
unit), the order of P, Q and rewrites in the format queue (Parity engine), the refusal of a transfer in a core
reset and the held request without reset (APB bridge).

Layout
~~~~~~

* Release 1.6 runs release 1.5's settings unchanged.
* Releases 2.3 and 2.4 read the pin tables of the routed layouts of releases 2.0 and 2.2 (``compact/pins.tcl``,
  ``fast/pins.tcl``, generated by ``scripts/pin_table.py``) in place of the pin placer. The derivative's macro
  arrangement reads a level's pin table as the block's does.
* An SRAM clock spine whose straight line from its node to its root crosses a macro is turned once onto a path
  clear of the macros (``spine_macro_crossing turn``; the earlier levels keep ``straight``). Vertical wires cannot
  cross an SRAM, and on the first layouts of both releases the spine to the ``u_slot3`` cluster crossed ``u_slot1``:
  the router took a 296 um stage around the macro in 1,377 um, and the pin ended 0.18 ns (2.3) and 0.15 ns (2.4)
  from plan after routing.
* Release 2.3's loop_capture group keeps the parity sums alone, at +0.20 ns. On its first tree the slot control
  leaves lay late at slow and those beside the parity bank early, so that the group's spread broke the corner bound
  (Compact derivative, Clock plan): 0.162 ns against 0.115 ns. With the sums alone, ``decision_q``, ``pin_count_q``
  and ``victim_q`` keep +1.0, +0.70 and +2.3 ns of setup on their paths in on the balanced clock, where the rule of
  the derivative's clock plan (less than 0.6 ns at placement) would have kept ``pin_count_q`` (0.55 ns) in the
  group.
* Release 2.3 keeps at its pin a buffer of the timing-driven placement that stands on an input within the port
  buffer reach (``port_buffer_reach`` 100 um and ``port_buffer_keep``; the other levels keep their settings). The
  placement left such a buffer on ``scan_in[1]``, 28 um from the pin, and on the first delivered layout the setup
  repair took it 831 um inside, beside the first flop of chain 1. The block's Liberty view then lumped that wire into
  the pin, and read the port's setup 33 ps below flat timing at slow, over the 20 ps that the view may differ.

Sizing
------

Before the RTL existed we estimated about 18,000 cells by unit, with the in-flight table at 64 entries the largest at
about 5,000, and INFLIGHT_DEPTH at 96 adding about 2,500. The requirements' 30,000 cells looked high. The rule was
that the first synthesis counts the real figure, INFLIGHT_DEPTH is set within 48 to 96 to the value whose count comes
nearest 30,000, and nothing is padded or cut.

The first synthesis of the complete RTL, at a depth of 64, gave 29,655 cells including the nine macros, with 5,112
registers and 0.489 mm² of standard cells. Counts are from the synthesis step of the flow at the slow corner.

.. list-table::
   :header-rows: 1

   * - Unit at depth 64
     - Estimate (cells)
     - First synthesis (cells)
   * - in-flight table
     - 5,000
     - 5,791
   * - parity engine, with its 4 macros
     - 2,500
     - 4,087
   * - ingress with the CRC
     - 2,500
     - 3,926
   * - slot bank, with its 4 macros
     - none
     - 3,534
   * - format egress
     - 1,500
     - 3,157
   * - hit egress
     - 1,500
     - 1,843
   * - APB bridge
     - 1,000 with the lookup unit
     - 541

Most units came out larger than estimated, format egress, the parity engine and ingress by the widest margin, and the
slot bank had no estimate of its own. As the RTL settled, the count at depth 64 fell to between 27,400 and 28,400
cells, and we then synthesized the RTL that passed every bench run at several depths:

.. list-table::
   :header-rows: 1

   * - INFLIGHT_DEPTH
     - Cells
   * - 64
     - 28,343
   * - 80
     - 29,336
   * - 82
     - 29,989
   * - 84
     - 30,281
   * - 86
     - 29,909
   * - 88
     - 30,461

The count does not grow evenly with the depth, because the search and allocation trees are rebuilt at each size.
INFLIGHT_DEPTH is set to 82, 11 cells from 30,000, with 5,360 registers and 0.499 mm² of standard cells. The planned
size of about 30,000 cells therefore stands, and the outline follows from it as derived under Floorplan. With 82
entries the decoder may keep up to 81 retries outstanding.

Protocol models
---------------

The ordering protocol is checked in two Murphi models, run by ``make model`` outside CI. The message model follows the
protocol one message at a time (retry notices, data sector starts and ends, failed notices, lookups, the ends of hit
and formatter transfers, APB writes of the window, the next band, a flush and a rewrite, window moves, and the ends of
passes), and a message that the state does not expect is an error. The pipeline model is clocked, one rule for each
clk_core edge, and holds the directory, window flags, in-flight table, slot control, request buffer, decision
registers, response buffer and hit queue, with only the stalls and bypasses of the section on ordering rules. Both
check ownership of pinned slots, the data a hit sends, the order of responses and deadlock. The message model also
checks that each snapshot holds every good member of its band exactly once.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 16 16

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - messages
     - 2 tracks of 2 indices, 3 slots, 2 in-flight entries, hit queue of 1, format queue of 3, 4 decoder messages
       (owed retries on top), 3 firmware writes and 2 lookups a run
     - 8,092,269
     - 56,421,202
     - 121 s
   * - pipeline
     - 2 tracks of 2 indices, 2 slots, 2 in-flight entries, request buffer of 2, response buffer of 2, hit queue of 2,
       3 decoder messages, 3 lookups, 1 APB slot and 1 window write a run
     - 3,894,476
     - 27,218,056
     - 190 s

Both pass. The figures are from one run of Rumur 2025.02.02 with four threads, which took 5 min 27 s for the two
models, each within the five-minute limit. Three slots is the smallest count at which a band switch can take its
member slot and two snapshot slots, which is why the message model has three. Each model was also run with one rule
removed or altered, 6 variants of the message model and 12 of the pipeline model. Seventeen failed on the expected
check. The eighteenth allowed a data sector to take over a receiving entry while the end-stage exclusion stayed, which
makes it equivalent to the model, and it ran to the time limit.

Rules the models forced
~~~~~~~~~~~~~~~~~~~~~~~

Five counterexamples of earlier versions changed the rules, and the sections above state each fix.

* C1. A window move closes the current band and keeps the accumulated vector until the next switch. Otherwise a
  sector of the new track was folded into the old band's P and Q, and a move to the same track let a member be
  accumulated twice.
* C2. A pass with a snapshot reserves two places of the format queue at its start, and a rewrite takes only an
  unreserved place. Otherwise three rewrites held behind a low ``fmt_ready`` left the pass one place for P and Q.
* C3. A window move waits until ingress is idle and the last update has been written. Otherwise it cleared the
  in-flight entry of a sector in its end stage, and the freed entry could be taken and released at the same edge.
* C4. A FILLING slot answers miss, and pending comes only from the in-flight table. Otherwise a lookup of a sector
  whose slot had just been taken by another tag answered pending for a sector that nobody was receiving.
* C5. A data sector takes over only a retry entry of its own tag, never the receiving entry of an earlier copy.
  Otherwise a re-read right behind its own sector, or behind a failed notice, lost its entry to the earlier release.

Writing the models also forced these decisions:

* The lookup input has a request buffer of two places in front of cycle 1, and ``lkp_req_ready`` is computed from
  the occupancy of the next cycle, counting buffered responses.
* The directory port serves the APB access that has waited 15 cycles, then the ingress update, the lookup, the
  rewrite and APB, in that order. A lookup read is never granted in a cycle of a write.
* A pin wins over a victim choice at the same edge.
* A band candidate is tested before the member rule.
* A failed notice writes the directory and releases the tag's retry entry in L+3, like a data sector.
* A data sector that ends with an error leaves an older good copy in its slot. Lookups answer failed, and the slot
  stays evictable until a later good copy frees it.
* Retry and failed notices of a track other than the window's are dropped. A retry noticed before its track's window
  move is therefore not pending after the move and not protected by the deferral, so firmware must move the window
  before the decoder sends any message of the new track. This is an integration rule.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model leaves out:

* beat timing, beat counts and data, so a CRC error and a length error are one outcome and the cancel pass is one
  event,
* fill age, so any unpinned VALID slot may be the victim,
* the one-reader lock of a slot, APB directory writes, counters and interrupts,
* more than one rewrite in the format queue at a time.

The pipeline model leaves out:

* the parity engine, band membership and snapshots, so a member stall appears only as a wait for a slot or an entry
  at the sector start (a variant with a free stall input at the start ran past five minutes and was dropped),
* rewrite reads of the directory and APB directory writes,
* lookups of tags outside the current window,
* sectors shorter than four beats and decoder messages closer than three cycles apart,
* fill age, so the victim is the lowest FREE slot, else the lowest VALID slot without a pin,
* hit egress timing, so a hit transfer ends at any later cycle.

Neither model checks that a miss was necessary. The testbench compares every answer with the reference model and
checks that.

RTL freeze
----------

The RTL is frozen at commit 1917f42, the RTL of the first whole sign-off run. A later change to it needs a reason
from a report, a review or a failing test, named in its commit.

One change followed, for the bench findings B1 to B3 of the design review. Its commit names the failing checks
``band_member_after_move`` and ``C2 format_reservation``.
