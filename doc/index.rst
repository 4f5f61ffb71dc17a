Sparse coherence directory
==========================

The sparse coherence directory of a multi-socket node controller, in four
slices with a shared recall engine, built in ASAP7 at 900 MHz and taken to
940 MHz and to 1.0 GHz by timing ECOs on the same die.

Release 1.5 is commit ``7d8b586``. It adds islands of spare cells to both
levels of every revision, so that a fix found after the base layers are
released can be made in metal alone, on release 1.4's layouts, which added
way retirement as a functional ECO on release 1.3's routed slices. All three
revisions, the 900 MHz base, the 940 MHz ECO and the 1.0 GHz ECO, pass the
sign-off command under its release bars at both levels, after a ``make
signoff`` run from a clean checkout that ended with every step passed.
Nothing is open in sign-off. The slice's power stays 0.09% over release
1.1's, which release 1.2's hold recovery aimed to bring under, and the top's
900 MHz power is now level with release 1.1's.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
