Sparse coherence directory
==========================

The sparse coherence directory of a multi-socket node controller, in four
slices with a shared recall engine, built in ASAP7 at 900 MHz and taken to
940 MHz by a timing ECO.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   integration
