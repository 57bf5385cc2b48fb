Mends of lane faults, the packer and the drop count
===================================================

Six defects of the RTL on 09bb4ab were mended at their causes in 4985bdb (partition) and
3b14a97 (top), and both levels were laid out again from a clean build folder. Each mend has a
test of the project's benches that fails on 09bb4ab and passes after it.

Causes and mends
----------------

A spoiled sync word in one lane ended the alignment of every lane, since rx_deskew checked that
every active lane's word in a row at position 0 was the sync word. A lane whose word there is
not the sync word is now suspect, and it fails hard alone if its word in the next row is not a
scrambler-state word either. A bit or header error in the sync word leaves the state word
intact, so only that metaframe's diagnostic CRC32 fails; a lane that has slipped or lost its
framing shows another word in both rows and is removed before the first data row.

The packer's third stage passed two beats a cycle and held one over, so a group of four words
that closed more beats lost them, and a held beat's words were routed into the partial
register together with the next beat's, because the beat index saturated at 2. A control word
can close two beats (the burst before it and a one-byte EOP beat for a SOP on an open
channel), so a group can close eight. Each closed beat now gets its own place in stream order
after the beats still queued: the two outputs and a queue of six beats that drains two a cycle
ahead of newer beats. A beat beyond the queue is dropped whole and counted in DROPPED.

A lane reset cleared ``lane_diag_seq`` on the flush's first core edge, and rx_lane_map took the
toggle for a renewed mask of 0 when the partition's gated lock flags reached it an edge later,
as the top's long wires allow. The sequence bit is now cleared by a core reset only. The
false-path reason on ``rx_rst_n`` in both functional SDCs now states why its assertion may fall
on either side of an edge.

rx_lane_map decided a bad diagnostic window at the pop of the first data row of the next
metaframe, so rows of n+1 were destriped under the old map before the link went down. A window
that restores a lane, drops more than one or has disagreeing good copies now empties the map
given to rx_deskew for that row, on the edge that would load a good one, and rx_deskew leaves
the row pops without popping it.

``lane_frame_lock`` ended a metaframe only when the next position equalled the length, so a
length written below the position ran on to the 11-bit wrap. It now ends the metaframe once
the next position reaches or passes the length.

rx_buffer flagged one bit for the two beats it can drop in a cycle. It now gives a count, which
rx_csr adds to the packer's.

Tests
-----

=======================================  ======================================================  ==========
Test                                     On 09bb4ab                                              After
=======================================  ======================================================  ==========
top ``sync_header_removal``              tx_link_up fell at 6,044 ns, packets lost               pass
top ``sync_word_faults``                 tx_link_up fell at 6,038 ns                             pass
top ``clock_glitch``                     link down, lane 5 back in the map, LANE_FAIL 0          pass
top ``diag_restore``                     a word of metaframe 32 delivered without pkt_error      pass
top ``diag_drop_two``                    a word of metaframe 17 delivered                        pass
top ``dropped_count``                    DROPPED 1,002 for 1,203 beats missing                   pass
top ``hard_failure``, link held up       tx_link_up fell at 14,738 ns (seed 2)                   pass
rx_packer unit, inputs A, B and C        14 failures: beats missing, OR of two packets' words    pass
rx_csr unit, dropped beats               DROPPED 2 for 8                                         pass
lane unit, four lane resets              3 failures: lane_diag_seq cleared at the reset          pass
frame-lock unit, length written at 84    32 failures: no sync position in 512 words, lock kept   pass
=======================================  ======================================================  ==========

The top runs were made with seeds 1 to 4 on both RTL versions (``hard_failure`` with seeds 1
to 6 after the mends), the lane bench at ``EB_DEPTH`` 30 and 16. ``hard_failure`` no longer lets
the link go down while noise takes a lane's lock, which it allowed because a failed sync row
realigned every lane. The six top runs are run by ``scripts/coverage.sh`` beside the sign-off
configuration's twelve, which the sign-off bench limits to twelve. With them all 18 top runs
and every unit bench pass, and coverage of the top is 99.9% of lines and 99.8% of branches: the
packer's path that puts the partial register's words into a queued beat is not reached.

