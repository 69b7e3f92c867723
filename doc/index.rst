Keitele-TSA
===========

Keitele-TSA is the tag-switch arbiter of the 64-core DPU, built in ASAP7 for an
850 MHz core clock.

.. toctree::
   :maxdepth: 2

   interface
   plan
   integration
   design_review
