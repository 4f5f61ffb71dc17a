Sparse coherence directory
==========================

The sparse coherence directory of a multi-socket node controller, in four
slices with a shared recall engine, built in ASAP7 at 900 MHz and taken to
940 MHz and to 1.0 GHz by timing ECOs on the same die.

Release 1.4 is commit ``95849f9``. It adds way retirement, by which
firmware takes ways of a slice out of service after memory test, as a
functional ECO on release 1.3's routed slice of every revision. All three
revisions, the 900 MHz base, the 940 MHz ECO and the 1.0 GHz ECO, pass the
sign-off command under its release bars at both levels, in a ``make
signoff`` run from a clean checkout of that commit that ended with every
step passed. Later commits add only the records of that run, documents and
a fix to the harness of the PLRU mutant's proof. Nothing is open in
sign-off. The slice's power stays 0.09% over release 1.1's, which release
1.2's hold recovery aimed to bring under.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