What is not covered:

- No run of the top bench fills the packer's queue. The packer's unit bench does (3a50f91): it
  drops beats beyond the queue and checks their count, and puts the partial register's words
  into queued beats, against a reference built from the specification.
- A metaframe whose diagnostic words all fail CRC32 is still found only at the pop of the first
  data row of the next one, so that row and at most one more are destriped under the old map.
- A lane whose sync words are spoiled in several metaframes in a row stays in, as the lane's own
  frame lock tolerates three missing sync words. A lane that slips by whole metaframes shows its
  sync and scrambler-state words in place, and the rule does not catch it.
- The packer's flip-flops grow from 1,521 to 3,236 (yosys generic count of the module alone).

Layout of the partition
-----------------------

The partition was built from an empty build folder on 3b14a97's RTL (synthesis 9,708 cells). Its
first route met every function-mode check but failed sign-off's slack in shift mode alone,
where scan_clk drives both trees and the crossings between rx_clk and core_clk become paths of
one clock::

    fail hold/shift/FF: -0.015596 ns, u_status.cfg_request/QN to u_status.u_request_sync.stage1/D; 15 of 6176 endpoints
    fail removal/shift/FF: -0.009397 ns, core_reset/QN to u_write_reset.stage1/RESETN; 2 of 2 endpoints

The flow repaired hold in function mode only. A session after global route
(``lane_shift_hold.tcl``, f0a20cc) reads the shift constraints at both corners and repairs hold
with a 6 ps margin: 35 endpoints took 46 buffers. Routed and signed off again, five crossings of
the Gray read pointer still missed (``u_eb_read.read_gray[1]`` into
``u_eb_write.u_read_sync.stage1[1]``, -6.2 ps at FF). Rerouted with a margin of 14 ps, the stage
took 130 buffers and the same crossings missed by 5.4 ps: the shift constraints hold scan_en at
1, under which the session times only the scan flops' scan inputs, while sign-off times their
functional inputs in shift mode too. The synchronizers' D inputs were never repaired. With
scan_en left free in that session (312827c) they read -10.1 to -3.7 ps on the global routes, 122
endpoints took 137 buffers at a 6 ps margin, and the route was clean after seven iterations. The
ECO's shift-mode session at the top had the same blind spot and now leaves scan_en free as well.

==========================  ======================  ======================  ======================
Sign-off of the partition   First route (3b14a97)   Shift stage (f0a20cc)   scan_en free (312827c)
==========================  ======================  ======================  ======================
Setup, SS                   +10.3 ps                +10.9 ps                +9.6 ps
Hold, func, every corner    met                     met                     met
Hold, shift, FF             -15.6 ps, 15 endpoints  -6.2 ps, 5 endpoints    met
Removal, shift, FF          -9.4 ps, 2 endpoints    met                     met
Cell area                   2,050.2 um2             2,053.6 um2             2,060.2 um2
Verdict                     FAIL (slack)            OPEN, 25 checks passed  PASS, 26 checks
==========================  ======================  ======================  ======================

The worst hold of the partition over every mode and corner is +2.1 ps on 312827c, and the
full sign-off run (``--record``, figures in ``runs/signoff.csv``) ends in SIGNOFF PASS. Its
mutant check, with the port-level bench ``lane_ports_tb`` as an extra bench, catches 29 of 30
and 19 of 20 in control. The 14 ps run is not kept; its build was replaced by the run of
312827c. The top's stages from the clock tree to detailed routing on f0a20cc read the
partition's views of the first route; a build from a clean checkout, and the top's run from the
clock tree on that started after 312827c, read the final views from the start.

Layout of the top
-----------------

