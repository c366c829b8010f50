Equivalence of the placed netlist
=================================

The first proof of the placed netlist against the RTL ended without an
answer:

::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The same job on the synthesized netlist gave the same verdict. The checker
found no partner for ``u_inflight.retry_q``, a register that the netlist did
not contain. ``rtl/inflight_table.sv`` had been edited while synthesis ran, so
the reference, written a minute later, came from newer RTL than the netlist.

Synthesis now copies the sources into ``build/synth/sources`` before it
starts, and the reference is written from that copy. The next run proved the
placed netlist equal to the RTL in under a minute:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
    replace, with registers free (not paired one to one), assuming inputs held at
    constants: scan_en=0; ... control_rule: off ...; boxes, compared at their pins alone: 9

The claim holds with ``scan_en`` at 0 and the scan outputs removed from both
sides. Glitches on clocks and resets are not looked for, and the nine SRAMs
are compared at their pins.

To see the job fail, one input of an XOR gate in a copy of the placed netlist
(``_22917_``) was tied to its other input. The checker answered in 78 s:

::

    Verdict: NOT-EQUIVALENT (exit 1)

``make equiv`` stops on every exit code but 0, so an inconclusive run fails
too.
