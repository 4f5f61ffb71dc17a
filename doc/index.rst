Sparse coherence directory
==========================

The sparse coherence directory of a multi-socket node controller, in four
slices with a shared recall engine, built in ASAP7 at 900 MHz and taken to
940 MHz by a timing ECO.

Release 1.2 is commit ``947c9de``. Both revisions, the 900 MHz base and the
940 MHz ECO, pass the sign-off command under its release bars at both
levels, in a ``make signoff`` run from a clean checkout of that commit that
ended with every step passed. It carries about a quarter of release 1.1's
hold buffers in the slice and under half in the top. Later commits add only
the records of that run and documents. Nothing is open in sign-off; the
slice's power stays 0.03% over release 1.1's, which the hold recovery aimed
to bring under.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
