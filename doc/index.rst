Vitebsk-CSM documents
=====================

Vitebsk-CSM is the four-link DSC 1.2b stream merger of the display
deserializer, one flat sky130hd block with eight SRAM macros.

- Vitebsk-CSM interface specification (``interface.rst``) fixes what is seen
  at the ports and registers.
- Vitebsk-CSM implementation plan (``plan.rst``) describes the units, the
  memories, the clocks and crossings, the budgets, the floorplan, scan and
  verification.
- Vitebsk-CSM design review (``design_review.rst``) lists the faults found in
  the plan, their fixes and the runs that cover them.
- Vitebsk-CSM integration notes (``integration.rst``) give the chip team the
  outline, pins, power, clocks, resets, port timing, constraints by mode,
  scan and the hand-off views.

.. toctree::
   :maxdepth: 1

   interface
   plan
   design_review
   integration
