slew-1: drivers at the SRAM address pins
========================================

The three layouts were laid out in the working checkout at commit 937623a
with ``make layout``, ``make BLOCK=vitebsk_csm_sq layout`` and
``make BLOCK=vitebsk_csm_deep layout`` (8 threads, one at a time), each
followed by its clock report, floorplan checks with their bad cases and the
equivalence proof of its placed netlist. ``signoff run --only
slack,electrical,power`` then ran on each final DEF for ``vitebsk_csm``,
``vitebsk_csm_100``, ``vitebsk_csm_sq`` and ``vitebsk_csm_deep``, with the
macro-pin list of commit 83bc417. The 1.6:1 layout of commit e1f8916, with
release 1.7's cells and area, gives the flow's figures before, and
signoff-11 gives sign-off's.

Cause
-----

The macro's view limits ``addr0``, ``addr1`` and ``wmask0`` to 0.04 ns. The
flow dropped that limit from its copy of the view, the constraints held the
pins to the design's 0.75 ns alone, and no driver was placed for them. In
the 1.6:1 layout the drivers of the address pins stood 13.0 to 744.2 um
away, and the worst pin came to 0.585 ns at ss
(``u_store1.u_bank0.u_macro/addr1[7]``) and 0.244 ns at ff.

No cell meets 0.04 ns at ss. Timed alone on a macro pin at ss, a ``buf_16``
gives 61 ps at the bare pin and an ``inv_16`` behind an ``inv_6`` 42 ps. With
4 fF of wire the pair gives 48.5 ps, and 57.9 ps when the address net brings
a 0.4 ns slew, while a ``buf_2`` in front of it holds 48.8 ps at any input
slew. At tt and ff the same chain stays under 0.04 ns up to 8 fF of wire.

Fix
---

- The floorplan stage gives each switching address pin (18 a macro) a
  ``buf_2``, ``inv_6`` and ``inv_16`` of its own, the ``inv_16`` on the free
  site nearest the pin outside the halo and the others beside it, fixed and
  kept from repair (``flow/sram_drivers.tcl``). Every chain cell of the
  final DEFs stands where the floorplan put it.
- The four mask pins of each macro are tied high, each by a tie cell of its
  own 11.1 to 22.8 um away. The timer gives them about 1 ps, and they pass
  the macro's own limit at every corner in sign-off, so they left the
  macro-pin list, and the flow's copy of the view keeps their limit.
- The timer takes a transition limit only on the design, its ports and its
  clocks, and refuses ``set_max_transition`` on a pin. The constraints keep
  the design's 0.75 ns, which sign-off applies to the listed address pins,
  and the flow's timing report holds them to 0.055 ns, the worst 0.048 ns at
  ss and 7 ps. It counts the pins over that in its limit line.
- With the kit's view, repair on release 1.7's placement added 338 buffers
  toward the 0.04 ns limit and left all 144 address pins over it, so the
  flow's copy still drops the limit of the address pins.

The new placement moved the core tree. The 1.6:1 layout's first tree stage
missed its 0.45 ns target at 0.500 ns:

::

   Clock tree: core_clk insertion 3.074 ns, skew 0.500 ns at ss_100C_1v60, target 0.45 ns, MISSED

The legalizer after repair had pushed the pin driver of
``u_store3.u_bank0.u_macro/clk1``'s branch 44 um from its gate, which made
the pin 0.19 ns later than trimmed, and the trims had taken a delay cell off
``u_store1.u_bank0.u_macro/clk0`` and left it 0.101 ns early. The pin
drivers of the SRAM branches now keep their trimmed places, and the 1.6:1
layout pads an early SRAM pin again with smaller cells, as the deep-store
layout does. The tree stage then gave 3.024 / 0.420 ns in the 1.6:1
layout, 2.943 / 0.445 ns in the square one and 3.289 / 0.452 ns in the
deep-store one.

Results
-------

::

   SRAM address and mask pins: worst slew 0.048 ns at u_store2.u_bank0.u_macro/addr0[7], drivers 11.1 to 20.0 um from their pins, 0 over 50 um
   Limits: 0 pins over their slew, capacitance or fanout limit, 0 SRAM address and mask pins over 0.055 ns

