Keitele-TSA
===========

Keitele-TSA is the tag-switch arbiter of the 64-core DPU, built in ASAP7 for an
850 MHz core clock. It is described in these documents:

* `Keitele-TSA interface <interface.rst>`_, what is seen at the ports and ring
  registers
* `Keitele-TSA plan <plan.rst>`_, the architecture with its floorplan, clocking,
  power grid and budgets
* `Keitele-TSA integration notes <integration.rst>`_, for the chip team
* `Keitele-TSA design review <design_review.rst>`_, the review's findings and
  their tests
