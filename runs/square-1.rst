square-1: trial layouts of the derivative in the square slot
===========================================================

The derivative ``vitebsk_csm_sq`` was laid out in the working checkout with
``make layout BLOCK=vitebsk_csm_sq`` (8 threads), each trial judged at
placement, the tree stage and global route before any detailed route. The
timing figures are the flow's own at ss at 10.0 ns, the clock figures the
tree stage's unless marked as the project's clock-tree report on the routed
layout (``make clock-report``), which counts the early and late derates.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - Regions of the first plan: pacer and deskew unit in the gap, register
       file centred in the north band, stores free
     - Setup +0.362 ns after the tree, core tree 3.280 / 0.489 ns. Global
       route overflowed on 4,633 gcell edges, up to 472% near (1,007,
       1,863) um, at the top and the gap mouth of ch2
   * - 2
     - Pacer beside the register file in the north band (269 shared nets),
       register file above column 1, rewrite with the framer, each store's
       control logic fenced in a band
     - Setup -1.351 ns at placement (store 1's read pointer, 30 cells), core
       tree 3.730 / 0.555 ns, over its target. Dropped
   * - 3
     - Trial 2 without the store fences, the Gray guard's other loads behind
       a buffer of their own
     - 109 overflowed edges, all met1. Setup -1.142 ns at global route, in
       the register file's event counters, whose repair buffers the
       legalizer had moved out of the fence. Shift hold -0.059 ns at ff on
       the guarded pointer nets, which hold repair could not pad
   * - 4
     - Repair buffers join the fence they stand in, hold repair opens the
       guarded nets and guards its pads
     - 8 overflowed met1 edges, at the pacer's west edge. Routed: setup
       +0.226 ns, hold +0.130 ns at ff, no pin over a limit
   * - 5, 6, 7
     - A street of 40, 10 and 20 um between channel 2 and the pacer
     - 40 and 10 um: core skew 0.562 and 0.694 ns at the tree stage, over
       its target. 20 um: 2 overflowed edges, skew 0.466 ns
   * - 8
     - The framer's output registers kept in ``framer_output`` (the framer
       region had taken them back)
     - 1 overflowed edge, at the south-west corner of ``u_store2.u_bank0``'s
       halo (capacity 5, use 6). Routed setup +0.233 ns, but a pointer bit
       over the slew limit (3.43 ns), since its scan link to a chain in
       another band had stayed on the guarded net
   * - 9
     - The guard ties each synchronizer bit straight to its pointer register
       and moves every other load behind a buffer
     - 3 overflowed met1 edges. Routed setup +0.148 ns, hold +0.120 ns at
       ff, no pin over a limit, Gray spread at most 0.288 ns at ss. The
       project's clock-tree report: core skew 0.658 ns, over the 0.6 ns
       limit; sign-off's clocks check passed
   * - 10
     - ECO stage: each core-tree leaf of buffers whose registers come earlier
       than 0.54 ns before the latest gets a ``clkbuf_2`` at its input
     - 99 leaves padded, project's report 0.609 ns
   * - 11
     - Early registers of the other leaves padded in groups
     - 1.083 ns, insertion 3.707 ns. Dropped
   * - 13, 14, 16
     - The gated trees' inverter leaves padded with ``clkbuf_2``, with
       ``clkbuf_1``, and with the buffer placed beside the leaf
     - 0.681, 0.828 and 0.679 ns: a small buffer before a ``clkinv_16`` adds
       0.3 ns or more. Dropped
