# Gossau-ILKN

Gossau-ILKN is the receive lane layer of one Interlaken port: eight SerDes lanes of
25.78125 Gb/s 64b/67b in, each on its own recovered clock, and 256-bit valid/ready packet
beats out on the 1.0625 GHz core clock. Each lane is block- and metaframe-locked,
descrambled, checked by its diagnostic CRC32 and carried into the core clock through an
elastic buffer. The top deskews the lanes, destripes them under the lane map, checks burst
CRC24, decodes control words and in-band flow control, and lands packets in a 32 KB receive
buffer whose watermarks raise XOFF. A lane whose monitors trip is removed at a metaframe
boundary agreed with the far end, and the link runs on at 7/8 rate without losing or
reordering a packet.

The block is built in ASAP7 at two levels: the lane partition `ilkn_lane`, hardened once and
placed eight times, and the top `ilkn_rx` with ten SRAM macros.

![ilkn_lane routed](runs/ilkn_lane_route.png)

The routed partition on the mended RTL (left, 32.8 x 108 um; the same layout on f0a20cc,
312827c and dc8bf0e) and the routed top of 1a7e0f2 on the mended RTL, with the SRAM banks at
the short leg's right end (below, drawn from its final database of e14f6ff, after the swaps and
the ECO that adds cells and routes the whole top again).

![ilkn_rx routed](runs/ilkn_rx_route.png)

## Status

**Not signed off.** Six defects found by running the design are mended at their causes in
4985bdb (partition) and 3b14a97 (top), each with a test that fails on 09bb4ab and passes after
the mend (runs/rtl_mends.rst): one lane's spoiled sync word took the whole link down, the packer
lost or merged beats
when a group of four words closed more than it passed on, a lane reset could read at the top as a
renewed diagnostic mask, a bad diagnostic window acted only after a row of the next metaframe was
destriped, a metaframe length written below a lane's position kept a false frame lock, and
DROPPED counted cycles, not beats. Both levels are laid out again on that RTL from an empty build
folder with the flow of f0a20cc, which adds a shift-mode hold stage to the partition and builds
the top's abstract LEF and Liberty views, and the partition again from its global route with
the flow of 312827c.

The partition is signed off on the mended RTL: SIGNOFF PASS with 26 checks passed on 312827c,
whose shift-mode hold stage now repairs the synchronizers' functional inputs as sign-off times
them, and again on dc8bf0e after both levels were built once more from an empty build folder,
with every recorded figure unchanged (runs/signoff.csv).