The top was built from the same empty folder with the flow of f0a20cc, on 3b14a97's RTL. The
packer's queue brings the top to 66,112 placed cells, against 55,608 on b691132's placement, and
44% utilization. At SS on placement parasitics:

==============  ============  ============  ==========  ============
Stage           core_clk      cfg_clk       Hold        Area
==============  ============  ============  ==========  ============
Placement       +32.2 ps      +49.3 ps      +40.2 ps    50,906 um2
Clock tree      +20.1 ps      +53.7 ps      +10.0 ps    51,514 um2
Global route    +7.7 ps       -154.9 ps     -118.3 ps   51,833 um2
==============  ============  ============  ==========  ============

Global route ends without overflow. Its three rounds of slew repair found 609, 78 and 17 slew
violations and left 8 pins over the limit on its estimate (worst 371.3 ps at an AND-OR input of
the steering), where b691132's placement left none; 2,505 hold buffers went in. cfg_clk's setup
and hold read as on the earlier routes in this two-corner session, whose capture latency takes
the other corner's delays up to the divider; the ECO's sessions of one corner judge those paths.
The fixed read path into ``u_deskew.sync_now[0]`` reads +6.4 ps.

Detailed routing (12 threads, cap of 20 iterations) started at 22:58 UTC. Violations after each
iteration, from the router's per-iteration reports::

    iteration   0       1       2      3      4      5      6      7      8      9
    violations  47,490  16,964  16,660  5,403  3,840  3,074  2,647  2,416  2,216  2,095
    ended       23:45   00:02   00:19   00:35  00:49  01:01  01:11  01:20  01:33  01:49

On 03709c8's route of b691132's placement the same iterations went from 38,592 to 1,754 and the
route was clean after 16. Here, of the 2,095 after iteration 9, 2,085 lie in one window of
40 x 40 um at x 320 to 360 um and y 100 to 140 um, where the eight read buses reach the
steering's selection in the strip between the SRAM banks, mostly shorts and end-of-line spacing
on M2 to M4. The run ended after iteration 9 without writing a routed database.

Where the route stalls
----------------------

The route was started again on the same global routes with 8 threads in place of 12. It gave
the same counts after each iteration (47,490, 16,964, 16,660 and 5,403 after iterations 0 to
3), so the router's result does not depend on the thread count, and it was stopped. The
reports of the first run place nearly all of the remaining violations in a smaller box than the
window above:

==========  ==========  ============  ===========================
Iteration   Whole die   40 um window  15 um box at macro 1
==========  ==========  ============  ===========================
1           16,964      7,022         4,119
3           5,403       4,430         3,646
5           3,074       3,026         2,815
7           2,416       2,383         2,253
9           2,095       2,085         1,960
==========  ==========  ============  ===========================

The box spans x 330 to 345 um and y 110 to 125 um, over the upper left corner of macro 1
(``u_buffer.g_data[1]``). There the pin channel of macros 0, 1, 4 and 5 (x 322.6 to 335.5 um),
whose four macros' M4 pins face it, opens into the row between the banks that holds the
selection. On the global route's placement the box holds 917 cells at 54% of its area and 5,673
pins, 27.7 a square micron, against 22 to 24 in the same row on either side: 494 AO22x1, 109
OR4x1, 144 buffers and 88 inverters. The nets with the most violations are the read-bus
repeaters' nets into the selection's AO22 inputs, the selects' BUFx2 nets and macro 1's write
data. In the box the count falls by 6 to 10% an iteration from iteration 3 on, so at that rate
about a thousand would remain at the cap of 20. The last 34 violations of b691132's route, on
the RTL before the mends, lay at the same corner ("above bank 0's first pair").

Two changes were tried and stopped before detailed routing:

- The banks 8.64 um further from the strip on each side, for a row of 42 um in place of 25 um:
  stopped when global placement reported divergence (GPL-0323) and fell back to a snapshot at
  an overflow of 0.249. The placement of f0a20cc does the same (0.250), so that was no reason
  to stop, and the trial is not judged.
