Sparse coherence directory
==========================

The sparse coherence directory of a multi-socket node controller, in four
slices with a shared recall engine, built in ASAP7 at 900 MHz and taken to
940 MHz by a timing ECO.

Release 1.0 is commit ``eadbd99``. Both revisions, the 900 MHz base and the
940 MHz ECO, pass the sign-off command under its release bars at both
levels, in a ``make signoff`` run from a clean checkout of that commit. Later
commits add only the records of that run and documents. The one open item,
``scan_en`` to the link-clock chain in shift mode, is described in the
integration notes, section Scan.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
