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
     - State, owner tag, pin count and fill age of each slot, victim choice, snapshot slots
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
out, and the slot and parity wrappers tie it to all ones. Every register group with an enable is clock-gated by
``sg13g2_slgcp_1`` with ``scan_en`` on its test input.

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
     - The sector was accumulated into the band that was current at its completion, or had been already.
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
     - Bits 25:0: valid 1, status 3, slot_valid 0, slot 0, band_member 0, track, length_error 0, beat_count 512
   * - length error
     - Bits 25:0: valid 1, status 3, slot_valid 0, slot 0, band_member 0, track, length_error 1, beat_count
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
     - Beat accepted and captured in the input register or the skid buffer.
   * - a+1
     - Framing: beat count, first and last flags, CRC register update, track compared with the window, band checks.
       The first beat's tag is searched in the in-flight table and slot control registers a victim candidate.
   * - a+2
     - Sector start. The in-flight entry is allocated or reused, the victim is claimed (FILLING, owner set), and the
       member, candidate and deferral decisions are taken. A band switch and its snapshot pass start here. All of
       this takes effect at the end of a+2.
   * - a+3 on
     - Each beat goes to the slot port register at its word address and, for a member, to the parity operand register
       with the multiply by g^k.
   * - L+1
     - The last beat is framed. The CRC register holds its final value and the length is known.
   * - L+2
     - The result (good, CRC error, length error) and the entry data are registered.
   * - L+3
     - The directory write is presented. At the end of L+3 the in-flight entry is released, the slot changes state,
       the accumulated bit is set for a good member, and the window flag of the index is set.

The sector start waits in a+2 while any stall listed under Ordering rules applies, and every cycle of waiting moves
the start and all that follows by one cycle. A retry-pending notice takes an in-flight entry at its start and writes
nothing else, and a second notice for a tag that has an entry changes nothing. A failed notice writes the directory in
L+3 and releases the tag's retry entry, if there is one.

Back-to-back sectors run without a bubble. In a+2 of a sector that follows another directly, the previous sector is
in its L+3, and an allocation may reuse the entry released in the same cycle.

Beats past the 512th are dropped, neither written nor accumulated, and the sector ends with a length error. A
transfer whose track differs from the window's is accepted at full rate and dropped. It takes no entry and no slot,
writes nothing and is counted.

In-flight table
~~~~~~~~~~~~~~~

Each of the INFLIGHT_DEPTH entries holds valid, the tag and its kind (retry or receiving). Ingress and the lookup unit
search it by the full tag, each into a register. Allocation takes the lowest free entry. A retry notice for a tag
without an entry takes one only while at least two are free, so one entry always remains for the sector being
received. A data sector whose tag has a retry entry reuses it and turns it into a receiving entry. At a window move
every entry of another track is cleared.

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
     - Being written by ingress. Goes to VALID on a good end, to FREE on a bad end, or to CANCEL if the sector was
       accumulated.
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
filled longest ago. Slot control chooses it in a+1 and the claim in a+2 checks it again. If a pin was taken on it at
the end of a+1, or is taken in a+2, the pin wins, and the sector start waits one cycle and takes a fresh victim.
Evictions write nothing to the directory, because a blind masked write could hit a newer entry at the same index.

When tag T ends good in slot s, s becomes VALID with owner T. Any other VALID slot with owner T goes to FREE if its
pin count is 0 and to STALE otherwise. A slot has at most one reader at a time, and the slot bank grants a lock in the
order cancel pass, format egress, hit egress. A slot is never written and read at once.

Tag directory
~~~~~~~~~~~~~

The single port serves, in falling priority:

#. the initialisation sweep after a core reset, which owns the port for 256 cycles,
#. an APB access that has waited 15 cycles,
#. the ingress update,
#. the read of lookup cycle 1, for a lookup or a rewrite,
#. APB in any other cycle.

APB therefore gets the port within 16 cycles of asking, once the sweep has ended. A rewrite command enters the lookup
pipeline in a cycle in which no request is accepted. Once a rewrite has waited 16 cycles, ``lkp_req_ready`` is held
low for one cycle to let it in, because lookups in every cycle would otherwise keep it out for good.

There is no bypass. A write presented in cycle t is seen by a read presented in cycle t+1 because the macro updates
its array at the clock edge. An ingress update displaced by APB goes one cycle later, and its release and slot
change go with it.