- Half of the M2 to M5 tracks held back at global route in a 23 x 21 um window at that corner
  (``set_global_routing_region_adjustment``): the router's resource table then read M2 and M4
  at nearly twice their tracks (a reduction of -93%) and M3 at 7%, where the layer setting gives
  25%, and global route went into extra iterations against overflow (bc2a7c5, reverted in
  2e5e2e8).

The ECO, the final stage, the top's views and its sign-off on the mended RTL wait for a route
that converges. The top's clock stage was built again on the final partition views (its global
route on them was started after this record), so that a route can start from it.

Banks at the short leg's right end
----------------------------------

The build folder was lost with its machine, so both levels were built again from an empty
folder. The partition, on dc8bf0e with the flow of 312827c and 3b14a97's RTL, came out as
before: routed without a violation, own report core_clk +10.9 ps, and the full sign-off again
**SIGNOFF PASS** with 26 checks passed (setup +9.6 ps at SS, worst hold +2.1 ps, mutants 29 of
30 and 19 of 20 in control), every figure in runs/signoff.csv unchanged.

The top was built on 7096030, whose floorplan (dc8bf0e) puts both SRAM banks at the right end
of the short leg, so that a free column of 46.7 um (x 301.5 to 348.2 um) lies between the strip's end and
the first pair, and the first pairs' pin channel opens at x 364.9 to 377.9 um, away from the
strip; the row between the banks is 24.9 um tall (y 111.2 to 136.1 um).
At SS on placement parasitics, and at global route on its estimate:

==============  ============  ============  ==========  ============
Stage           core_clk      cfg_clk       Hold        Area
==============  ============  ============  ==========  ============
Placement       +31.8 ps      +40.3 ps      +40.3 ps    51,034 um2
Clock tree      +21.7 ps      +43.5 ps      +8.1 ps     51,635 um2
Global route    -121.2 ps     -96.5 ps      -98.4 ps    52,367 um2
==============  ============  ============  ==========  ============

Global route took 91 minutes, against about 50 on f0a20cc. Its first route needed 16 extra
iterations to end its overflow; the three rounds of slew repair found 930, 336 and 81 slew
violations (609, 78 and 17 on f0a20cc) and left 123 pins over the limit on its estimate, the
worst 791.3 ps at ``u_deskew.ahead[54]``'s D input (8 pins, worst 371.3 ps, on f0a20cc). The
routes end without overflow. cfg_clk's setup and hold again read this two-corner session's
latency; the core_clk hold miss (-27.7 ps, 20 endpoints) is a scan hop between packer queue
registers.

The setup miss is the fixed read path from lane 0 (``u_lane0/rd_data[19]`` to
``u_deskew.sync_now[0]``, 4 endpoints failing). Its read bit runs in the strip over the
partitions to x 226 um, then down the channel between two partitions to the strip under them
(y 1.9 um), along it to x 291.6 um and up again to the selection at y 110 um, about 200 um more
than the direct way; repair buffered it along that route with BUFx16f, each stage taking 100 to
121 ps. 23 such repeaters stand in the strip under the partitions. The register
``u_deskew.sync_now[0]`` itself stands at y 194 um, 67 um above the gates that feed it.

Detailed routing (14 threads, cap of 20) started at 10:09 UTC. Violations after each iteration,
from the router's log and per-iteration reports, against f0a20cc's route:

==========  ==========  ==========  =====================  =============================
Iteration   7096030     f0a20cc     Selection column (1)   Old box at macro 1 (2)
==========  ==========  ==========  =====================  =============================
0           49,490      47,490
1           17,587      16,964      4,516                  1,081
2           15,881      16,660      4,335                  869
3           2,445       5,403       668                    193
4           880         3,840       140                    36
5           589         3,074       60                     7
6           347         2,647
7           228         2,416
8           160         2,216
9           112         2,095
10          51          stopped
11, 12      40
13 to 15    10
16 to 20    8
==========  ==========  ==========  =====================  =============================