The top is routed on the mended RTL (1a7e0f2). With the SRAM banks moved to the right end of
the short leg, the pin channel of the first pairs no longer opens into the steering's selection,
and the detailed route went from 49,490 violations to 8 in 20 iterations, where f0a20cc's
floorplan stalled at 2,095 after 9; the 8 were end-of-line keep-outs on M4 at lane 5's chain
pins. On that route the threshold-voltage swaps met setup at SS (core_clk +4.1 ps), and its full
sign-off (on 41e7a39) ended in SIGNOFF OPEN with 25 checks passed and size, routing, hold at FF
(-12.9 ps) and slew open. From e14f6ff the flow adds an ECO after the swaps that puts in 85 cells
(tie cells split by load, buffers for slew and setup, delay buffers on the hold endpoints) and a
blockage beside lane 5's chain pins, takes up every signal wire and routes the whole top again
from its global routes: that route ended **without a violation** after 13 iterations. Routing
only the changed nets on the routed database had stalled at 124 to 912 violations
(runs/rtl_mends.rst, Cells after routing, Every wire taken up). The top's full sign-off on that
database (`signoff run signoff/ilkn_rx.toml --record` on e14f6ff) ends in **SIGNOFF OPEN**, not
signed off, with 26 checks passed: routing and drc now pass and hold passes at every corner and
mode, but setup misses at SS by 18.6 ps (5
endpoints into the receive buffer's chunk registers), since the swaps were made on the route
before and are not made again on this one; 80 pins are over the slew limit at SS (worst
741.3 ps, on BUFx4f-driven nets along the banks' pin channels, whose wires set the slew); and
the synthesis netlist has 55,066 cells against the ceiling of 54,000. Each is on its row in
signoff/pending. The global
route's estimate read core_clk -121.2 ps, where a read bit of lane 0 ran through the strip under
the partitions (runs/rtl_mends.rst, Banks at the short leg's right end).

Layout figures in the tables below that name no later commit are of 4d53da2's route, on the RTL
before the mends, which is no longer built; the figures of the top on the mended RTL are of
1a7e0f2's route and of e14f6ff's, which the flow now builds, as each names. Figures that rest on the typical-only SRAM views are
estimates.

The RTL was frozen at 272d63e. From then on an RTL change needs a reason from a report, a review
or a failing test, given in its commit; the mends of 4985bdb and 3b14a97 each have a failing test.

| Item | State |
|---|---|
| Specification, interface, integration notes, design review | written (doc/) |
| Protocol models | both Murphi models pass, each seeded fault caught (`make model`) |
| RTL | every unit at full size; frozen at 272d63e, then mended for six defects with failing tests (4985bdb, 3b14a97, runs/rtl_mends.rst) |
| Bench | twelve runs pass (`signoff --only bench`); seven regression runs of the top (the six of the mends and `shift_resets`) pass in `scripts/coverage.sh` and as sign-off's extra bench, and the partition's port-level bench `lane_ports_tb` passes as its extra bench and in `make lane-unit` (aece207) |
| Coverage | `scripts/coverage.sh` on 3b14a97: partition 100% of lines and branches, top 99.9% of lines and 99.8% of branches (the packer's partial words into a queued beat are not reached; 55 lines of constant functions waived) |
| Mutants | partition, full sign-off on 312827c: 29 of 30 and 19 of 20 in control (80% of control with the design's bench alone); top, full sign-off on 41e7a39: 29 of 30 (the thirtieth hung the bench, which the check does not count as caught) and 17 of 20 in control (16 by the design's own bench alone); on aece207's benches 30 of 30 and 17 of 20. Survivors, each with its argument under the weaknesses below: the partition's configuration handshake compare and enable, and the top's `u_buffer.even` reset value, a descrambler `out_valid` reset and bit 2 of `u_deskew.lock_timer`'s reset value |
| Partition | 312827c on 3b14a97's RTL: routed without a violation, GDS, abstract LEF and one Liberty view per corner; full sign-off **SIGNOFF PASS**, 26 checks passed (setup +9.6 ps at SS, worst hold +2.1 ps; recorded in runs/signoff.csv; runs/rtl_mends.rst); built again from an empty build folder on dc8bf0e, the same layout, and sign-off again SIGNOFF PASS with the same figures |
| Top | 1a7e0f2 on 3b14a97's RTL, SRAM banks at the short leg's right end: placed (44% utilization, core_clk +31.8 ps at SS), clock stage +21.7 ps, global route without overflow (core_clk -121.2 ps and 123 pins over the slew limit on its estimate); detailed route 8 violations after 20 iterations (end-of-line keep-outs at lane 5's chain pins); ECO (598 threshold-voltage swaps in the session of both corners, 30 and 4 in the sessions of one corner, one taken back): SS core_clk +4.1 ps, cfg_clk +10.9 ps, FF hold -12.9 ps; then, from e14f6ff, the ECO with cells after routing (18 tie cells, 31 slew and setup buffers, 36 hold buffers, a blockage beside lane 5's chain pins) with every wire taken up and the whole top routed again: no violation after 13 iterations; final report SS core_clk -18.6 ps (5 endpoints), cfg_clk +5.7 ps; 45% utilization; GDS, abstract LEF and one Liberty view per corner built from it (runs/rtl_mends.rst, Every wire taken up). Routing only the changed nets on the routed database stalled at 124 to 912 violations (Cells after routing). The route of f0a20cc's floorplan stalled at 2,095 violations after 9 iterations. On the RTL before the mends: routed on the placement of b691132 with the flow of 03709c8, ECO of 4d53da2 (runs/top_route.rst) |
| Full sign-off of the top | on e14f6ff's final database (1a7e0f2's route taken up and routed again with the ECO's cells), `signoff run signoff/ilkn_rx.toml --record` (19:00 to 19:18 UTC): **SIGNOFF OPEN**, 26 checks passed (lock, placement, grid, structure, design, crossings, equiv, bench, coverage, macros, parasitics, corners, gatesim 24 of 24 runs, power, lvs, ir, exceptions, clocks, constrained, sdc, routing, rtl, mutants 29 of 30 and 17 of 20 in control, drc, levels, goals); open on their pending rows: size (55,066 cells against 54,000), slack (setup at SS -18.6 ps, 5 endpoints; hold passes) and electrical (80 slew pins at SS, one output 0.5 fF over its capacitance limit); figures in runs/signoff.csv. On 41e7a39, on 1a7e0f2's route with its swaps: SIGNOFF OPEN, 25 checks passed, open size, routing (8), slack (hold -12.9 ps) and electrical (133 slew pins). On the RTL before the mends, on 4d53da2's route: SIGNOFF OPEN, 27 checks passed (runs/top_route.rst) |
| Build from a clean checkout | `make -j4 signoff` on 65d58d1: both levels rebuilt to GDS, the top's placement, clock stage and detailed route byte for byte as the working build's; partition SIGNOFF PASS (26 checks), top SIGNOFF OPEN on that commit's pending rows, own checks failing only on the listed misses; 4 h 01 min (runs/clean_build.rst) |
| Hand-off views | GDS, netlist, DEF, SDC by mode, abstract LEF and Liberty for SS, TT and FF of both levels (`make lane-views`, `make top-views`); one SPEF of each level, since the kit's extraction rules have one RC corner: a SPEF for each corner is not built |
| CI | `bash .ci/run` passed from a clean clone of 41e7a39 with an empty HOME and an empty `build/`, 15 of 15 steps in 2,082 s of steps (on three cores beside the top's sign-off); the commits after it change the ECO script, the top's stages after routing (which CI does not build), run records, sign-off figures, pending rows and this README |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload of the sustained workload | at least 185 Gb/s | 188.07 Gb/s (0.691 beats a cycle) | bench `workload` |
| Lane removal under traffic, 256-word metaframes | nothing lost or reordered at 7/8 rate | nothing lost, 164.95 Gb/s on 7 lanes | bench `lane_removal` |
| Short packets at line rate | nothing lost | nothing lost, 0.952 beats a cycle | bench `short_packets` |
| Setup slack at SS, 5% OCV, locked uncertainty | 0 at sign-off | partition routed: met, +9.6 ps on 312827c (own report core_clk +10.9 ps, rx_clk +331.0 ps); top on the mended RTL: on 1a7e0f2's route with its swaps core_clk +4.1 ps, cfg_clk +10.9 ps (own report), sign-off slack passing setup at every corner (41e7a39); routed again with the ECO's cells (e14f6ff), missed at SS by 18.6 ps in core_clk (5 endpoints, signoff slack), the swaps not made again; before the mends: met (signoff slack on 4d53da2, +1.9 ps at SS into the CSR's read data in cfg_clk; own report core_clk +4.6 ps, cfg_clk +1.9 ps) | runs/lane_route.rst, runs/top_route.rst |
| Hold slack, uncertainty 8 ps | 0 at every corner | partition on 312827c: met in both modes at every corner, worst +2.1 ps; top on 1a7e0f2's route with its swaps: missed at FF by 12.9 ps in both modes (21 endpoints, 41e7a39); routed again with the ECO's cells (e14f6ff): met at every corner in both modes (signoff slack); before the mends, on 4d53da2: missed at FF by 3.0 ps (4 endpoints) and in shift mode by 4.5 ps (6 endpoints) | signoff slack (312827c, 41e7a39, e14f6ff, 4d53da2) |
| Fixed read path, lane 0 to the steering register | one core_clk cycle | routed b691132 with the flow of 03709c8, ECO of 4d53da2: met in the top's sign-off (setup at SS passes) and +1.8 ps flat across the levels at `u_deskew.sync_now[0]`, with the slower buffer above its register's clock leaf kept (-0.7 ps and -9.5 ps flat when the ECO's hold check gave it back) | signoff slack, check-flat-timing |
| Gray bus datapath delay / bit-to-bit skew | 500 ps / 100 ps | max delay in the SDC, signoff constrained passes; skew 8.8, 15.6, 7.0 and 18.8 ps on the four buses (routed partition, 93d68de) | check-gray-skew-lane |
| Clock skew per domain and level | 80 ps | partition routed: rx_clk 41.8 ps, core_clk 33.6 ps; top routed on 1a7e0f2: core_clk 148.7 ps, cfg_clk 22.0 ps, cfg_clk to core_clk 148.7 ps; routed again with the ECO's cells (e14f6ff): core_clk 147.7 ps, cfg_clk 20.2 ps; on 4d53da2: core_clk 100.4 ps, cfg_clk 8.1 ps, cfg_clk to core_clk 100.4 ps, through the hierarchy 100.4 ps against 100 (ECO of 4d53da2) | make metrics |
| Insertion delay | rx_clk 350 ps, core_clk 595 ps, cfg_clk 420 ps | rx_clk 281.4 ps from the partition pin (partition alone), 265.5 ps from the top's driver of each partition pin; core_clk 634.2 ps at a packer queue register and 565.8 ps to the partitions, cfg_clk 293.4 ps on 1a7e0f2 (632.1, 567.3 and 292.0 ps routed again with the ECO's cells, e14f6ff); before the mends core_clk 607.1 ps at a deskew register (`u_deskew.difference_raw[19]`), 547.5 ps to the partitions' registers; cfg_clk 231.6 ps from its divider (routed, ECO of 4d53da2) | make metrics |
| Port budgets | SerDes 435/40 ps, output bus 425 ps, ready 470 ps, transmitter 330 ps, AXI 850 ps | in the SDC through at_mean_arrival; sdc check passes at both levels | signoff sdc |
| Utilization | partition 57%, top 52% | partition 58% placed, 64% routed (312827c); top 43.0% placed on 7096030 (check_floorplan); see runs/top_route.rst | runs/runs.rst |
| Channels between partitions | at most 12 um | 4.32 um | check_floorplan |
| SLVT share per level | at most 35% | partition 2.9% with its trees; top 0.8% on e14f6ff's final database (0.7% on 1a7e0f2's, 1.0% on 03709c8's) | check_vt |
| Routing layers | partition M1 to M6, top M1 to M7 | partition routed on M2 to M6, top on M2 to M7; signoff routing passes at both levels | signoff routing (deaac4a, 03709c8, e14f6ff) |
| Static IR drop | 1% partition, 2% top | partition passes signoff ir | signoff ir (312827c) |
| Cells | partition estimate 21,000; top estimate 18,000 | partition 9,708 in synthesis (signoff size, 3b14a97); top 55,066 in synthesis, buffers and ties aside, against signoff size's ceiling of 54,000 (3b14a97), 66,112 placed cells on f0a20cc | signoff size, runs/rtl_mends.rst |
| Coverage | 90% lines and branches | partition 100%; top 99.9% of lines, 99.8% of branches (3b14a97) | scripts/coverage.sh |
| Mutants | 85% of 30, 70% of 20 in control | partition 29 of 30 and 19 of 20 (312827c); top 29 of 30 and 17 of 20 (full sign-off on 41e7a39 and on e14f6ff) | signoff mutants |

Known weaknesses, each listed in signoff/pending or runs/:

- The packer holds at most eight beats beyond those it has passed on (two outputs and a queue of
  six). A beat beyond that is dropped whole and counted in DROPPED, which a stream that keeps
  BurstShort reaches only through a run of failed control words; the packet is delivered
  without that beat and without an error flag. The packer's unit bench fills the queue (3a50f91);
  no run of the top bench does.
- A metaframe whose diagnostic words all fail CRC32 is found only at the pop of the next
  metaframe's first data row, so that row and at most one more are destriped under the old map
  before the alignment ends (specification, Removal of a lane).
- A lane that slips by whole metaframes keeps its sync and scrambler-state words in place, and
  the sync-row rule does not catch it.
- The partition's worst hold passes sign-off by 2.1 ps (312827c), less than the few ps by which
  flat timing reads hold inside a partition worse than alone.
- Two mutants of the partition survive its benches' ports: the configuration handshake's compare
  (`u_status.cfg_held`) and its enable (`u_status.rx_mf_len`). Each changes only how soon a
  written configuration reaches the rx_clk side, within the specified 16 rx_clk cycles, so no
  port shows them; the white-box `lane_unit_tb` (`make lane-unit`) catches both. Three of the
  top survive with an argument that no port shows them: `u_buffer.even`'s reset value turns a
  read into a write of the line just read, which the bench's read-first SRAM models return
  unchanged (a macro that returned the new data on a write would show it); a lane's descrambler
  `out_valid` reset, whose every consumer the same reset clears; and bit 2 of
  `u_deskew.lock_timer`'s reset value, whose all-ones count comes in the same cycle either way (a
  formal comparison of the two was undecided after 600 s).
- The top's global route is free of overflow only with a 21.6 um strip over the partitions. Its
  incremental routes after repair are not resistance-aware (a resistance-aware one stopped in
  GRT-0183 on 8458d8a). The top is at 41.9% against the plan's 52%.
- The steering's 8:1 selection crowds the row between the SRAM banks where the read buses
  arrive: eight 65-bit buses, each to eight positions, in about 60 x 20 um. On 5729768 the router
  cleared it but for one M3 spacing at the cap of 24 iterations, and 455 pins there and elsewhere
  stay over the slew limit at SS (worst 755 ps); on 7b3bc29's route 103 pins on 26 nets stay over
  it (worst 389 ps), all but one of their drivers at the fastest flavour, so that the ECO's swaps
  cannot take them. With global route's repair at a slew margin of 15% and a third round
  (03709c8), 14 pins stay over it once routed (worst 345.7 ps). Taking the selection apart along the strip is an
  RTL change that these reports call for and that has not been made. A rerouting stage for the
  last violation, tried outside the flow, made new ones and stopped in DRT-1231.
- On the mended RTL the top's detailed route on f0a20cc's floorplan did not converge where the
  pin channel of macros 0, 1, 4 and 5 opened into the selection's row (2,095 violations after 9
  iterations, 1,960 in a 15 um box there). With the banks at the short leg's right end
  (dc8bf0e) it ends with 8, end-of-line keep-outs on M4 at lane 5's chain pins, which the
  router did not clear in its last five iterations; the ECO's route with every wire taken up
  clears them only with a blockage beside those pins (e14f6ff, runs/rtl_mends.rst).
- On 1a7e0f2's global route a read bit of lane 0 ran from the strip over the partitions down
  the channel beside lane 5 and along the strip under them (23 repeaters stand there), and
  read -121.2 ps on the estimate; routed and swapped it passed (+4.1 ps at SS), a thin margin.
  A tie cell drove eight ``u_deskew.ahead`` inputs and two output buffers across the short leg
  (591.7 ps of slew at FF); only the ECO after routing splits tie nets by load (e14f6ff), not
  placement.
- The threshold-voltage swaps run before the ECO that routes the whole top again, and are not
  run again after it, so setup at SS, +4.1 ps on the route before, misses by 18.6 ps on the
  final route (e14f6ff). The swaps' sessions read a fixed input database and would need that
  stage's output and its extraction as input.
- The ECO's slew buffers beside the weak drivers do not bring the long nets along the banks' pin
  channels under the limit (741.3 ps at SS on an 80 um net now driven by a BUFx4f): their wires
  set the slew, and they need repeaters along them, or the pin-channel logic nearer its loads.
- The steering's selection packs to the legalizer's limit where global placement puts it, and the
  row between the banks holds little routing room beyond it. On d231336 the detailed router
  slowed to one thread in the one tile where the strip opens into the short leg. Clearing that
  tile by compressing the row (f748b74), thinning the selection by padding (c5efc3d) or keeping
  one spot at the mouth free (2dc630f) moved cells into tiles that were already full and made
  routing worse. Global route shows none of this, and a probe of pins per 5 um window at
  placement does not separate the placements that routed from those that stalled. The route of
  b691132 ends its 20 iterations with 34 violations there and above bank 0's first pair;
  iterations 13 to 20 took the count from 58, each nearly on one thread, and the last two removed
  none. The same placement routed clean in 16 iterations once global route's repair had buffered
  for slew with a margin (03709c8); padding the crossing's cells at the legalizer, a lower target
  density in global placement (0.50 and 0.56 diverged) and routing room held back over the
  crossing at global route (which then took more than twice as long) were tried and left out.
- In a session with both corners, cfg_clk's capture latency takes the other corner's delays up to
  its divider (hold at FF into the CSR's read data read -139.6 ps so, and +46.1 ps with the fast
  corner alone, on the clock stage of 301904b); the global route's repair and the two-corner ECO
  therefore leave the paths from core_clk into cfg_clk out, and only the ECO's session of the slow
  corner alone repairs them: routed, -131.6 ps before it and +1.9 ps after (162 cells to a faster
  flavour), a thin margin. The launch latency of cfg_clk reads the same either way.
- The top's core_clk tree misses its insertion and skew limits routed: 634.2 ps against 595 and
  148.7 ps against 80 at a packer queue register, and the cfg_clk to core_clk balance 148.7 ps
  against 80 on 1a7e0f2 (607.1 and 100.4 ps on 4d53da2's route before the mends; the
  partitions' registers are reached in 565.8 ps). The flat timing, Gray-skew and scan-shift own
  checks were last run on 1a7e0f2's database, not on e14f6ff's.
- The ECO now reads the port registers' clock arrivals as sign-off does (the mean of early and
  late latency against the mean over all registers; before 25a03a6 it read the late arrival
  against the port registers' own mean, 592.4 ps where sign-off reads 519.3 ps, and port skew
  failed at 59.0 ps). Port skew passes by 3.6 ps at SS. Its slow session slows the clock leaf and
  the buffer above `u_deskew.sync_now[0]` for setup, and its hold check now takes a swap back
  only under 1 ps of hold at FF (3 ps before 4d53da2, which gave that buffer back and left the
  path at -0.7 ps): hold under that buffer is 1.2 ps at FF, and 2.7 to 2.9 ps under four port
  clock buffers, margins that rest on the session reading hold as sign-off does (both -3.0 ps
  at the worst endpoint on 25a03a6's ECO).
- The ECO with cells after routing (flow/scripts/top_eco_route.tcl) is a stage of the flow only
  with every signal wire taken up and the whole top routed again (e14f6ff), 71 minutes of
  detailed routing at 38 GB. Routing only the changed nets on the routed database
  (`make build/ilkn_rx/6_eco_route.odb`, outside the flow) stopped once at a scan-enable pin far
  from every new cell (DRT-1231) until the wires of the 246 nets around it were taken up, and
  then stalled: at 912 violations with the slew and setup buffers, at 308 with the weak drivers'
  buffers alone, and at 124 with the ties, the hold buffers and the keep-outs alone, 61 of them
  on macro 0's address repeater nets, whose hold buffers at the macro's pins route the whole net
  again (runs/rtl_mends.rst, Cells after routing). The legalizer found no room within 20 um and 5
  rows for 11 of the 85 cells, in the receive buffer's pin channel, and placed them within 100 um.
- Global route's repair reads the constraints before any parasitics, so its port budgets take
  their reference register from estimated arrivals; the ECO and the final stage now read them after
  the parasitics, as sign-off does.
- The floorplan check now holds the SRAMs' pins on the M4 tracks, after a bank placed off the
  pitch stopped the detailed router (DRT-0255) on f3edd32.
- The chain outputs `scan_out[3:0]` stand beside lane 7 and, from d654527 on, take a BUFx4f port
  buffer each at lane 7's pins (placed, their 500 ps bound in func mode holds by 241.3 ps or
  more); before, lane 7 drove them itself, and sign-off's electrical check counted the four ports
  as unbuffered.
- The top's four own scan chains end on a `scan_out` net with two drivers in databases stitched
  before 0083437; the final stage removes the dead tie, and stitching now does so itself.
- A stream word with header 2'b10 and payload bit 63 at 0 (a framing word out of place) is
  decoded as a control word that nearly always fails CRC24, and is not flagged as a framing
  error. The specification now states this rule of the frozen RTL, as it does the RTL's
  CRC24_ERRORS count (one a core_clk cycle, however many control words of the cycle failed) and
  its acceptance of REQ and ACK from two agreeing copies in different metaframes, across a
  realignment. The reference model follows all three, and no bench run sends two failures in one
  cycle.
- The partition has no shift-mode timing view, and sign-off takes one view of a macro for each
  corner, not for each mode, so the top's sign-off does not time shift through the partitions.
  The flat timing check does (`make check-flat-timing-shift-slow`): on 7b3bc29's routed files
  shift hold misses by 78.7 ps at SS on the partitions' outputs into the strip's registers, whose
  functional inputs the kit's scan flops check in shift too, and by 61.4 ps at FF at the lockup
  latches of the chain joins, which the top's core_clk tree clocks at about 775 ps, after the
  partitions' own trees clock the chain ends (470 to 630 ps at SS). The ECO's shift-mode session
  sees neither, as it times the partitions through their function-mode views like sign-off. A
  probe on 7b3bc29's routed files with the 28 joins' latches exchanged for positive-level ones
  (DHLx1) on the same tree read -13.3 ps at FF and -6.9 ps at SS from the latches into the next
  partition, since some partitions' scan clocks come later than the core_clk leaf; the scan_clk
  feed of the launching partition, the usual clock for such a latch, is no clock in function
  mode, where sign-off wants every register clocked. Neither change is made.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog: `common/` wrappers, `lane/` the partition, `top/` the top |
| tb/ | the self-checking top-level bench, the partition's white-box check, SRAM simulation models |
| model/ | Python reference model, Murphi protocol models |
| tests/cases/ | vectors from the reference model and bad inputs for the own checks |
| constraints/ | SDC by level and mode (`func`, `shift`) |
| flow/ | ORFS synthesis settings and the project's OpenROAD stages |
| signoff/ | sign-off configurations, locked limits and open items (`pending`) |
| scripts/ | the project's own checks and CI |
| doc/ | specification, interface, integration notes, design review, protocol models |
| runs/ | run table, run records and layout pictures |

## Building and testing

Tools: OpenROAD-flow-scripts (in `$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, Python 3, and the machine's sign-off command `signoff`, which is the project's
sign-off; only its SIGNOFF PASS counts as signed off. The Murphi models need Debian's
`rumur`.

| Command | Result |
|---|---|
| `bash .ci/run` | the test command: installs what it uses and runs `make ci` |
| `make ci` | model tests, the partition's white-box check, coverage, bench and mutants at both levels, the partition through placement, the top's netlist, early sign-off at both levels, placed-design, floorplan and scan shift checks with their failure demonstrations |
| `make lane-route`, `make lane-views` | the partition to GDS, and its abstract LEF and Liberty views, a database per stage under `build/` |
| `make top-place`, `make top-cts`, `make top-route`, `make top-views` | the top through each stage, and its abstract LEF and Liberty views (one session a corner) |
| `make -j4 signoff` | every level to GDS, both sign-off runs and every own check; with `-j` the partition's sign-off and the RTL checks run beside the top's build (4 h 01 min from a clean checkout of 65d58d1, 25 min of it a held stage, runs/clean_build.rst) |
| `make coverage`, `make scan-shift`, `make metrics` | line and branch coverage, the scan shift simulation, clock, Gray-skew and flat-timing checks |
| `make model` | the Murphi models (outside CI) |
| `make xcheck`, `make check-vt`, `make check-floorplan` | four-state reset check, SLVT share, floorplan and scan targets |

`build/` holds every generated file and is never committed. A stage reruns when the content
of its sources changes.
