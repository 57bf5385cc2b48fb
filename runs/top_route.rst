Clock trees and first global route of the top
=============================================

The top's clock stage (``top_cts.tcl``) builds the register trees with the tree builder and
draws the rest by script:

- The partitions' core_clk pins and the SRAMs' clock pins leave the register tree before it is
  built. The SRAMs then hang on the leaf buffer of core_clk nearest to each clock pin.
- The core clock mux stands beside the port at twice its synthesized drive, and the wire from
  it to the tree's root, which the tree builder puts at the sinks' centre, is buffered.
- The cfg_clk divider, its inverter, buffer and mux stand beside the core mux. The divider is
  clocked from the root of the core tree, its other loads sit behind buffers of their own, and
  the nets that carry cfg_clk to its mux are kept from repair.
- The core_clk trunk is a chain of repeaters along the strip over the partitions to the leg's
  middle, then a balanced binary tree of placed BUFx12f buffers, with branches equal in length
  down to the eight partition pins.
- Each rx_clk gets one buffer in the strip under its partition.
- Buffers on the mux's input or on the trunk's root bring the short leg's mean register arrival
  within 15 ps of the partitions' (their pin arrival plus the clock tree path of the
  partition's slow Liberty view), and buffers on the divider's clock pin do the same for cfg_clk.

Runs
----

All runs at SS on placement parasitics, 8 threads.

==========================  =============  ==============  ==========  ==============  ==========
Placement                   Short leg      Partitions      cfg_clk     Setup WNS       Hold
==========================  =============  ==============  ==========  ==============  ==========
earlier placement           517.1 ps       523.3 ps        527.1 ps    +13.2 ps        +10.0 ps
4289b59                     519.9 ps       525.2 ps        520.7 ps    -120.0 ps       +9.6 ps
20c1a91 (wider short leg)   544.3 ps       536.9 ps        545.7 ps    +20.8 ps        +10.0 ps
==========================  =============  ==============  ==========  ==============  ==========

Arrivals are mean clock arrivals from the core_clk port. The earlier placement is the one of
the previous record, on RTL before 8ee564b, with the first form of the stage. On 4289b59 the balancing added one
buffer ahead of the trunk and one on the divider's clock pin. Setup after the stage's repair
missed on 13 cfg_clk endpoints and one core_clk endpoint. The worst is a half-cycle path from
a lane status register in the strip over the partitions to the AXI read data in the short
leg, 785 ps of data path with its wire buffers, launched at 655 ps where the short leg's
mean is 520 ps and captured at 442 ps. The tree's spread is the cause, and the report read::

    Clock cfg_clk
     556.76 source latency u_csr.ar_word[8]$_DFFE_PP_/CLK ^
    -446.06 target latency u_csr.axi_rdata[13]$_DFFE_PP_/CLK ^

The first runs of the stage found three faults, which the script now avoids: the divider had
hung on a core_clk leaf at 785 ps, so that cfg_clk arrived 540 ps after core_clk; hold repair
then filled the divider's output with twelve buffers, which delayed cfg_clk further; and the
tree's root buffer stood 190 um from the mux, with 265 ps on that one wire.

Global route of 4289b59
-----------------------

Global route with M2 to M7 held back by 0.25 did not converge in ten extra iterations. A probe
with two extra iterations gave::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              784277        377086           48.08%            15 /  1 / 43227
    M3             1023649        570181           55.70%             2 /  8 / 28629
    M4              862917        384290           44.53%            18 /  1 / 35870
    M5             1082135        463990           42.88%             1 /  5 / 7512
    M6              928722        488980           52.65%            26 /  2 / 44127
    M7             1048728        305001           29.08%             2 /  8 / 5158
    Total          5730428       2589528           45.19%            64 / 25 / 164523

Sorted by region, the overflow lay in the notch (17,593 in 9,994 gcells without capacity), in
the short leg (14,357), over the partitions (7,637, and 2,707 where no track is free) and in
the strip over them (387). The short leg held the top's cells and SRAMs at 65%, since its
width had been sized with the long leg's strips and channels counted as free area, and every
bus between the partitions and the short leg ran horizontally through the 6.48 um strip and
the M6 corridor. The floorplan now sizes the short leg for 52% of the top's cells and SRAMs
alone (outline 462.24 x 250.56 um, short leg 152.7 um wide) and draws a 10.8 um strip, and
global route holds back 0.10 of M6 and M7 in place of 0.25.

Placement and trees on the widened floorplan (20c1a91)
-------------------------------------------------------

The first placement on the widened floorplan diverged: its timing-driven pass kept the repair
buffers of ``repair_design`` from an overflow of 0.63 on, the wire length grew 25-fold, and the
placer stopped at its iteration limit with an overflow of 0.68. With
``-keep_resize_below_overflow 0`` it converged, and the placed top read core_clk and cfg_clk
+30.8 ps, hold +38.8 ps, and +192.0 ps on the read path from lane 0 to the steering register
(ideal clocks). Twelve pins miss the 320 ps slew limit, eight of them the D inputs of
``u_deskew.ahead``, and four are the dead ``scan_out`` ties that the final stage removes. The
placed core is at 45.3% by the floorplan check's measure (cells 9,180 um2 and SRAMs 11,986 um2),
against the plan's 52%.

The scan shift simulation on this placed netlist shifts all eight top chains at their traced
lengths (7,320, 7,320, 7,312 and 2,624 flops through the partitions, 2,486, 2,486, 2,486 and
2,485 through the top), and fails each of the top's own four on the two drivers of its
``scan_out`` net, which only the final stage's sweep takes away.

The trees met setup and hold on placement parasitics. Global route was stopped twice without
removing its overflow, after seven and after 21 extra iterations (the second at 2.5 minutes an
iteration); the probe's figures follow.

Probe of the global route with two extra iterations, M2 to M5 held back by 0.25 and M6 and M7 by
0.10::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1020828        284135           27.83%             5 /  1 / 719
    M3             1326507        391207           29.49%             1 /  3 / 320
    M4             1092356        238883           21.87%             5 /  1 / 1640
    M5             1306068        268027           20.52%             1 /  3 / 331
    M6             1350736        395022           29.24%             8 /  0 / 6045
    M7             1552604        138991            8.95%             1 /  7 / 631
    Total          7649099       1716265           22.44%            21 / 15 / 9686

