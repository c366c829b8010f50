Closure of the speed grade
==========================

Three layouts of the grade were taken from synthesis to GDS with ``make fast-gds`` (12 threads, about 6 to 9 minutes
each). Slack is the flow's own, at slow with its extraction, 5% derates and 0.25 ns of uncertainty; hold is at fast.
The class tables come from scripts/timing_study.tcl on the final layout with the flow's slow extraction. Every run
had its placed setup within 2% of the period (0.15 ns) before the tree, and 0 router DRC markers and 0 antenna
violations at the end.

Run 1: whole patch, read registers in loop_capture
--------------------------------------------------

The first tree and route, with the patch as first written (stream FIFO and egress rings included) and loop_capture
holding ``p_read_q``, ``q_read_q``, ``decision_q``, ``response_status_q``, ``pin_count_q`` and ``victim_q``. It ran
before the design review's findings came back. Setup was +0.146 ns and hold +0.099 ns, every class passed (parity
read +0.490, slot read +0.351, directory read +0.390 ns), but the schedule missed::

    loop_capture  fast      168    0.250    0.125    0.096    0.184    no
                  fast            u_parity.q_read_q[0]$_DFF_PP0_/CLK at 0.096

The read registers sit in the parity channels, and their delay cells reached +0.33 ns at slow but under +0.10 ns at
fast. The trim stopped at 0.154 ns from the plan after 14 rounds.

Run 2: read registers on the balanced clock
-------------------------------------------

With ``p_read_q`` and ``q_read_q`` out of loop_capture the schedule was met at both corners (sram_clock -0.334 and
-0.179 ns, loop_capture +0.333 and +0.157 ns over 40 sinks), setup +0.076 ns and hold +0.099 ns. The review then
found 170 outputs behind a select in the patch's stream FIFO and egress rings, and a port register
(``response_status_q``) in loop_capture, so this layout was not signed off.

Run 3: after the review
-----------------------

The stream FIFO and egress files went back to release 2.0's, ``response_status_q`` and ``pin_count_q`` left
loop_capture, and the status registers were placed at the directory's output pins. This is the layout of the whole
run in runs/signoff_release_2_1.rst.

=============================  ===========  ===========  ===========
Figure                         Run 1        Run 2        Run 3
=============================  ===========  ===========  ===========
setup at placement (ns)        +0.005       +0.005       +0.009
overflow at placement          2,803        2,803        5,002
setup after the tree (ns)      +0.314       not kept     +0.077
setup at global route (ns)     +0.263       not kept     +0.157
over adjusted capacity         4,045        not kept     5,663
setup, final (ns)              +0.146       +0.076       +0.076
hold, final, fast (ns)         +0.099       +0.099       +0.101
hold buffers                   1,118        1,015        1,168
cells, final                   39,678       39,685       37,834
cell area (um²)                674,146      674,295      659,614
loop_capture sinks             168          40           16
schedule                       missed       met          met
=============================  ===========  ===========  ===========

In run 3 the router reported every edge over the adjusted capacity with free tracks ("2701 gcell edges exceed the
adjusted capacity by 5663 tracks; all have free tracks"), and detailed routing ended with 0 markers in every run.
The logs of runs 1 and 2 were not kept.

Path classes of run 3 (slow, propagated clocks):

====================  ========  ====================================================================
Class                 Worst     Worst path
====================  ========  ====================================================================
ingress other         +0.076    ``head_first_q`` to ``d_accumulated_q``
parity read           +0.121    ``u_q_low`` ``A_DOUT[4]`` to ``q_read_q[4]``
directory read        +0.170    ``A_DOUT[8]`` to ``response_status_q[0]``
ingress CRC           +0.245    ``skid_count_q[1]`` to ``d_data_crc_q[24]``
lookup                +0.294    ``stage1_tag_q[1]`` to ``stage2_inflight_q``
in-flight compare     +0.299    ``state_q[3][2]`` to an entry's clock gate
slot read             +0.369    ``u_slot2`` ``A_DOUT[56]`` to ``word_q[56]``
ports in              +0.403    ``bm_tready`` to ``out_data_q[6]``
====================  ========  ====================================================================

All other classes keep +0.5 ns or more. Not tried: a larger sram_clock offset (the bound is in the specification,
section Speed grade) and sizing, since no class needed them.