The window flags are 256 flops, one per index. A window move clears them all, and every directory write at an index,
from ingress or APB, sets its flag. A lookup or rewrite of an index whose flag is clear answers miss. No sweep is
needed at a window move, since every lookup compares the entry's track and flag.

Lookup unit
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Lookup
   * - 0
     - Request transfer, captured at the east edge.
   * - 1
     - The directory read is presented, the in-flight table is searched, the tag is compared with the four slot owners
       and the window flag is read, all into registers and so at the same instant. When the port goes to an ingress
       update or to an APB access that has waited 15 cycles, cycle 1 is held and repeated in the next cycle.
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
#. a clear window flag, an invalid entry or another track answers miss,
#. status failed or CRC error answers failed,
#. a good status with slot_valid, the owner match of the entry's slot and that slot VALID answers hit,
#. a good status with slot_valid and the owner match, but the slot FILLING, answers pending,
#. anything else answers miss.

``lkp_req_ready`` counts the requests already in cycles 0 to 2 against the free places in the response buffer and
the hit queue, so no request is dropped. Because the pin is taken once, at the decision, ``lkp_rsp_ready`` can fall
in any cycle without a pin being counted twice.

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

A cancel pass follows an accumulated member that ended with a CRC or length error. Once the accumulate pipeline and
any snapshot pass are empty, it reads the accumulated words (0 up to the smaller of the beat count and 512, less one)
from the member's slot and accumulates them again with the same k, which removes the member from P and Q. The slot is
then freed. A cancel takes up to about 520 cycles.

Hit and format egress
~~~~~~~~~~~~~~~~~~~~~

Both read a slot under its lock. A read issued in cycle t (``read_valid``) returns its word in cycle t+3, after the
slot port register, the macro and the read register. Each egress issues a read only when its output FIFO has a place
for the word, so ``bm_tready`` and ``fmt_ready`` can fall in any cycle. Hit egress serves its queue of four hits in
order, and unpins at the transfer of word 511. Format egress serves its queue of four transfers in order. For P and Q
it computes the CRC of bytes 0 to 4091 as the words pass and replaces the upper half of word 511.

APB bridge
~~~~~~~~~~

In the access phase the pclk side captures address, direction and write data into pclk registers and raises
``request_q``. The core side synchronizes it with two flops, performs the access on the register bus, holds the read
data and error in core registers and raises ``ack_q``. The pclk side synchronizes the acknowledge, completes the
transfer from the held registers and lowers the request, and the core lowers the acknowledge once it sees the request
low.

The pclk side also synchronizes the core's own synchronized reset. While it sees the core in reset, it ends a waiting
transfer with ``apb_pslverr``, answers new ones the same way and raises no request. After a core reset the core side
takes a request only once it has seen the request line low. After a pclk reset the pclk side raises a new request
only once it sees the acknowledge low. Without these two rules a request could be taken twice, or wait for an
acknowledge that never comes.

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

Ingress lowers ``dec_ready`` in these cases, and otherwise accepts a beat in every cycle:

* during a core reset and the sweep after it,
* at a sector start with no slot FREE or evictable,
* at a transfer that needs an in-flight entry when none may be taken,
* at a member start while a cancel pass or a snapshot or flush pass is running or pending,
* at a band switch until three slots can be taken (one when the old band is empty) and, for a snapshot, the format
  queue has two free places,
* for one cycle when a pin takes the chosen victim,
* for one cycle when APB displaces an ingress update.

The lookup port stalls when the response buffer or the hit queue has no place for a request in flight, and cycle 1 is
held when the directory port goes to an ingress update or to APB after its wait. The egress units stall on their
stream's ready and, for one slot, on another reader's lock.

The parity engine needs no stall of its own. A member never revisits a word, the snapshot pass reads word w before the
new value of w is written, and the cancel pass starts only when the accumulate pipeline is empty. No read therefore
meets a pending write of the same word, and port A never reads the word that port B writes in the same cycle.

Bands and the window
~~~~~~~~~~~~~~~~~~~~

A band belongs to the track that was the window's when it became current. Firmware names the next band, and the
switch takes effect at the start of the first candidate, a data sector of the window's track whose index lies in the
next band. While a next band is named, this test comes before the member test. A member is a data sector of the
current band's track whose index lies in the band and whose accumulated bit is clear. The accumulated vector has one
bit per index, set when a member ends good and cleared at every switch and window move, so a member read twice is
accumulated once.