(1) x 295 to 345 um, y 95 to 135 um; (2) x 330 to 345 um, y 110 to 125 um, where on f0a20cc
1,960 of 2,095 violations lay after iteration 9 (on f0a20cc's route the run was stopped after
iteration 9). Here the violations of the early iterations spread along the whole row between
the banks, x 300 to 430 um at y 110 to 130 um, most at the mouths of the two pin channels
(x 360 to 380 um and x 410 to 430 um) and in the selection (x 300 to 340 um), and the count fell
by 30 to 60% an iteration from iteration 3. The route ended at 11:53 UTC with 8 violations, all
end-of-line keep-outs on M4 where ``lane_scan[24]`` to ``[27]`` leave lane 5's right edge
(x 222.67 um, y 14 to 34 um), in the channel down which the detoured read bit above runs.

Extraction, the ECO's five sessions, the final stage, GDS, picture and views took 20 minutes
(11:53 to 12:13 UTC). The session of both corners read core_clk -146.1 ps at SS and -21.3 ps
of hold at FF on the extracted routes, and kept 598 swaps (+4.1 ps, hold -12.9 ps); the
sessions of one corner took core_clk into cfg_clk from -49.0 to +10.9 ps with 30 swaps, left
hold at FF at -12.9 ps (4 swaps in shift mode), and took one swap back for setup at SS. The
final stage reads core_clk +4.1 ps, cfg_clk +10.9 ps and hold +19.0 ps at SS.