By region the overflow is now over the partitions (4,024, and 2,340 where no track is free),
in the short leg (1,778), in the notch (865) and in the strip (622). Most of it is the read
buses on M6 over the partitions, outside the corridor's upper 70 um, where the partitions' own
M6 wiring leaves no track. The next step is to keep the buses in the corridor: a routing
blockage on M6 over the lower part of each partition for the top's nets, or the partitions'
own signals kept off M6 altogether.

Own clock check on the top's trees (20c1a91, placement parasitics)::

    FAIL core_clk top insertion: 682.8 ps from the port core_clk to scan_lockup_u_lane2_0/CLK (at most 595), 9816 sinks
    FAIL core_clk top skew: 525.9 ps (at most 80) between u_clocking.divider$_SDFF_PN0_/CLK and scan_lockup_u_lane2_0/CLK
    PASS cfg_clk insertion: 303.9 ps from the divider output (at most 420), 170 sinks
    PASS cfg_clk skew: 14.7 ps (at most 80)
    FAIL cfg_clk to core_clk balance skew: 525.9 ps (at most 80), the same two sinks
    NOTE partition pins: core_clk 309.8 to 311.8 ps, rx_clk 28.4 ps

The two ends of that spread are the divider, which the stage clocks from the tree's root on
purpose, and the lockup latches at the partition joins, which hang on the register tree far
from their flops. The check counts both as sinks. Neither is judged here to be the tree's own
skew, and the figure for the top's registers alone has not been taken yet.

Straps, strip and the short leg (deaac4a to 816a139)
-----------------------------------------------------

The probe's congestion report, sorted by region, put 5,567 of its 9,965 overflow in horizontal
gcells over lanes 5 to 7, between 20 and 2 um below the partitions' upper edge, while the lower
part of the corridor had tracks to spare. The partitions' abstract blocks M6 only with their own
straps, but the top's M6 straps crossed the partitions 4.32 um off them, so two strap pairs in
every 5.4 um left gcell rows without a free track. Counted at a cut over lane 7 (x = 290 um),
877 nets pass from the partitions' upper edges towards the short leg: 334 on M6 in the corridor,
55 lower down and 452 in the strip on M2, M4 and M6.

Three changes followed. The top's M6 straps take the partitions' pitch and offset, and pdngen
leaves them out over the partitions (deaac4a). The strip over the partitions is 21.6 um, with
rows in its lower 10.8 um only, so that its upper half gives M2 to M6 to the buses next to the
pins; with rows throughout, global placement diverged (GPL-0305). The 153 top registers in the
strip, which the tree builder had reached from the short leg by long wires at up to 631 ps,
hang on leaf buffers of the trunk, padded to the short leg's mean.

On the new floorplan the placement read core_clk +30.8 ps and hold +39.9 ps, as before, and the
clock stage 540.7 ps (short leg), 536.4 ps (partitions) and 547.3 ps (cfg_clk), setup +20.6 ps
and hold +9.6 ps, with 29 pads on the strip leaves and 2,418 hold buffers. The same probe of
global route with two extra iterations then read::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1129742        309678           27.41%             2 /  0 / 46
    M3             1441387        390850           27.12%             1 /  3 / 106
    M4             1181266        242382           20.52%             4 /  1 / 480
    M5             1382231        260218           18.83%             1 /  3 / 107
    M6             1457626        368062           25.25%             4 /  0 / 856
    M7             1612961        138744            8.60%             1 /  2 / 79
    Total          8205213       1709934           20.84%            13 /  9 / 1674

Only 23 of it lies over the partitions. The rest is in the short leg over the SRAM bank next to
the leg (x 320 to 400 um, y 80 to 140 um), in gcells whose only horizontal layer is M6, where
the buses and the steering logic's nets cross the bank to the registers in its pin channels.

Global route of 816a139
-----------------------

The full global route of the floorplan with the 21.6 um strip (the same flow files as 816a139,
run in a copy of the tree, 8 threads) removed its overflow after 24 extra iterations, in about
70 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1129742        345209           30.56%             0 /  0 /  0
    M3             1441387        457982           31.77%             0 /  0 /  0
    M4             1181266        273900           23.19%             0 /  0 /  0
    M5             1382231        336951           24.38%             0 /  0 /  0
    M6             1457626        339712           23.31%             0 /  0 /  0
    M7             1612961        216821           13.44%             0 /  0 /  0
    Total          8205213       1970575           24.02%             0 /  0 /  0

Repair on the routes inserted 1,292 buffers for 655 slew and 20 capacitance violations, and could
not repair setup (RSZ-0062) or hold within its margin (RSZ-0064). On global-route parasitics at
SS the stage read core_clk -332.4 ps (TNS -30,977 ps over 363 endpoints), cfg_clk -197.1 ps,
hold -93.4 ps at core_clk. The worst setup path is the fixed read path from lane 0 to the
steering register (``u_lane0`` to ``u_steer.steer_words[521]``), which read +192.0 ps at
placement: the routed buses now detour through the strip and along the corridor. The worst
cfg_clk paths run from the status registers in the strip to the AXI read data. Detailed routing
was not started, since timing is far from met.

A further floorplan with the banks against the short leg's right edge, which leaves a 33.7 um
column next to the leg for the buses and the steering, was placed once and stopped: its
placement left 16,684 cells in the notch for the legalizer to move, and it was not judged.

Second repair round and resistance-aware global route (649c8ae, 8458d8a)
-------------------------------------------------------------------------

The read path of 816a139 read -121.8 ps at the end of setup repair and -332.4 ps in the stage's
report, after hold repair, legalization and the incremental route. Its last net, from an OR4x1 to
``u_steer.steer_words[521]``, had a 601 ps slew on a route that repair had not seen. The stage now
runs a second round of ``repair_design`` and setup repair on the routes that legalization leaves,
then legalizes and routes again (649c8ae).

