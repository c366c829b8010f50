Power study of release 1.4
==========================

Release 1.4 draws 55.06 mW in its sign-off run (``make respin-signoff`` at 020eae5, the sign-off's power check on
the final netlist with extracted parasitics, typical corner, bench workload of 9,154 clk_core cycles). Release 1.5
must reach 49.5 mW or less with the same function, cycles, pins and outline, so we need 5.56 mW. This record splits
the 55.06 mW, counts what the workload does, and estimates each idea before any layout run. The full tables are
generated from that run's own files: ``runs/power_study_1_4_tables.rst`` (``make power-study``) and
``runs/power_study_1_4_sizing.rst`` (``make sizing-study``). The access and load counts come from the workload's RTL
simulation with a probe bound into the copy (``make lowpower-study-accesses``, excerpts below).

Where the power goes
--------------------

=============  =====  =======  =====================================================================
Class          Cells  mW       Largest parts
=============  =====  =======  =====================================================================
Macro          9      30.617   four parity macros 23.30, four slot macros 7.30, directory 0.01
Sequential     5,456  13.671   874 free-running flops 5.18, 4,509 flops behind a gate 8.50
Clock          1,220  6.690    leaf buffers 3.72, trunk 2.04, root 0.33, delay cells 0.30, gates 0.29
Combinational  31,004 4.080    repair buffers of the timing-driven placement 1.39, hold buffers 0.36
Total          37,689 55.058   internal 46.63, switching 8.42, leakage 0.01
=============  =====  =======  =====================================================================

By unit (cells without a unit name attributed by the registers and macros that they drive, else by their drivers),
u_parity takes 29.0 mW, u_slot_bank 10.3, u_ingress 6.1, u_format_egress 1.7, u_inflight 1.5, u_hit_egress 1.0 and
the rest under 0.7 each. The clock tree's buffers that no unit owns draw 2.35 mW.

SRAM accesses
-------------

Each parity word is read on port A (36.0 pJ in the typical view) and written on port B (42.3 pJ). A slot access
costs 68.9 pJ to read and 80.0 pJ to write. The sign-off's power tool evaluates each access's ``when`` condition
from the duties of the enable pins as if they were independent, so its energy is 80% of the counted accesses times
their energy for a parity macro and 40 to 50% for a slot macro. Both figures are given below. A saving of accesses
counts in both, but the tool's figure falls faster than the count, because a parity macro's read enable drives
both A_MEN and A_REN.

============  ======  ======  ==========================================================================
Macro         Reads   Writes  Kind of access (reads / writes)
============  ======  ======  ==========================================================================
each parity   7,168   7,168   accumulated member words 5,632; direct words with a snapshot 1,024; direct
                              words without a snapshot 512, whose reads are not needed
slot 0 and 1  2,048   2,560   stream words 2,048 and snapshot words 512 written; 1,024 hit and 1,024
                              format reads
slot 2 and 3  1,536   2,048   stream words 1,536 and snapshot words 512 written; 1,536 reads
directory     10      281     initialisation sweep 256, ingress updates 14, 11 writes in reset;
                              lookups 7 and rewrites 3 read
============  ======  ======  ==========================================================================

Every access that the specification's rules ask for is made once. The only accesses beyond them are the 512 parity
reads of each macro and the 11 directory writes while the core is held in reset (before the workload).

The workload has 14 member sectors of 512 words, three band switches and no flush or cancel. The first switch
after the core reset has no old band, so its 512 words are written directly and no snapshot is taken; port A still
reads all four parity macros for each of them, and the sum registers pass the word over. The two later switches
read the old P and Q for their snapshots, which the function needs. No member word finds its accumulator known to
be zero: every member is a whole sector and there is no flush, so tracking zero words would save nothing on this
workload.

Clock and registers
-------------------

83.8% of the flops sit behind one of the 139 clock gates. The gates' enables (GATE pin duty) split into three
kinds: the data path of the stream, open while beats flow (0.78 for ingress and parity, 0.39 to 0.50 for the
egress and slot ports); rare events (under 0.3%: APB, directory, in-flight entries, slot ownership); and the lookup
request gates, open on the ready register (0.97). The free-running flops draw 5.18 mW, of which the ingress data
registers take 1.57 (in_data_q, beat_data_q, write_data_q), the loop_capture sums 0.93 (p_sum_q, q_sum_q) and the
in-flight state vectors 0.83 (valid_q, retry_q).

Inside gates that stream data open, some register groups load only at rare events, yet their clock runs with the
gate. These are the clock power that the function does not need:

=================================  =====  ======  =========  ===========  ====================================
Registers                          Flops  mW      Clock on   Loaded       Load condition
=================================  =====  ======  =========  ===========  ====================================
u_inflight valid_q, retry_q        164    0.830   1.00       0.0017       allocate, release, close, clear_all
u_ingress skid_data/tag/status     166    0.690   0.78       0            skid_push, skid_pop
u_ingress end_head_q               63     0.251   0.78       0.78 (14     end_head_free (only 14 loads carry
                                                             useful)      a transfer end)
u_ingress end_next_q               63     0.251   0.78       0            the second place fills or moves up
u_slot_bank g_port data_q          256    1.008   0.39-0.50  0.22-0.28    a write to the slot
u_ingress write/beat data copies   128    1.053   1.00       0.78         the decision register holds a beat
=================================  =====  ======  =========  ===========  ====================================

Loads are fractions of the 9,155 cycles of the run, counted by the access probe. The probe also finds:

* The lookup request gates (40 flops) open in 97% of cycles and load in 0.1%. Their enable follows ready_q on
  purpose, so that the lkp_req_valid port reaches no gate's enable.
* The first word gate of each egress FIFO (65 flops each) opens on every pushed word, while every word of the
  workload takes the bypass into the output register. The store decision follows the output ready port, which the
  gate's enable leaves out on purpose. A registered superset (``stored_q`` not empty or ``out_valid_q`` set) is
  true through every transfer, so it saves nothing.
* Behind the ingress context gate (0.78), 39 flops of the sector's context load in 0.15% of cycles, and behind the
  ingress cancel gate (0.78) 18 flops load as rarely: about 0.2 mW together.
* The directory is written 11 times while the core is held in reset, before the workload.

The clock tree has 1,081 cells. The 703 leaf buffers (554 buf_4, 137 buf_8, 12 buf_16) drive 4,708 sinks at
most eight each, the kit's fanout limit. The 180 trunk buffers are mostly buf_8 (138) and draw 2.04 mW although
they drive only other buffers. A gated branch's buffers run only with its gate, so every register group moved behind
a gate also stops its share of the leaf buffers: about one buffer for eight flops, 5 uW each when open.

Sizing and buffers
------------------

Only 1,026 logic cells are above the smallest size of their kind, and they draw 0.31 mW together; 928 of them have
more than 0.5 ns of setup slack. Downsizing can therefore save at most about 0.15 mW. The timing-driven placement
left 6,036 ``rebuffer`` cells (1.39 mW), which buffer nets for the slew, load and fanout limits; the fanout limit of
eight binds most of them. The 1,057 hold buffers draw 0.36 mW (SRAM inputs 0.26).

Ideas and estimates
-------------------

Estimates are in the sign-off's method (its duties and energies). A gated group saves its flops' power less the
share that it still loads, and its share of the leaf buffers.

=====  ===========================================================  =========  ====================================
Idea   Change                                                       Saving mW  Cost
=====  ===========================================================  =========  ====================================
P1     no port A read for a direct word without a snapshot          1.43       one AND on the read enable, behind
                                                                    (0.95 by   a register, ahead of the macro;
                                                                    count)     no cycle moves
G1     one gate for the in-flight state vectors                     0.9        a gate; its enable ORs four inputs
G2     a gate for the skid registers on a push or a pop             0.75       a gate; the skid's muxes stay
G3     a gate for each slot's write data on a write only            0.6        four gates
G4     a gate for the end stage's places on a load only             0.65       a gate; contents of an empty place
                                                                               are no longer rewritten
G5     a gate for the two copies of the decision register (write  0.25       a gate; no register changes value
       and parity data), open while it holds a beat
S1     power recovery after the tree, setup slack above 0.4 ns      up to      0.5 ns of setup margin
                                                                    0.15
C1     smaller buffers at the leaves and in the trunk of the tree   0.5 to     insertion and skew move, clock plan
                                                                    1.0        to be derived again
R1     fewer repair buffers from the timing-driven placement       unknown    slew and fanout limits bind
=====  ===========================================================  =========  ====================================

Not taken:

* Gating the lookup request registers (0.97 duty, 0.27 mW with their tree): their gates open on the ready
  register by design, so that the lkp_req_valid port does not reach a gate's enable within its budget.
* Gating p_sum_q and q_sum_q (0.93 mW, 22% idle): they are the loop_capture group, whose clock would then pass a
  gate and whose schedule would have to be derived again for 0.2 mW.
* Gating the input register by dec_valid (about 0.1 mW): the port would reach a gate's enable.
* Known-zero accumulator reads and discarded slot reads: none on the workload.

P1 to G5 and S1 together give about 4.5 to 5.0 mW, 50.1 to 50.6 mW, which falls short of 49.5 mW by up to 1 mW. C1
is therefore weighed as a second attempt beside the first, in a folder of its own.
