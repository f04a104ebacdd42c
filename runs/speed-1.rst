speed-1: release 1.3 timed at 10.0 ns
=====================================

We timed the routed layout of release 1.3 with ``core_clk`` at 10.0 ns and
0.300 ns of setup uncertainty, before any change for the 100 MHz grade. The
layout is the one of run signoff-6, built from a clean checkout of commit
4505255. The checkout was copied, the new functional constraints (core period
as ``CORE_PERIOD_NS``), both sign-off configurations and ``design_100.json``
of commit 3fcccdf were put in, and the build folder of signoff-6 was linked
in unchanged. Nothing was rebuilt.

::

   signoff run signoff/vitebsk_csm_100.toml --only slack,clocks,electrical --out $W/speed1_so
   signoff run signoff/vitebsk_csm_100.toml --only power,ir --out $W/speed1_pw
   make speed-classes SPEED_RUN=$W/speed1_so PNR="openroad -no_splash -no_init" SPEED_BOUND=2.5

The first run passed slack (48 of 48), clocks (25 of 25) and electrical (19
of 19). The power run used the 86.4 MHz workload file at 10.0 ns, since the
cases of the grade came later. ``make speed-classes`` reads sign-off's DEF
and parasitics of the first run, one session a corner, and is run with
OpenROAD, as sign-off is. The router's timer reads the same layout within 6
ps on core paths, but counts the output ports from another mean arrival
(+2.092 ns against sign-off's +2.269 ns).

Setup and hold
--------------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS at 10.0 ns
     - At 11.574 ns (signoff-6)
     - Hold WNS
   * - ``func``, ss
     - +0.072
     - +1.598
     - +0.387
   * - ``func``, tt
     - +2.097
     - +3.623
     - +0.194
   * - ``func``, ff
     - +2.814
     - +4.264
     - +0.109
   * - ``shift``, ss / tt / ff
     - +16.268 / +17.274 / +17.699
     - the same
     - +0.477 / +0.228 / +0.075

Every core path loses exactly 1.526 ns (1.574 ns of period less 0.048 ns of
uncertainty). Hold and the shift mode do not depend on the core period.

Endpoints under +0.3 ns
-----------------------

Fifteen endpoints lie under +0.3 ns, all at ss. None at tt or ff lies under
+2.0 ns.

::

   endpoint                               startpoint                              slack   depth skew
   u_pacer.fullness_q[6][18]$_DFF_PP0_/D  u_pacer.slice_q[2]$_DFFE_PP0P_/Q        0.0717  21   -0.403
   u_pacer.fullness_q[6][19]$_DFF_PP0_/D  u_pacer.slice_q[2]$_DFFE_PP0P_/Q        0.0966  21   -0.403
   u_store0.bad_backlog_q[2]$_DFF_PP0_/D  u_store0.idle_q[11]$_DFF_PP0_/Q         0.1042  19   -0.350
   u_store0.bad_backlog_q[3]$_DFF_PP0_/D  u_store0.idle_q[11]$_DFF_PP0_/Q         0.1246  21   -0.350
   u_pacer.fullness_q[5][17]$_DFF_PP0_/D  u_pacer.slice_q[1]$_DFFE_PP0P_/Q        0.1394  25   -0.437
   u_store1.bad_backlog_q[3]$_DFF_PP0_/D  u_store1.stored_q$_DFF_PP0_/Q           0.1481  23   -0.320
   u_pacer.fullness_q[6][17]$_DFF_PP0_/D  u_pacer.slice_q[2]$_DFFE_PP0P_/Q        0.1547  21   -0.403
   u_pacer.fullness_q[1][19]$_DFF_PP0_/D  u_store0.issue_valid_q$_DFF_PP0_/Q      0.1966  22   -0.338
   u_regs.u_file.error_q[19]$_DFF_PP0_/D  u_regs.u_file.u_access.q[34]$_DFF_PP0_/Q 0.1987 22   -0.377
   u_framer.credit_q$_DFF_PP0_/D          out_ready                               0.2144   7   -0.260
   u_store3.bad_backlog_q[2]$_DFF_PP0_/D  u_pacer.grant_pad_q$_DFF_PP0_/Q         0.2452  23   -0.307
   u_pacer.fullness_q[6][15]$_DFF_PP0_/D  u_pacer.slice_q[2]$_DFFE_PP0P_/Q        0.2543  21   -0.406
   u_pacer.fullness_q[7][19]$_DFF_PP0_/D  u_pacer.slice_q[1]$_DFFE_PP0P_/Q        0.2677  24   -0.438
   u_framer.out_data_q[22]$_DFFE_PP_/D    u_framer.select_q[1][4]$_DFF_PP0_/Q     0.2713  17   -0.369
   u_store1.bad_backlog_q[2]$_DFF_PP0_/D  u_store1.stored_q$_DFF_PP0_/Q           0.2873  22   -0.320

By class, the worst path of each at ss (``classes.txt``):

::

   class         under   worst depth   cell   wire cell%    skew  worst path
   pacer             7  +0.072    21  8.795  0.009  99.9  -0.403  u_pacer.slice_q[2] -> u_pacer.fullness_q[6][18]
   out_ready         1  +0.214     7  2.647  0.118  95.7  -0.260  out_ready -> u_framer.credit_q
   sram_read         0  +1.994     4  1.745  0.159  91.7  -0.487  u_store0.u_bank0.u_macro/dout1[19] -> u_store0.capture_q[19]
   word_select       1  +0.271    17  8.490  0.256  97.1  -0.369  u_framer.select_q[1][4] -> u_framer.out_data_q[22]
   read_mux          0  +0.957    19  7.878  0.165  98.0  -0.413  u_regs.u_file.u_access.q[30] -> u_regs.u_file.read_data[9]
   output_ports      0  +2.269     4  2.271  0.025  98.9  +0.065  u_framer.out_data_q[3] -> out_data[3]
   gate_enables      0  +2.045    10  4.175  0.227  94.9  +0.821  lane1_ctrl[0] -> u_lane1_rx.g_entry[4].u_gate.u_cell/GATE
   rest              6  +0.104    19  8.528  0.166  98.1  -0.350  u_store0.idle_q[11] -> u_store0.bad_backlog_q[2]
     rest u_store0.bad_backlog_q    4 ends, 2 under, worst +0.104 depth 19 skew -0.350
     rest u_store1.bad_backlog_q    4 ends, 2 under, worst +0.148 depth 23 skew -0.320
     rest u_regs.u_file.error_q    12 ends, 1 under, worst +0.199 depth 22 skew -0.377
     rest u_store3.bad_backlog_q    4 ends, 1 under, worst +0.245 depth 23 skew -0.307
     rest u_store0.read_pointer_q  10 ends, 0 under, worst +0.334 depth 28 skew -0.322

Depth counts the cells after the launch register. The timer puts a wire's
load into its driver's delay, so the wire column holds only the delay along
wires, and cells take 92 to 100% of every path. The SRAM row is an estimate,
since the macro has a typical view only. The skew is the capture clock's
network delay less the launch clock's. For ``out_ready`` it is the credit
register's arrival (3.119 ns) against the mean arrival that the input delay
counts from (3.379 ns).

Cause
-----

The pacer's worst path runs from the slice count through three full-adder
carries (about 0.8 ns each at ss) and the compare into the fullness of slice
6, 8.8 ns of cells. ``out_ready`` passes the input buffer, a NAND and an
inverter, a maj3 and a full adder (1.41 ns together), an XOR and an AND into
the credit count. Every class under +0.3 ns launches from registers that the
core tree reaches at 3.35 to 3.45 ns and ends at registers reached at 2.98 to
3.12 ns, out of a routed skew of 0.535 ns. At zero skew the classes would
keep +0.454 ns (the stores' backlog check), +0.474 ns (``out_ready``) and
+0.475 ns (the pacer), so none fails on logic depth alone. The
implementation plan (Speed grade of 100 MHz) takes the fixes from here.

Power and IR drop
-----------------

Sign-off's power at ss with the workload at 10.0 ns (86.4 MHz case file):

.. list-table::
   :header-rows: 1

   * - Figure
     - 86.4 MHz (signoff-6)
     - 10.0 ns (speed-1)
   * - Power (mW)
     - 103.844
     - 112.068
   * - Clock power (mW)
     - 7.815
     - 8.901
   * - Macro power (mW)
     - 86.33
     - 92.34
   * - IR drop
     - 1.16%
     - 1.24% (19.9 mV)

The macros' 48 mW of fixed power does not follow the clock, so the total
rises by 7.9%, not 15.7%.

Not run
-------

The lane clocks, ``hclk`` and the shift mode were timed only as sign-off's
slack check times them. The cases of the grade did not exist yet, so the
power run is on the 86.4 MHz workload file at 10.0 ns, which passes there.