The database of that stage showed why the buses were slow: the nets between the read-bus repeaters
in the strip over the partitions ran on M2 and M4 in the strip itself (lane 0's ``rd_data[59]``
on 79 um of M2, the next repeater's net on 67 um of M2), not on M6 over the partitions. Both runs
below start from the same placement and trees, made by the flow of 649c8ae on the RTL of a212bb8
(``make top-route``, 8 threads):

- placement: core_clk setup +29.8 ps, hold +38.3 ps; cfg_clk +30.4 ps and +41.7 ps; 49,909 um2
  in ``report_design_area`` (44%);
- clock tree, after its repair: short leg 539.9 ps, partitions 536.8 ps, cfg_clk 543.3 ps;
  setup +20.2 ps, hold +10.1 ps, 2,342 hold buffers.

Global route of 649c8ae (8 threads): overflow removed in 21 extra iterations; ahead of repair 519
endpoints missed setup (worst -487.5 ps, -48,122 ps at the endpoints); setup repair ended at
-127.3 ps. The run was stopped during hold repair once the run below had read better.

Global route of 8458d8a, the same stage with ``global_route -resistance_aware`` (run at 6 threads
beside the other, on its clock tree database): overflow removed in 22 extra iterations, M6 at
26.0% of its resource against 23.5%; ahead of repair 83 endpoints missed setup (worst -103.0 ps,
-2,287 ps at the endpoints); 683 buffers for slew in the first round and 351 in the second, 86 hold
buffers. The stage's report on global-route parasitics at SS::

    core_clk   setup wns   -256.3 ps  tns    -9285.6 ps  failing 113
    core_clk   hold  wns    -46.4 ps  tns    -8501.0 ps  failing 435
    cfg_clk    setup wns   -106.1 ps  tns     -409.9 ps  failing 12
    cfg_clk    hold  wns    -73.1 ps  tns    -1466.0 ps  failing 32

The fixed read path from lane 0 now reads -60.7 ps (``u_lane0/rd_data[63]`` to
``u_steer.steer_words[195]``, 289.2 ps to the partition's pin, 375.8 ps through the partition's
view, three repeaters on M6 and 277 ps on the last repeater's net into the 8:1 selection, fanout
7). The worst path is a broadcast configuration bit: ``u_csr.cfg_ber_window[3]`` through one
INVx4 to all eight partitions, 99.4 fF and a 1,368 ps slew at the partitions' pins. Repair's own
last figure was -75.4 ps (a chain output); the incremental routes after repair are not
resistance-aware, and this net came back on 64 um of M2 and 105 um of M4. The cfg_clk hold
figures come from a session with both corners loaded, where the divided clock takes the slow
latency up to its divider at FF too; sign-off times each corner alone.

Detailed routing was started on this database, with setup still missing, so that the top has a
routed database, a GDS and a full sign-off run.

Detailed routing of 8458d8a
---------------------------

``make top-route`` (8 threads) took the global route above into ``top_route.tcl`` at 17:16 UTC. Its
pin access and track assignment took about 14 minutes, and its first iteration ended with 41,365
violations; iterations 1 to 10 followed at 5 to 10 minutes each::

    iteration     0       1       2       3      4      5      6      7      8      9      10
    violations  41,365  11,770  10,416  3,576  2,618  2,406  2,250  2,082  1,948  1,854  1,672

After iteration 7 the violations were mostly end-of-line keep-out (962) and shorts (578) on M2 to
M4, and cut spacing on V3 and V4 (174). At about 5% fewer violations an iteration the stage did
not end within the session, so the top has no routed database, GDS or sign-off run yet. The
router's memory stood at 26 GB.

A further global route with ``-resistance_aware`` also on the two incremental routes after repair,
meant to keep repaired nets such as the broadcast configuration bit off M2 and M4, stopped in its
first incremental route with ``GRT-0183`` (heap underflow during 3D maze routing, on net
``rd_data[482]``). The committed stage keeps the incremental routes as they are.

Banks below and above the strip (f3edd32)
-----------------------------------------

All stages below were rebuilt from an empty ``build/`` on 373d6df's partition (``make lane-views``,
8 threads; the partition's own stages gave the same figures as deaac4a, and its full sign-off run
on 373d6df ended in SIGNOFF PASS with 27 checks).

A placement of the top on 373d6df's floorplan, made in a copy of the tree with the partition's
views taken from its global route (6 threads), was measured on a 10 um grid of cell area. Its
densest tiles were the first pin channel of bank 0 (between macros 0 and 1, x 330 to 340 um,
y 90 to 120 um) at 72% to 85% of their area, against the placer's target of 62%. That part of the
channel held 300 BUFx16f and 39 BUFx12f bus repeaters, 358 AO22x1 and 89 OR4x1 beside the
macros' M4 pins. The steering registers (``u_steer``, 549 registers, median y 107.3 um) and the
word registers (``u_words``) lay across bank 0's upper half, where the read buses leave the strip
over the partitions (y 112.3 to 133.9 um); the bank stood at 43.2 to 127.2 um, across that height.

The floorplan of f3edd32 stands bank 0 below the strip's height and bank 1 above it, so that the
buses arrive in the row between the banks. On that floorplan, placed in the same copy of the tree with
the same views, the measure put the steering at y 99.5 to 126.2 um and no tile over 73%.

A placement at a target density of 0.50, in place of 0.62, was tried once on that floorplan in a
copy of the tree: its timing-driven repair inserted 132,856 buffers in 36,811 nets, the wire length
grew about a thousandfold and 10,075 cells had to be moved out of the notch. It was stopped, and
the target stays at 0.62.

The top on f3edd32 (``make top-grt``, 8 threads):

- placement: core_clk setup +31.4 ps, hold +40.2 ps; cfg_clk +48.5 ps and +42.1 ps; 49,716 um2
  (44%);
- clock trees after their repair: short leg 541.7 ps, partitions 534.3 ps, cfg_clk 545.3 ps;
  setup +20.4 ps, hold +10.2 ps, 2,497 hold buffers;
- global route: overflow removed in 18 extra iterations (24 on 816a139), at 19.4% of the routing
  resource against 24.0%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1129416        306429           27.13%             0 /  0 /  0
    M3             1439918        364559           25.32%             0 /  0 /  0
    M4             1180739        240892           20.40%             0 /  0 /  0
    M5             1381622        208144           15.07%             0 /  0 /  0
    M6             1457626        321141           22.03%             0 /  0 /  0
    M7             1612961        149481            9.27%             0 /  0 /  0
    Total          8202282       1590646           19.39%             0 /  0 /  0

