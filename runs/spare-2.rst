spare-2: drive-2 spare flops and delay cells, not released
==========================================================

A second reading of the spare plan found that the drive-1 spare flops break
the slew limit on 300 um of wire and that no island gives hold delay (design
review, DR-18 and DR-20). We therefore built, on top of commit 12b538b in the
working checkout, a mix with ``sdfrtp_2`` and ``sdfxtp_2`` in place of the
drive-1 flops and two ``dlygate4sd3_1`` per island, 19 spares an island
(``make layout`` and sign-off's slack, electrical and clock checks). The
change was not committed, and the layout was not released.

The islands grew by 24 um² each and the placement came out differently
again. The global route's first pass could not route on the tracks and the
router fell back to routing the upper layers off them:

::

   [INFO GRT-9038] Overflow: 209 tracks on 209 gcell edges, 180 edges short of tracks.
   [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them, ...

The first layout failed sign-off's clock check:

::

   FAIL  clocks       23 of 25 items passed, 144 s
   slew/func/tt_025C_1v80: 153.34 ps (at most 150), u_lane3_rx.g_entry[2].entry_q[13]$_DFF_P_/CLK; 2 of 4743 pins over

The register had stood 15 um from the other register of its clock gate
copy's group. The legalization after the copies were made moved it 168 um
along its row and the copy about 55 um, so the copy drove a net of 230 um. Legalizing the copies alone, with every other
cell locked, cured that (``setup_slack_ns`` 1.507, ``hold_slack_ns`` 0.115,
the clock check passing). That layout then missed the Gray-bus spread limit
in the project's own report:

::

   u_lane1_rx.read_pointer_q  ss_100C_1v60   1.251  2.751  1.353  1.170   2.751   1.604  MISSED

Repair had fed bit 1's synchronizer from the far end of the bit's own fan-out
tree, through a functional inverter and a second inverter, four buffers in
all, while the other three bits reach their synchronizers through one or two.
Nothing in the flow holds a Gray bus together against such rebuffering.

We reverted both changes, rebuilt, and got the DEF of signoff-4 byte for byte,
which release 1.1 keeps. Open from this run: a guard for Gray pointer nets
against repair, and the clock gate legalization fix, each of which needs a
new layout and whole sign-off.
