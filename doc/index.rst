Sparse coherence directory
==========================

The sparse coherence directory of a multi-socket node controller, in four
slices with a shared recall engine, built in ASAP7 at 900 MHz and taken to
940 MHz and to 1.0 GHz by timing ECOs on the same die.

Release 1.5 (commit ``7d8b586``) is the last declared release. The design
after it mends four defects of the recall engine and the slice: stale
acknowledgments after a reset, lookups stopped by a full recall queue, a
recall rate under 990 per 1,000 cycles, and replays that ignored the
convert policy. Both levels of all three revisions, the 900 MHz base, the
940 MHz ECO and the 1.0 GHz ECO, went through the flow again from synthesis
with the way retirement and the spare islands. In the ``make signoff`` run
of commit ``5db865c``, which ended with every step passed, each level of
each revision passes the sign-off command (without its release bars), and
the slice's utilization of 54.73% is within a point of its 54% target. The
top carries 1,666 hold buffers, over the hold recovery's bound of 1,465.
Both levels also draw a little more than in release 1.1 (35.21 against
35.08 mW in the slice and 170.43 against 170.26 mW at the top, at 900 MHz),
so they miss the hold recovery's power target.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