- repair on the routes: 404 and 39 buffers for slew in the two rounds, 1,588 hold buffers; the
  stage's report on global-route parasitics::

    core_clk   setup wns     12.6 ps  tns        0.0 ps  failing 0
    core_clk   hold  wns    -32.6 ps  tns     -206.2 ps  failing 34
    cfg_clk    setup wns     13.3 ps  tns        0.0 ps  failing 0
    cfg_clk    hold  wns      5.2 ps  tns        0.0 ps  failing 0

The worst path through ``u_lane0/rd_data`` reads +21.3 ps (``rd_data[64]`` to
``u_deskew.sync_now[0]``), so the fixed read path from lane 0 meets its cycle at global route. The
worst core_clk hold path printed is a scan input inside the receive buffer (-17.4 ps at FF), where
the launching register's clock arrives at 269.1 ps and the capturing one's at 361.6 ps. Repair's
own last figure stays -75.4 ps at ``scan_out[2]``, the chain-output miss listed in the README.

Detailed routing of f3edd32 (12 threads) stopped in its first iteration with ``DRT-0255``: no path
to the M4 pins of macro 0 (``wd_in[75]``, ``wd_in[103]`` and eight more, all in bank 0). Bank 0's
bottom, 27.24 um, is not on the M4 track pitch of 0.048 um, so every pin of that bank lay halfway
between two tracks; the banks of 373d6df at 43.2 and 135.84 um were both on it. The bank bottoms
are now rounded to that pitch (27.216 and 136.08 um), and the stages from the floorplan on were run
again.

Global route of b6b539b
-----------------------

The stages from the floorplan on, run again on the banks at 27.216 and 136.08 um, with hold repair
in the global route's second round (``make top-grt``, 8 threads):

- placement: core_clk setup +30.1 ps, hold +40.4 ps; cfg_clk +48.9 ps and +42.1 ps; 49,714 um2;
  the floorplan check passes ``macro pins on tracks`` (0 of 2,284 pins off);
- clock trees after their repair: short leg 541.8 ps, partitions 536.2 ps, cfg_clk 550.6 ps;
  setup +20.7 ps, hold +10.0 ps, 2,471 hold buffers;
- global route: overflow removed in 16 extra iterations, 19.5% of the resource; repair inserted
  375 and 85 buffers for slew and 1,653 and 460 hold buffers in its two rounds. The stage's
  report::

    core_clk   setup wns   -183.5 ps  tns    -4281.8 ps  failing 77
    core_clk   hold  wns     -7.6 ps  tns      -10.4 ps  failing 3
    cfg_clk    setup wns     -1.5 ps  tns       -1.5 ps  failing 1
    cfg_clk    hold  wns      5.1 ps  tns        0.0 ps  failing 0

The worst path through ``u_lane0/rd_data`` reads +34.4 ps. The setup misses have two sources,
counted by endpoint on the saved routes: 27 are the broadcast ``cfg_ber_threshold`` bits into the
partitions, and the rest start at ``u_lane_map.active_mask`` or ``u_deskew.fail_mask``. The worst,
``cfg_ber_threshold[4]`` through one INVx5 to all eight partitions, has 100.8 fF and a 2,113 ps
slew at lane 0's pin; its guides hold 319 um of M2, 115 um of M4 and 90 um of M6. The saved
routes have 47 slew and capacitance violations, which neither repair round saw: they come from the
incremental route after the second round, which is not resistance-aware. On f3edd32 the same
stage had none of these and met setup, so the fault is the stage's, not the floorplan's.

A repair stage of its own on these routes was tried once and not kept. ``global_route
-start_incremental`` reads a saved global route back in 2 s, and timing on it reproduced -183.5 ps,
so the routes can be repaired in a session after the stage. Its first round inserted 19 buffers in
16 nets and 23 hold buffers; its incremental route then stopped with ``GRT-0183`` (heap underflow
during 3D maze routing) on ``net24444``, a net that repair had made, and did so again with the
clock nets' non-default rules taken off. The remedies left are a long-wire bound in the repairs
(``repair_design -max_wire_length``), so that no broadcast net relies on a good layer, or an ECO
after detailed routing.

Detailed routing of b6b539b
---------------------------

``make top-route`` with ``TOP_DROUTE_END_ITER=30`` (12 threads) took this global route at 01:14
UTC. Pin access and track assignment took a few minutes; the first iteration ended at 01:54 with
14,166 violations and the second at 02:03 with 11,730 (11,770 after the second iteration on
8458d8a). The violation reports, binned on a 10 um grid, put the worst tiles in the row between
the banks where the read buses leave the strip over the partitions, x 310 to 370 um and y 110 to
130 um: 7,891 of the 14,166 in those twelve tiles, up to 1,357 in one, mostly end-of-line keep-out
on M2 to M4 and shorts on M2. The banks moved the congestion out of the pin channels into that row. On the
global route's database that area (60 x 20 um) holds 1,800 AO22x1 and 477 OR4x1 of the steering's
8:1 selection, 458 BUFx2 and 289 scan flops: small cells with four to five pins each, so the
router's trouble there is pin density more than cell area: its 10 um tiles hold 32% to 56% of
their area in cells, where the short leg's densest tiles hold 82%. Spreading those cells (placement padding on the selection's masters, or a
lower density in that row) is the change this calls for; it has not been run.

At about nine minutes an iteration the run could not have ended within the session, so it was
stopped and started again with ``TOP_DROUTE_END_ITER=6``, so that the top gets a routed database,
a GDS and a full sign-off run with the violations that remain.

Detailed routing of b6b539b, six iterations
-------------------------------------------

The same global route, ``make top-route`` with ``TOP_DROUTE_END_ITER=6`` (12 threads), from
02:09 UTC: pin access, track assignment and the first iteration took 37 minutes, the next five 3
to 8 minutes each. Violations after each iteration::

    iteration     0       1       2      3      4      5
    violations  14,166  11,730  3,582  2,614  1,997  1,483