Figures are sign-off's unless marked as the flow's, and the 1.6:1 layout's
setup is at 86.4 MHz. The clock report gives the core insertion and skew of
the routed layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.6:1 before
     - 1.6:1 after
     - Square before
     - Square after
     - Deep-store before
     - Deep-store after
   * - Address pin slew at ss
     - 0.585 ns (flow)
     - 0.048 ns
     - not run
     - 0.048 ns
     - not run
     - 0.047 ns
   * - Address pin slew at tt
     - not run
     - 0.031 ns
     - not run
     - 0.031 ns
     - not run
     - 0.031 ns
   * - Address pin slew at ff
     - 0.244 ns (flow)
     - 0.024 ns
     - not run
     - 0.024 ns
     - not run
     - 0.024 ns
   * - Driver to address pin
     - 13.0 to 744.2 um
     - 12.3 to 20.0 um
     - not run
     - 13.8 to 19.7 um
     - not run
     - 12.1 to 19.4 um
   * - Cells (flow)
     - 24,013
     - 24,722
     - 24,000
     - 24,628
     - 29,291
     - 30,287
   * - Cell area
     - 277,735 um²
     - 284,240 um²
     - 275,049 um²
     - 281,257 um²
     - 322,875 um²
     - 329,879 um²
   * - Driver cells and area
     - none
     - 432, 4,865 um²
     - none
     - 432, 4,865 um²
     - none
     - 648, 7,297 um²
   * - Setup WNS at ss, func
     - +1.720 ns
     - +1.659 ns
     - +0.289 ns
     - +0.243 ns
     - +1.850 ns
     - +1.697 ns
   * - Hold WNS
     - +0.087 ns
     - +0.072 ns
     - +0.064 ns
     - +0.114 ns
     - +0.076 ns
     - +0.086 ns
   * - Power at ss
     - 66.99 mW
     - 68.14 mW
     - 69.50 mW
     - 69.58 mW
     - 93.91 mW
     - 93.71 mW
   * - Clock power at ss
     - 7.92 mW
     - 9.02 mW
     - 9.15 mW
     - 9.19 mW
     - 10.33 mW
     - 10.11 mW
   * - Global-route overflow
     - 5 edges
     - 1 edge
     - 6 edges
     - 2 edges
     - 1 edge
     - 1 edge
   * - Core insertion / skew, routed
     - 2.968 / 0.440 ns
     - 3.125 / 0.540 ns
     - 3.034 / 0.471 ns
     - 3.027 / 0.479 ns
     - 3.297 / 0.501 ns
     - 3.374 / 0.550 ns

At 100 MHz the 1.6:1 layout gives +0.289 ns of setup against +0.365 ns
before, and 71.00 mW, 10.32 mW of it in the clock, against 69.68 and
9.04 mW. The drivers themselves take 0.016 to 0.018 mW. The rest of the
added area and clock power comes from the trees, hold cells and repair
buffers of the new placement. In the 1.6:1 layout the clock cells take
2,323 um² more, 150 more hold cells 871 um² and the slew buffers 1,291 um²
more, while the timing rebuffers take 1,797 um² less.

Misses
------

- The address pins miss the macro's 0.04 ns at ss by 8 ps at most, and stay
  listed as macro pins.
- The 1.6:1 layout's clock power is 9.02 mW against its 9.0 mW goal, and
  its core skew 0.540 ns against the 0.50 ns goal (the 0.6 ns limit is met).
- The deep-store layout's core insertion is 3.374 ns against its 3.30 ns
  goal and its skew 0.550 ns against 0.50 ns, both within the limits.
- In the square layout lane 0 comes to 1.863 / 0.232 ns against release
  1.6's 1.758 / 0.200 ns, and lane 2's insertion to 1.841 ns against
  1.804 ns.

Not run
-------

Only the slack, electrical and power checks of sign-off ran, so the goals,
DRC, LVS, IR, gate simulation and record checks, the hand-off and the
project's other checks were not run on these layouts. The address pin slews
of the derivatives before the change were not measured. No trial was made
to bring the clock trees back to their goals.