The switch is deferred while an old-band member has a retry outstanding, that is while the in-flight table holds a
retry entry of the band's track with an index in the current band. A candidate that starts meanwhile is stored and
recorded with band_member 0, not accumulated, counted and signalled, and firmware reads it again after the switch.

A window move waits for a sector boundary in ingress and then, in one cycle, sets the new track, clears the
accumulated vector, the window flags and the in-flight entries of other tracks, and writes nothing to the directory.
If no next band is named and a band is current, the move names the same indices on the new track as the next band,
so the old band's P and Q leave by the snapshot at the first member on the new track. After a move no sector is a
member until the switch, because the current band's track is no longer the window's.

A flush waits until ingress has no sector open, the accumulate pipeline is empty, two slots can be taken and the
format queue has two free places. It copies P and Q into the two slots, writes zeros behind and clears the
accumulated vector, and the current band stays as it is.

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

The only crossing is the APB bridge, in both directions through two-flop synchronizers. Its paths are bounded with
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
only through a lockup latch (``sg13g2_dllrq_1``), and never ends on a synchronizer's first stage.

Reset of the clk_core domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` clears every core-domain register at once and is released through a two-flop synchronizer. All
core-domain state returns to its reset value: window track 0, no current or next band, accumulated vector and window
flags clear, in-flight table empty, every slot FREE, queues empty, counters and interrupt bits 0, directory masks all
ones. The SRAM contents are not cleared. The directory is rewritten by the sweep, and the parity memories need no
clearing because the first band after reset writes P and Q directly.

While the core is in reset and during the sweep, ``dec_ready`` and ``lkp_req_ready`` are low and every valid output
of the core is low, so partial hit and format transfers are abandoned. The pclk side ends any transfer to the core
with ``apb_pslverr``. After its reset the core side takes a request only once it has seen the request line low, so a
transfer that was answered with an error is never carried out late.

The sweep writes zero to the 256 entries in 256 cycles. In the first cycle after it, ``init_done`` is set and
``dec_ready`` and ``lkp_req_ready`` can be high, and a beat or a lookup in that cycle is served normally. Register
accesses work during the sweep, and a directory access waits for its end.

Reset of the pclk domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``presetn`` clears the pclk side of the bridge and is released through its own synchronizer. The transfer in
progress is abandoned, and ``apb_pready`` stays low until the pclk side leaves reset. The core keeps running with its
configuration, streams and interrupt unchanged. If the request had already reached the core, the core finishes that
access and then waits for the request line, which it sees low because the pclk side was reset. An abandoned write may
therefore have been carried out or not. A transfer that starts in the first pclk cycle after the reset ends is served
normally.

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
corner 0.10 ns from the plan. An offset much above 0.38 ns could not stay within 150 ps at both corners.

Insertion delay stays at most 2.7 ns at slow with the scheduled sinks included, so the mean arrival must stay under
about 2.35 ns. Skew among the unscheduled flops stays at most 0.6 ns. The root enters at the middle of the north edge.

Floorplan
---------

Outline
~~~~~~~

The core is sized from the first synthesis so that cells and macros fill 53% of it, with a width 1.4 times its
height. The macros take 1.274 mm²: four slots of 784.48 by 191.34 um, four parity macros of 685.49 by 219.77 um and
the directory of 596.48 by 118.78 um.

   **Placeholder, from the first synthesis:** cell area ____ mm², core ____ by ____ um, die ____ by ____ um.

With an estimated 0.54 mm² of cells the core would be about 2,190 by 1,565 um. The macro stack needs
about 1,060 um of the height (slot bank 503 um with its channel, parity bank 560 um with its channel), which leaves
about 500 um for the middle band.

Macros
~~~~~~

SRAM signal pins all lie on the lower long edge of the macro, on Metal2, so each macro faces its pins into a channel
of logic.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - Macros
     - Place
     - Orientation
     - Pins face
   * - slot upper row (``u_slot0`` west, ``u_slot1`` east)
     - against the north edge
     - R0
     - south, into the slot channel
   * - slot lower row (``u_slot2`` west, ``u_slot3`` east)
     - below the slot channel
     - MX
     - north, into the slot channel
   * - parity lower row (``u_p_low`` west, ``u_p_high`` east)
     - against the south edge
     - MX
     - north, into the parity channel
   * - parity upper row (``u_q_low`` west, ``u_q_high`` east)
     - above the parity channel
     - R0
     - south, into the parity channel
   * - directory (``u_directory``)
     - east end of the middle band, under the slot bank
     - R0
     - south, to the lookup unit

Both banks are centred on their edge with a gap of 200 um between the columns, and every macro has a halo of 20 um.
The clock, reset, test and scan pins enter the slot bank's gap at the middle of the north edge. On the estimated
outline the slot bank leaves about 210 um at each end, and the APB bridge and control registers take the north-west
end beside the ``apb_`` pins. The parity bank leaves about 310 um at each end, and format egress takes the south-east
corner beside the ``fmt_`` pins.

The middle band holds ingress at its west end beside the ``dec_`` pins, the in-flight table and slot control in the
middle, and the lookup unit and hit egress at the east end. The snapshot pass moves 128 bits a cycle from the parity
channel up to the slot channel, and rewrite and snapshot data come back down to format egress. Both cross the middle
band with a pipeline register midway.

The two bank channels start at 120 um and are widened where the congestion map of the first placement asks for it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west
     - ``dec_*``, along the middle band
     - Metal3
   * - east
     - ``bm_*``, ``lkp_*``, along the middle band below the directory
     - Metal3
   * - south
     - ``fmt_*``, east of the parity bank
     - Metal4
   * - north
     - ``apb_*`` west of the slot bank, clocks, resets, ``test_mode`` and ``scan_*`` in its gap
     - Metal4

Signals route on Metal1 to Metal5. TopMetal2 belongs to the chip.

Power grid
~~~~~~~~~~

* Metal1 rails (0.44 um) follow the rows.
* TopMetal1 vertical straps, 4 um wide, one VDD and one VSS in every 90 um, carry the block's supply pins and take
  the rails through via stacks.
* Over each SRAM, Metal5 horizontal straps, 2 um wide with each net every 20 um, cross the macro's supply pins on
  Metal4 and join TopMetal1. The VDD! pins reach only the periphery strip on the pin side (the lowest 39 um of a
  single-port and 47 um of a two-port macro), and at this pitch each net crosses that strip at least once. VDDARRAY!
  and VSS! run over the rest.

Metal5 stays out of the cell area. Its straps would run parallel to the rails and block the via stacks of the other
net's rails beneath them, and the rails reach TopMetal1 directly.

We assume the chip's TopMetal2 straps run east to west above the block, VDD at y = 100 + 200m um and VSS at
y = 200 + 200m um from the die's south edge. The block is fed where these would cross its TopMetal1 straps of the same
net, so each net has a feed point every 90 um along x and every 200 um along y, about 190 points per net on the
estimated outline. The sign-off IR analysis feeds the block at these points.

The static drop limit is 3% per rail, 36 mV at the typical 1.2 V, counted from the feed points. The chip's own grid
drop up to the feed points comes on top. The SRAMs alone draw about 63 mW in a sustained workload, taken from the
typical Liberty access energies with every stream at one word per cycle and every sector a member, so each feed point
carries well under 1 mA. The power figure of the workload run replaces this estimate.

Sizing
------

.. list-table::
   :header-rows: 1

   * - Unit
     - Estimate (cells)
   * - in-flight table at 64 entries
     - 5,000
   * - ingress with the CRC
     - 2,500
   * - parity engine
     - 2,500
   * - hit egress
     - 1,500
   * - format egress
     - 1,500
   * - control registers
     - 1,500
   * - tag directory
     - 1,000
   * - slot control
     - 1,000
   * - lookup unit and APB bridge
     - 1,000
   * - total
     - about 18,000

INFLIGHT_DEPTH at 96 adds about 2,500 cells, so the requirements' 30,000 is likely high. The first synthesis counts
the real figure at 64 entries. INFLIGHT_DEPTH is then set, within 48 to 96, to the value whose count comes nearest
30,000 cells. If the count is still far off, the planned size is corrected here and the core is sized again from the
real count. Nothing is padded or cut to reach a size.

   **Placeholder, first-synthesis count:** ____ cells at INFLIGHT_DEPTH 64, INFLIGHT_DEPTH set to ____, giving ____
   cells.

Protocol models
---------------

The ordering protocol is checked in two Murphi models before its RTL is written. One covers the messages (retry
notices, good and bad sectors, failed notices, re-reads, lookups, evictions, band switches, window moves) with two
tags, two slots and two in-flight entries. The other follows the directory, in-flight table, slot control and lookup
pipeline cycle by cycle, with the stage hold and the response buffer, and uses exactly the stalls and bypasses of the
section on ordering rules.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

   **Placeholder:** filled in from the model runs, with each decision that writing the models forced.