The routed database keeps 1,483 violations (255 end-of-line keep-out and 241 shorts on M2, 197
and 162 keep-out on M4 and M3, 106 shorts on M3, 48 and 33 cut spacing on V3 and V4), 1,180 of
them in the row where the buses arrive (x 310 to 370 um, y 110 to 130 um). ``check_antennas``
found no violation; the kit has no antenna rules. After 6 iterations the top has fewer violations
than the floorplan before it had after 11 (1,672).

The final stage (fill, netlist, extraction, own report at SS on the extracted SPEF, 8 threads)::

    core_clk   setup wns    -85.5 ps  tns    -3403.9 ps  failing 70
    core_clk   hold  wns    -22.5 ps  tns      -27.4 ps  failing 2
    cfg_clk    setup wns    -60.7 ps  tns     -491.8 ps  failing 18
    cfg_clk    hold  wns     21.6 ps  tns        0.0 ps  failing 0

The worst path through ``u_lane0/rd_data`` reads -77.3 ps (``rd_data[0]`` to
``u_deskew.sync_now[0]``): the partitions' core_clk pins now see 348.9 to 357.1 ps of insertion,
against about 256 ps on the global route's estimate, and the capturing register 455.6 ps.

Own checks on the routed top (``make metrics``, ``make scan-shift-top``):

- flat timing across the levels at SS: core_clk setup -175.6 ps at
  ``u_lane0/u_status.cfg_captured[5]`` (a broadcast configuration bit, whose 2 ns slew the flat
  netlist carries into the partition), hold -22.4 ps, cfg_clk setup -60.6 ps; at FF: core_clk hold
  -52.5 ps at a scan input (``status_crc32_errors[72]``), cfg_clk hold +5.2 ps;
- clocks: top core_clk insertion 599.6 ps (at most 595) and skew 105.5 ps (at most 80), cfg_clk
  256.6 ps and 7.7 ps, cfg_clk to core_clk balance 111.5 ps, partitions 581.6 ps through the
  hierarchy, hierarchy insertion 602.3 ps and skew 108.2 ps (at most 595 and 100);
- Gray buses: 32 found, every one within 100 ps in every placement of the partition;
- scan shift of the final netlists: chains 0 to 4 shift whole; the top's own chains 5, 6 and 7
  trace whole (2,485 to 2,486 flops) but the simulated pattern never comes out. The cause has not
  been found.

Sign-off run of b6b539b
-----------------------

``signoff run signoff/ilkn_rx.toml`` (8 jobs) on the routed top, started at 03:29 UTC. Checks that
had ended when this was written::

    PASS  lock, size, design, bench, coverage, exceptions, constrained, sdc
    PASS  antenna, placement, grid, parasitics, macros, power, ir, corners (each failed only on
          its pending row, which nothing failed under any more; the rows are removed)
    OPEN  structure    two constant AXI response bits (now listed) and ten unread inputs
    OPEN  crossings    58 crossings unlisted; the drafts are now listed in signoff/ilkn_rx.toml
    OPEN  electrical   579 pins over the slew limit at SS, one over the capacitance limit
    OPEN  slack        core_clk setup -85.5 ps at SS, hold -52.6 ps at FF, shift hold -155.4 ps
    OPEN  clocks       port skew 56.0 ps against 47.1, clock slew 76.7 ps against 60 at TT
    OPEN  equiv, rtl   156 registers on other clocks (the trunk ahead of the clock mux)
    OPEN  lvs          108 shorts, from the router's
    OPEN  routing      1,483 router violations
    OPEN  gatesim      the final netlist fails every run in its first cycle

The run ended at 04:11 UTC in SIGNOFF FAIL, with 10 checks passed: the eight checks above and
``levels`` failed only on their pending rows, now removed. ``mutants`` passed; ``drc`` is open on
116 markers in seven judged rules (M4, M5, V3, V4 and V5 spacing, M4 bends), those it names at
x 314 to 358 um and y 115 to 123 um, in the row where the buses arrive, on the 245 of 1,222 windows
the deck ran; ``record`` has no row for the top yet.

The top's crossings (the core reset into its synchronizers, each lane's reset to its partition,
the chain joins) and the AXI bits that are constant or unread, by the interface's rules, are now
listed in signoff/ilkn_rx.toml. ``signoff run --only structure,crossings`` on the same routed top
then passed both (7 of 7 and 5 of 5 items); the lane resets and the chain joins are listed as
``other``, which the command takes on their reasons without verifying them.

Trunk on the clock mux
----------------------

The equivalence and scan-shift misses have one cause. ``top_cts.tcl`` built the core_clk trunk to
the partitions and the 156 strip registers from the core_clk port's net, ahead of the mux that
selects scan_clk in test, so in shift mode they took core_clk. The stage now roots the trunk at
the mux's output, beside the register tree; an early register tree is padded at its root on that
net, and an early trunk at its head. On the same placement (4 threads): the first estimate read
short leg 555.3 ps and partitions 600.1 ps, one pad on the register tree's root brought them to
558.7 and 550.9 ps, and after repair the stage read short leg 555.0 ps, partitions 551.3 ps,
cfg_clk 557.6 ps, setup +20.4 ps, hold +10.0 ps, 2,470 hold buffers. The insertion is some 14 ps
longer than before, which the routed top's 599.6 ps against 595 cannot spare.

``make scan-shift-top`` on the clock-tree database: the stage of b6b539b fails chains 5, 6 and 7
(the pattern never comes out), and the new one shifts all eight chains whole (7,704 cycles). The
global route, detailed route and sign-off have not been run on the new trees.

Gate-level runs and the bench's reset start
-------------------------------------------