The own checks on the final databases (``make -k -j 3 CHECK_TOP_ODB=build/ilkn_rx/6_final.odb``
with the clock, Vt, scan, Gray-skew and flat timing targets): the SLVT share (0.7%), the chain
traces and the Gray-bus skew pass; core_clk insertion 634.2 ps against 595 and skew 148.7 ps
against 80 fail, as do flat timing (chain input into lane 0 -20.1 ps at SS, hold -12.9 ps at
FF, and in shift mode -324.1 ps at SS and -248.7 ps at FF into the strip's status registers),
each on its row in signoff/pending.

Cells after routing
-------------------

On 1a7e0f2's route three misses are left that no threshold-voltage swap can take: the 8
end-of-line keep-outs, hold at FF (-12.9 ps, 21 endpoints) and 133 pins over the slew limit at
SS. ``flow/scripts/top_eco_route.tcl`` (the buffer ECO of b6ab925, extended) puts cells into the
swapped database with every other cell held in place, routes the nets that they change again
(incremental global route, then detailed route on the routed database, which keeps every other
wire), and routes again the nets that the route's last report names. On this route it found:

- two tie cells: a TIELOx1 driving ten ``u_deskew.ahead`` D inputs and two buffers across the
  short leg, and a TIEHIx1 with eight loads; ``repair_tie_fanout`` gives each load its own (18);
- 30 nets over the slew limit at SS or FF: 17 with a strong driver (BUFx6f and up; six of them
  read-bus repeater nets in the strip over the partitions, the rest in the banks' pin channels)
  and 13 with a weak one (mostly BUFx2 nets of ten inputs along the pin channels); one setup path
  under 5 ps at SS (+4.1 ps into ``u_buffer.g_chunk[1].data[5][7]``) behind an AND3x1;
- 23 hold endpoints under +2 ps at FF in function mode (the shift mode's 23 are the same pins),
  all SI pins of scan hops but three address inputs of ``u_buffer.g_data[0]``'s macro; each takes
  a BUFx2 (RVT), two in a row under -6 ps, 36 in all. Legalization within 20 um and 5 rows failed
  for 11 cells in the second pin channel (x 418 to 431 um), which went within 100 um and 30 rows;
- the 8 keep-outs: ``lane_scan[24]`` to ``[27]`` run out along M4 from lane 5's pins (x 222.67 to
  222.91 um) to the lockup latches in the channel beside it, where at the other partitions the
  router drops onto the pin from M5. A blockage on M4, 0.5 um deep outside the edge over the
  pin's track and one either side, made it do so here; the blockage is taken away before the
  database is written.

Three runs on 1a7e0f2's swapped database, each with a cap of 20 iterations (14 threads; the
router's counts do not depend on the thread count). In each the router stopped once at DRT-1231
at ``u_packer.queue[654]``'s scan-enable pin, far from every new cell; the script then takes up
the wires of the 246 nets within 2 um of it and starts the router again. Each run took 30 to 50
minutes from its new cells to the router's first report, and 20 to 40 seconds an iteration once
the count had stalled.
Violations after each iteration, from the router's log:

==========================================  =====  ===================================================
Run                                         Cells  Violations
==========================================  =====  ===================================================
Ties, hold, keep-outs, all 30 slew nets     85     5,693, 1,282, 1,145, 931, 922, 917, then 912 from
and the setup path                                 iteration 11 to 20
As above, without the 17 strong drivers'    68     3,267, 593, 479, 323, 313, 312, 310, 310, 310, 308;
repeaters                                          stopped after iteration 9
Ties, hold and keep-outs                    54     2,377, 341, 282, 134, 132, 131, then 124 from
                                                   iteration 11 to 20
==========================================  =====  ===================================================

In the first run the repeaters' nets are named in 351 of the 912, most of them shorts along
tracks that the old wires hold in the strip over the partitions and in the pin channels; in the
second the 14 long nets routed again from their new buffers are named in 169 of the 308. In the
third, which clears the 8 keep-outs (no violation there names a ``lane_scan`` net), 61 of the
124 name the three BUFx16f repeater nets of macro 0's address bits, whose hold buffers at the
macro's pins route the whole net again, 25 name the hold buffers' nets in the pin channel, and
38 others. The router does not clear these in its later iterations, where the route from the
global routes cleared 49,490 in 20. None of the three is kept; with the slew and setup buffers
behind two switches, off, ``make build/ilkn_rx/6_eco_route.odb`` runs the third (41e7a39 on).
The same cells with every wire taken up and the global routes kept is the next section, and from
e14f6ff the flow's stage. Not tried: hold buffers only where the net is short; a restart at
DRT-1231 that takes up only the nets of the pin's own cell.

Every wire taken up
-------------------

With ``ECO_ROUTE_ALL`` the same script (3158ae0) puts in all 85 cells of the first run above (18
tie cells, 13 buffers beside weak drivers and 17 repeaters for slew, one buffer for setup, 36
hold buffers) and the blockage beside lane 5's pins, then takes up the wires of every signal
net, 77,193, and routes the whole top again from the global routes, which the incremental global
route has brought up to date for the new nets. It ran from 17:16 UTC, on four cores until
17:51 and on 15 after, and ended at 18:49, 71 minutes of detailed routing, peak 38.3 GB.
Violations after each iteration, from the router's log, against the route from the global
routes alone (7096030):

==========  ==========  ==========
Iteration   All wires   7096030
==========  ==========  ==========
0           49,943      49,490
1           17,755      17,587
2           15,535      15,881
3           2,394       2,445
4           876         880
5           481         589
6           333         347
7           209         228
8           167         160
9           145         112
10          35          51
11, 12      11          40
13          0           10
==========  ==========  ==========

It ended without a violation after iteration 13, and without a DRT-1231 stop. From e14f6ff the
final stage reads this database. The final stage's own report at SS on its extraction reads
core_clk setup -18.6 ps (5 endpoints, the worst ``u_buffer.g_chunk[0].data[2][32]``), cfg_clk
+5.7 ps, hold +19.2 ps; the threshold-voltage swaps were made on the route before and are not
made again on this one. A session of one corner each on the same extraction reads hold at FF
+2.7 ps in both modes, and 80 pins over the slew or capacitance limit at SS and 54 at FF, the
worst 741.3 ps at ``_063144_/A2`` on ``_023127_``: an 80 um net along a bank's pin channel that
a BUFx4f beside its old BUFx2 driver now drives, so that its wire, not its driver, sets the
slew. Utilization 45%, 52,374 um2 of cells.

Sign-off of the top on 1a7e0f2's route
--------------------------------------

The top bench's transmitter loop sampled ``tx_map_req`` on core_clk's first fall at time 0, from
X to 0, before the resets were asserted at 1 ps, so that with the random start values of seed 1
the synthesis netlist's start value (a request for lane 7) reached the far end 60 cycles later
and lane 7 was removed at link-up. From 3efe668 the loop carries nothing until the core reset
has been asserted; ``signoff run signoff/ilkn_rx.toml --only gatesim`` on 1a7e0f2's netlists
then passed all 24 runs (421 s), announce_cases seed 1 on the synthesis netlist among them.

The full sign-off, ``signoff run signoff/ilkn_rx.toml --record --out build/signoff/ilkn_rx -j 8``
on 41e7a39 (17:12 to about 17:45 UTC, beside CI on three cores), on the final database of
1a7e0f2's route and ECO::

    OPEN  size         fail cells: 55066 cells (at most 54000), buffers and ties aside
    OPEN  electrical   fail slew/func/SS: 133 pins over; worst _063144_/A2 0.5964 ns (at most 0.32)
                       fail capacitance/func/SS: 1 pins over; worst _076475_/Y 23.92 fF (at most 23.04)
    OPEN  slack        fail hold/func/FF: -0.012862 ns, u_buffer.g_chunk[0].data[5][62] to
                       u_buffer.g_chunk[0].data[1][0]/SI; 21 of 25069 endpoints miss
    OPEN  routing      fail rules/Lef58EolKeepOut/M4: 8 (inst:u_lane5 and lane_scan[24] to [27])
    PASS  gatesim      24 of 24 items passed, 930 s
    PASS  mutants      2 of 2 items passed, 1928 s
    PASS  drc          3 of 3 items passed, 1947 s
    SIGNOFF OPEN ilkn_rx (not signed off): 25 passed; open: size, routing, slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Each open item is on its row in signoff/pending. The mutant check caught 29 of 30 (the
thirtieth hung the bench) and 17 of 20 in control, one more drawn there being equivalent; the
three survivors in control are those argued in the README (``u_buffer.even``'s reset value, a
descrambler ``out_valid`` reset, bit 2 of ``u_deskew.lock_timer``'s reset value). The drc deck
ran on 245 of the die's 1,222 windows. The figures are in runs/signoff.csv.

The full sign-off of e14f6ff's final database, the route with every wire taken up,
``signoff run signoff/ilkn_rx.toml --record --out build/signoff/ilkn_rx -j 14`` (19:00 to
19:18 UTC; the figures in runs/signoff.csv are now this run's)::

    OPEN  size         fail cells: 55066 cells (at most 54000), buffers and ties aside
    OPEN  electrical   fail slew/func/SS: 80 pins over; worst _063144_/A2 0.7413 ns (at most 0.32)
                       fail capacitance/func/SS: 1 pins over; worst _076475_/Y 23.57 fF (at most 23.04)
    OPEN  slack        fail setup/func/SS: -0.018571 ns, u_packer.route_select0[13] to
                       u_buffer.g_chunk[0].data[2][32]/D; 5 of 25141 endpoints miss
    PASS  routing      6 of 6 items passed, 674 s
    PASS  mutants      2 of 2 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1092 s
    SIGNOFF OPEN ilkn_rx (not signed off): 26 passed; open: size, slack, electrical;
    not applicable: frozen, antenna, rebuilt, faults, record

Hold now passes at every corner in both modes (+2.7 ps at FF), and routing passes. Setup at SS
misses by 18.6 ps, since the threshold-voltage swaps were made on the route before. The own
clock check on this database reads core_clk insertion 632.1 ps against 595 and skew 147.7 ps
against 80 (SLVT share 0.8%); flat timing, Gray skew and scan shift were not run on it.