The final netlist of b6b539b failed all twelve gate-level runs at 0.9 ns. The bench holds its
resets released at time zero for a moment, so that their assertion is an edge, and leaves that
moment out of its output checks; but the delay was written ``#1``, a nanosecond in the bench's
1ns/1fs timescale, so the first falling edge of core_clk (0.94 ns) checked outputs that no reset
had cleared yet (``tx_peer_xoff`` and a beat on channel 193 from the flops' random start). The
synthesized netlist passed only because its random start happened to hold those outputs quiet.
The moment is now one picosecond (115eecd). ``signoff run --only bench``: 23 of 23 items pass;
``--only gatesim`` on b6b539b's synthesized and final netlists: 24 of 24 runs pass (317 s).

The top's equivalence compared the partitions' scan inputs, which take the chain joins that
layout adds. With ``scan_en`` at 0 each partition's scan muxes select D, so ``[[inserted]]`` now
holds ``u_lane*/scan_in*`` at 0 with it (5a94def); ``--only equiv`` on b6b539b: the macros item
passes, and only the clocks item (the trunk ahead of the clock mux) stays open.

Selection padding, trunk rule and wire bound (6b05431)
------------------------------------------------------

The stages from placement on, run again with three changes aimed at what the routed b6b539b
showed (8 threads, detailed routing 12):

- ``pad_selection_cells`` gives every AO22 and OR4 master two free sites on each side at each
  legalization, since the row where the read buses arrive held 1,800 of the 2,105 AO22x1 and 476
  of the 696 OR4x1 and 1,180 of the 1,483 routing violations;
- ``repair_design -max_wire_length 200`` at placement (39 long wires on the second repair), so
  that no broadcast configuration net rests on one driver;
- the core_clk trunk's ten nets take a rule at twice the width and spacing from the clock stage.
  With the rule on, the first repair on the global routes stopped twice in the router's heap
  (``GRT-0183`` on ``net21878``, a net that repair made, with and without the wire bound in that
  stage), so the global-route stage takes the rule off and the detailed-route stage puts it back.
  The global-route stage keeps its incremental routes as before.

Results:

- placement: core_clk setup +30.7 ps, hold +40.4 ps; cfg_clk +28.0 ps and +42.1 ps;
- clock trees: one balancing buffer on the register tree, 29 on the strip's groups, 2 on the
  divider; after repair short leg 554.5 ps, partitions 551.5 ps, cfg_clk 555.5 ps; setup +20.6
  ps, hold +10.1 ps; 2,464 hold buffers;
- global route: overflow removed in 17 extra iterations, 19.7% of the resource; repair inserted
  442 and 37 buffers for slew and 1,742 and 254 hold buffers in its two rounds. The stage's report
  (both corners in one session) reads core_clk -60.3 ps (25 endpoints), hold +2.5 ps, cfg_clk
  +10.0 ps. With SS alone on the same routes, 23 endpoints miss: ``cfg_mf_len`` bits 5, 6 and 9
  into lanes 0 to 4 (worst -53.1 ps, through four 200 um segments whose BUFx16f repeaters take
  up to 131 ps each, and three hold buffers), and ``u_lane_map.active_mask[7]`` into
  ``u_deskew.next_position`` (worst -39.2 ps).

Detailed routing, with ``TOP_DROUTE_END_ITER=20`` (12 threads, 07:18 to 10:30 UTC)::

    iteration       0       1       2      3      4      5      6      7      8      9     10
    violations  39,529  14,045  12,516  4,007  2,765  2,066  1,672  1,427  1,188  1,040    643

    iteration      11     12     13     14     15     16     17     18     19     20
    violations    539    505    349    303    303    224    287    190    161    159

The first iteration left almost three times as many violations as on b6b539b (14,166), mostly
end-of-line keep-out and shorts on M2, and after the second the same row still held most of them
(x 310 to 370 um, y 110 to 130 um: about 8,000 of 14,045). The row now holds 1,984 AO22x1, 549
OR4x1, 722 scan flops and 650 BUFx2 at 40% to 60% of its 10 um tiles in cells: the padding did
not spread the selection, whose inputs are the eight lanes' 65-bit read buses, each to eight
positions; it is the wiring of that crossbar, more than the cells' pins, that crowds the row.

The routed database keeps 159 violations: 93 ``Rect Only`` on M5 and M4 at the trunk's buffers
along the strip (x 30 to 180 um, y 110 um), where the trunk's wires at twice the width bend, and
most of the rest in the crossbar's row (42 in the tile at x 330 um, y 110 um). ``check_antennas``
found none.

ECO and final stage
-------------------

``top_extract.tcl`` extracted the routes and ``top_eco.tcl`` swapped flavours on them (both
corners in one session, so cfg_clk reads pessimistic there)::

    before  SS core_clk setup  -44.7 ps (51)   SS cfg_clk setup  -122.5 ps (31)
            FF core_clk hold   -28.0 ps (132)  FF cfg_clk hold      +4.0 ps
    after   SS core_clk setup   +1.1 ps        SS cfg_clk setup    +0.6 ps
            FF core_clk hold   -22.1 ps (116)  FF cfg_clk hold      +4.0 ps

601 swaps (289 to LVT, 262 to SLVT, 50 to RVT), no routing change. Hold misses at FF need delay
that a swap cannot give (they are short scan-input paths); the ECO inserts no buffers.

The final stage (fill, netlist, extraction, own report at SS alone on the extracted SPEF)::

    core_clk   setup wns      1.1 ps  tns        0.0 ps  failing 0
    core_clk   hold  wns     10.6 ps  tns        0.0 ps  failing 0
    cfg_clk    setup wns    129.5 ps  tns        0.0 ps  failing 0
    cfg_clk    hold  wns     21.5 ps  tns        0.0 ps  failing 0

The worst core_clk path is the fixed read path, ``u_lane0/rd_data[40]`` to
``u_deskew.sync_now[0]``, at +1.1 ps: the read path from lane 0 now meets its cycle on the routed
top.

Own checks and sign-off run of 6b05431
--------------------------------------

Own checks on the routed top (``make metrics``, ``make scan-shift-top``):

- clocks: core_clk top insertion 613.1 ps (at most 595) and skew 82.1 ps (at most 80), both at
  the SRAM clock pin of ``u_buffer.g_data[4]``; partitions 540.4 ps from the port; through the
  hierarchy 82.1 ps (at most 100); cfg_clk 257.3 ps and 7.5 ps; cfg_clk to core_clk 114.6 ps
  (at most 80);
- flat timing across the levels: SS core_clk setup -30.9 ps at
  ``u_lane0/u_status.cfg_captured[26]`` (a broadcast configuration bit that the partition's view
  does not show), hold +10.6 ps, cfg_clk +129.6 ps; FF core_clk hold -16.1 ps at
  ``u_deskew.half_length[8]``, cfg_clk hold +5.2 ps;
- Gray buses: every one within 18.2 ps in every placement of the partition;
- scan shift of the final netlists: all eight top chains shift whole (7,704 cycles).

``signoff run signoff/ilkn_rx.toml`` (8 jobs), 10:48 to 11:44 UTC: SIGNOFF OPEN, 21 checks
passed (among them gatesim 24 of 24 runs, mutants, structure, crossings, power, ir, macros,
corners, sdc, constrained), every open item on a pending row:

- equiv and rtl: the eight partitions' core_clk pins differ. The clock stage now hangs the whole
  trunk on the clock mux's output; the strip's registers belong there (their clocks now match),
  but the RTL gives the partitions the port's core_clk, since each partition selects scan_clk
  inside. rtl leaves 141 registers undecided with that difference elsewhere;
- routing: the router's 159 violations; lvs: 3 shorts from them;
- drc: on the 245 windows the deck ran, the trunk's wires at twice the width break the kit's bar
  on widths that are an even multiple of the minimum (W.3 on M4 to M7, 25) and on bends (AUX.3,
  32), and the crossbar's row breaks M4, M5 and V4 spacing at 6 places. The rule for the trunk has
  to be three times the width, or none;
- slack: func setup at SS fails only on four chain outputs (scan_out[2] -54.5 ps), func hold at
  FF -16.1 ps over 96 endpoints, shift hold down to -170.9 ps over 324 endpoints and shift output
  hold -186.7 ps at ``axi_wready``;
- clocks: clock slew 68.5 ps at TT against 60 on 39 pins (the port skew item passes now);
- electrical: 551 pins over the slew limit at SS (worst 448 ps, AO22 inputs of the selection),
  one over the capacitance limit (23.11 fF against 23.04);
- record: no row yet.

A slew pass for the ECO (a faster flavour on the drivers of nets with a pin over the limit) was
tried on these routes after the run and brought the pins over the limit from 558 to 426 in the
ECO's own two-corner session; it is not in the flow, and the run above is without it.
Two trunks, the cfg tree in shift mode and the SRAMs' clock buffers (880ff31)
-----------------------------------------------------------------------------

The clock stage and the stages after it, run again on the placement of 6b05431 (the placement's
inputs did not change) with these changes, each aimed at an item of the sign-off run above
(8 threads, detailed routing 12):

- two trunks along the strip, as the RTL clocks them: the partitions' eight pins on a trunk from
  the core_clk port, since each partition selects scan_clk inside, and the strip's registers on a
  second trunk from the clock mux's output (equiv and rtl);
- the trunks at the default width, with repeaters at most about 60 um apart (five between the
  port and the middle on each), in place of the rule at twice the width (drc W.3 and AUX.3, the
  router's 93 Rect Only);
- the strip's registers on leaves of at most 20, ten leaves for the 156 registers, in place of one
  leaf for each of the four groups (clock slew 68.5 ps at TT on 39 pins);
- each SRAM on a buffer of its own beside its clock pin, fed from the net that feeds the nearest
  leaf (top insertion 613.1 ps and skew 82.1 ps at an SRAM pin, and the cfg_clk to core_clk
  balance of 114.6 ps, all at that pin);
- the cfg tree balanced to within 5 ps below the short leg in place of 15 (FF hold -16.1 ps from
  the configuration fields into the deskew);
- in shift mode, the cfg mux's scan input delayed by buffers until the cfg tree's mean arrival is
  within 15 ps of the short leg's: test_mode gives both muxes scan_clk from one gate, and the cfg
  tree, which in function mode follows the register tree's root and the divider, came about 290
  ps ahead (shift hold -170.9 ps, and -186.7 ps at ``axi_wready``);
- the ECO's slew pass, and a strip clock pass (below).

Results:

- clock trees: one balancing buffer on the partitions' trunk, 50 on the strip's ten leaves, 2 on
  the divider and 11 on the cfg mux's scan input; after repair short leg 552.5 ps, partitions
  567.3 ps, cfg_clk 561.9 ps (placement estimates); setup +21.6 ps, hold +10.2 ps; 2,462 hold
  buffers;
- global route: overflow removed in 17 extra iterations, 19.7% of the resource; repair inserted
  408 and 111 buffers for slew and 23 and 442 hold buffers in its two rounds. The stage's report
  (both corners in one session) reads core_clk -25.5 ps (36 endpoints, ``u_lane_map.active_mask[1]``
  into ``u_lane_map.protocol_error`` worst), hold -17.4 ps (69 endpoints, lane 7's
  ``lane_crc32_errors[0]`` into a strip register), cfg_clk -17.3 ps; the chain outputs read
  -75.4 ps ahead of the second round.

Detailed routing, with ``TOP_DROUTE_END_ITER=24`` (12 threads, 15:55 to 17:56 UTC)::

    iteration       0       1       2      3      4      5     6     7     8     9    10    11
    violations  36,790  12,183  10,950  2,971  1,650  1,229   929   706   531   463   267   163

    iteration      12     13     14     15     16     17    18    19    20    21    22    23
    violations    138    101     37     19     19     19     4     3     3     1     1     1

Two hours, against three hours and 12 minutes for 21 iterations on 6b05431, and one violation
left at the cap where 159 were left there: a metal spacing on M3 between ``_25662_`` and VSS at
x 336.2 um, y 117.7 um, in the crossbar's row. Without the wide-wire rule the trunk routed clean,
and the crossbar's row, whose cells did not change, cleared from iteration 14 on.

A rerouting stage for the last violation (the net's wires destroyed on the routed database, then
``detailed_route`` at 8 threads in the guides it keeps) was tried outside the flow: its first
iteration made 62 new violations and then stopped at 15 minutes with ``DRT-1231`` on a scan
enable pin that it had not touched (``u_buffer.g_chunk[2].data[4][40]$_DFF_P_/SE``). It is not
in the flow.

ECO and final stage
~~~~~~~~~~~~~~~~~~~

``top_eco.tcl`` on the extracted routes (both corners in one session)::

    before  SS core_clk setup  -132.8 ps (90)   SS cfg_clk setup  -175.4 ps (32)
            FF core_clk hold    -35.4 ps (142)  FF cfg_clk hold      +3.3 ps
    after   SS core_clk setup    +0.5 ps        SS cfg_clk setup    -23.3 ps (6)
            FF core_clk hold    -33.7 ps (118)  FF cfg_clk hold      +3.3 ps

The slew pass made 104 drivers faster and left 455 pins of 639 over the limit; the setup passes
695 cells faster and the hold passes 51 slower; the strip clock pass found two leaves with hold
misses at FF (``clk_strip_2_0`` and ``clk_strip_3_2``) and kept neither, since hold from their
registers within core_clk then read +0.7 and -0.7 ps. 850 swaps in all (441 to LVT, 360 to
SLVT, 49 to RVT), no routing change. The cfg_clk setup figures of this session read the
divided clock's latency of both corners mixed; the final stage, at SS alone, reads +116.8 ps.

The final stage (own report at SS alone on the extracted SPEF)::

    core_clk   setup wns      0.5 ps  tns        0.0 ps  failing 0
    core_clk   hold  wns      6.7 ps  tns        0.0 ps  failing 0
    cfg_clk    setup wns    116.8 ps  tns        0.0 ps  failing 0
    cfg_clk    hold  wns     20.1 ps  tns        0.0 ps  failing 0

The report's worst paths are the three chain outputs from lane 7, in the path-delay group of their
500 ps bound: ``scan_out[2]`` -64.2 ps, of which lane 7's view gives 489.9 ps into the 26.4 fF of
the wire to the port's buffer, and the buffer 73.5 ps. The ports stand on the right edge at y 10
to 40 um, about 150 um from lane 7's pins; placed beside those pins, the buffer and most of the
wire would go.

Own checks and sign-off run of 5729768
--------------------------------------

Own checks on the routed top (``make -k check-clocks check-gray-skew check-flat-timing
scan-shift-top``):

- clocks: the SRAM pins are no longer the outliers, and cfg_clk is within 8.0 ps of itself; but
  the strip's registers now come latest: core_clk top insertion 616.0 ps (at most 595) and skew
  86.6 ps (at most 80), both at ``status_crc32_errors[85]``, and cfg_clk to core_clk 110.0 ps (at
  most 80) at the same register; the partitions 603.5 ps from the port (540.4 on 6b05431: the
  trunk from the port, with five repeaters and one balancing buffer, routed some 36 ps slower than
  its placement estimate of 567 ps), 623.9 ps to the latest register through the hierarchy (at
  most 595), with a skew of 94.5 ps (at most 100);
- flat timing across the levels: SS core_clk setup -5.6 ps at ``u_deskew.sync_now[0]`` (the
  fixed read path from lane 0), hold +5.1 ps, cfg_clk +116.8 ps; FF core_clk hold -28.9 ps at
  ``u_deskew.half_length[2]``, cfg_clk hold +4.4 ps;
- Gray buses: every one within 18.2 ps in every placement of the partition;
- scan shift of the final netlists: all eight top chains shift whole (7,704 cycles).

The configuration fields into the deskew (``u_csr.cfg_mf_len`` into ``u_deskew.half_length``)
still miss hold at FF. Repair at global route runs with both corners in one session, where
cfg_clk takes the slow corner's latency up to its divider at FF too, so that the launch from the
cfg registers reads late and these paths read as met; sign-off, one corner at a time, sees them.
Their hold repair needs a session with the fast corner alone.

A first sign-off run on these results (18:35 to 18:56 UTC, stopped before drc and mutants to take
in the bench change below) gave equiv, rtl, lvs and clocks passing for the first time on the top,
and a gate-level failure: all twelve runs of the final netlist failed from one start value
(``seed3``), with ``tx_peer_map_req`` and ``tx_peer_map_ack`` both high at the falling edges at
0.9, 1.9 and 2.8 ns. The bench checked those outputs from time zero on, while the specification
(Resets, core reset) gives them their reset values on edge 4 of the reset, where the reset tree
of depth three applies it; before that they hold what their flops started with. The check now
starts at that edge; it stays as strict from there on.

``signoff run signoff/ilkn_rx.toml`` (8 jobs) on the same results with the bench's check moved,
18:57 to 19:45 UTC: SIGNOFF FAIL, 25 checks passed. The one failed check is drc, and only for its
pending row: the deck found nothing on the 245 of 1,222 windows it ran (258 rules; the GDS holds
every wire, via and pin of the database), so the row was stale and has been removed; with it
gone the run would have ended OPEN. Passed among the 25: equiv and rtl (every register, clock,
reset and macro input proved equal), lvs, clocks (clock slew within 60 ps at TT, port skew),
gatesim (24 of 24 runs, the final netlist from every start value), mutants, structure,
crossings, power, ir, macros, corners, sdc, constrained. Open, each on a pending row:

- routing: the router's one M3 spacing between ``_25662_`` and VSS;
- slack: func setup at SS fails only on three chain outputs (``scan_out[2]`` -64.2 ps); hold at
  FF -28.9 ps over 108 endpoints in func and -39.5 ps over 130 in shift (``u_csr.cfg_mf_len``
  into ``u_deskew.half_length``); shift output hold at FF -21.2 ps at ``axi_wready`` (4 outputs);
  hold at TT -3.0 ps at three scan inputs in the deskew (``check_mask_t1[4]/SI``);
- electrical: 455 pins over the slew limit at SS (worst 755 ps at an AO22 input of the
  selection), one over the capacitance limit (28.2 fF against 23.04);
- record: no row yet, since items are still open.

What these results call for, not yet made: hold repair at global route in a session with the
fast corner alone, for the configuration fields into the deskew; the strip's leaves balanced a
little ahead of the short leg rather than around it, which takes them off the insertion and skew
limits and gives the partitions' outputs into them hold margin at FF; fewer repeaters, or upper
layers, on the partitions' trunk; the chain output ports beside lane 7's chain ends; and the last
routing violation, which the rerouting stage tried here did not mend.
