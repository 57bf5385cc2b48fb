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

The routed partition (left, 33.8 x 108 um) and the routed top of 5729768 (below).

![ilkn_rx routed](runs/ilkn_rx_route.png)

## Status

**Not signed off.** The top's flow now routes in detail with a cap of 12 iterations. On
b691132's placement, clock tree and global route (core_clk -41.4 ps at the global-route estimate,
overflow 0), detailed routing left 58 violations after 85 minutes, 37 above bank 0's first pair
and 20 at the strip's mouth (runs/top_route.rst). A clean-up stage that routed the violations'
nets again was tried and taken out: past a scan enable pin without an access point (DRT-1231),
the router's iteration 0 worked over every tile even with the old wires in place, took the count to
2,076 and had brought it back only to 196 after 10 iterations. Extraction, the ECO, the final stage
and sign-off on this route were running when this status was written. A blockage over the mouth's spot alone (2dc630f) moved cells into
the channel right of lane 7, and global route then ended at -605.2 ps and detailed routing stood at
17,369 violations after iteration 2, so it was taken out again. The figures below are still those
of 5729768.
The partition is signed off: its full sign-off run on 373d6df ended in
SIGNOFF PASS (27 checks), as on deaac4a. The top was routed again on 5729768 (the clock stage of
880ff31 and the ECO of 5729768), with the partitions' core_clk trunk from the port and the strip's
from the clock mux, as the RTL clocks them, both at the default width, each SRAM on a clock buffer
of its own, the cfg tree balanced in shift mode too, and a slew pass and a strip clock pass in the
ECO. Its detailed route of 24 iterations (two hours) keeps one violation (159 on 6b05431); after
the ECO, setup at SS is met everywhere but on three chain outputs (scan_out[2] -64.2 ps), shift
hold at SS is met (-170.9 ps on 6b05431), and hold at FF misses by 28.9 ps in function mode on the
configuration fields into the deskew. Equivalence with the synthesized netlist and the RTL, LVS, drc on
the windows it ran and the clock checks pass on the top for the first time. The gate-level runs
of the final netlist first failed from one start value on a bench check that began before the
reset could apply; the check now starts where the specification says the reset applies
(1478234), and all 24 runs pass. The full sign-off run ended in SIGNOFF FAIL with 25 checks
passed, the one failure being a stale pending row for drc, whose deck found nothing; the row is
removed, and routing, slack, electrical and record stay open (runs/top_route.rst).
Figures below name the commit and run that gave them. Figures that rest on the typical-only SRAM
views are estimates.

The RTL is frozen at 272d63e. From then on an RTL change needs a reason from a report, a review
or a failing test, given in its commit.

| Item | State |
|---|---|
| Specification, interface, integration notes, design review | written (doc/) |
| Protocol models | both Murphi models pass, each seeded fault caught (`make model`) |
| RTL | every unit at full size; frozen at 272d63e |
| Bench | twelve runs pass (`signoff --only bench`, 23 of 23 items) |
| Coverage | 100% of lines and branches at both levels by `scripts/coverage.sh` (55 lines of constant functions waived); signoff's own figures 98.2% and 99.4% lines |
| Mutants | partition passes (28 of 30); top 29 of 30 |
| Partition | routed without a violation, GDS, abstract LEF and one Liberty view per corner; SIGNOFF PASS, 27 checks (373d6df; 26 on deaac4a, runs/lane_route.rst) |
| Top | routed on 5729768 (placement of 6b05431): trees short leg 552.5 ps, partitions 567.3 ps, cfg_clk 561.9 ps at placement estimates; global route without overflow; detailed route of 24 iterations with 1 violation; ECO of 850 threshold-voltage swaps; on the extracted routes at SS core_clk +0.5 ps, cfg_clk +116.8 ps, hold +6.7 ps (runs/top_route.rst) |
| Full sign-off of the top | run on 5729768 with the bench of 1478234: SIGNOFF FAIL, 25 checks passed; the failure is drc's stale pending row (the deck found nothing on the windows it ran; the row is now removed), and routing, slack, electrical and record are open in signoff/pending (runs/top_route.rst) |
| CI | `bash .ci/run` passed from a clean clone of 38f094a with an empty HOME and an empty `build/`, 15 of 15 steps in 1,986 s |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload of the sustained workload | at least 185 Gb/s | 188.07 Gb/s (0.691 beats a cycle) | bench `workload` |
| Lane removal under traffic, 256-word metaframes | nothing lost or reordered at 7/8 rate | nothing lost, 164.95 Gb/s on 7 lanes | bench `lane_removal` |
| Short packets at line rate | nothing lost | nothing lost, 0.952 beats a cycle | bench `short_packets` |
| Setup slack at SS, 5% OCV, locked uncertainty | 0 at sign-off | partition routed: met, +10.0 ps (signoff slack on deaac4a; own report core_clk +11.1 ps, rx_clk +326.4 ps); top: see runs/top_route.rst | runs/lane_route.rst |
| Hold slack, uncertainty 8 ps | 0 at every corner | partition: met at every corner, +0.9 ps at FF | signoff slack (deaac4a) |
| Fixed read path, lane 0 to the steering register | one core_clk cycle | routed 5729768 after the ECO: met at the top with lane 0's view (core_clk +0.5 ps); -5.6 ps flat across the levels at `u_deskew.sync_now[0]` | runs/top_route.rst |
| Gray bus datapath delay / bit-to-bit skew | 500 ps / 100 ps | max delay in the SDC, signoff constrained passes; skew 8.8, 15.6, 7.0 and 18.8 ps on the four buses (routed partition, 93d68de) | check-gray-skew-lane |
| Clock skew per domain and level | 80 ps | partition routed: rx_clk 41.8 ps, core_clk 33.6 ps; top routed: core_clk 86.6 ps, cfg_clk 8.0 ps, cfg_clk to core_clk 110.0 ps, through the hierarchy 94.5 ps (5729768) | make metrics |
| Insertion delay | rx_clk 350 ps, core_clk 595 ps, cfg_clk 420 ps | rx_clk 281.4 ps from the partition pin; core_clk 616.0 ps at a strip register, 603.5 ps to the partitions' registers and 623.9 ps through the hierarchy; cfg_clk 261.1 ps from its divider (routed 5729768) | make metrics |
| Port budgets | SerDes 435/40 ps, output bus 425 ps, ready 470 ps, transmitter 330 ps, AXI 850 ps | in the SDC through at_mean_arrival; sdc check passes at both levels | signoff sdc |
| Utilization | partition 57%, top 52% | partition 58% placed, 64% routed (deaac4a); top: see runs/top_route.rst | runs/runs.rst |
| Channels between partitions | at most 12 um | 4.32 um | check_floorplan |
| SLVT share per level | at most 35% | partition 2.9% with its trees; top 0.03% at its first placement | check_vt |
| Routing layers | partition M1 to M6, top M1 to M7 | partition routed on M2 to M6, signoff routing passes | signoff routing (deaac4a) |
| Static IR drop | 1% partition, 2% top | partition passes signoff ir | signoff ir (deaac4a) |
| Cells | partition estimate 21,000; top estimate 18,000 | partition 9,191 in synthesis (signoff size); top 55,608 placed cells (own logic, first placement of this session) | signoff size, runs/top_route.rst |
| Coverage | 90% lines and branches | 100% at both levels | scripts/coverage.sh |
| Mutants | 85% of 30, 70% of 20 in control | partition 28 of 30 and 17 of 20; top 29 of 30 | signoff mutants |

Known weaknesses, each listed in signoff/pending or runs/:

- The partition's hold at FF passes sign-off by 0.9 ps, less than the few ps by which flat timing
  reads hold inside a partition worse than alone.
- The top's global route is free of overflow only with a 21.6 um strip over the partitions. Its
  incremental routes after repair are not resistance-aware (a resistance-aware one stopped in
  GRT-0183 on 8458d8a). The top is at 41.9% against the plan's 52%.
- The steering's 8:1 selection crowds the row between the SRAM banks where the read buses
  arrive: eight 65-bit buses, each to eight positions, in about 60 x 20 um. On 5729768 the router
  cleared it but for one M3 spacing at the cap of 24 iterations, and 455 pins there and elsewhere
  stay over the slew limit at SS (worst 755 ps). Taking the selection apart along the strip is an
  RTL change that these reports call for and that has not been made. A rerouting stage for the
  last violation, tried outside the flow, made new ones and stopped in DRT-1231.
- The steering's selection packs to the legalizer's limit where global placement puts it, and the
  row between the banks holds little routing room beyond it. On d231336 the detailed router
  slowed to one thread in the one tile where the strip opens into the short leg. Clearing that
  tile by compressing the row (f748b74) or thinning the selection by padding (c5efc3d) raised the
  density of the whole row and made routing worse. Global route shows none of this, and a probe
  of pins per 5 um window at placement does not separate the placements that routed from those
  that stalled.
- In a session with both corners, cfg_clk's capture latency takes the other corner's delays up to
  its divider (hold at FF into the CSR's read data read -139.6 ps so, and +46.1 ps with the fast
  corner alone, on the clock stage of 301904b); the global route's repair and the ECO's swaps
  therefore leave the paths from core_clk into cfg_clk to the final stage and sign-off, which time
  one corner at a time. The launch latency of cfg_clk reads the same either way.
- The strip's registers, on their own trunk from the clock mux, now come latest: top insertion
  616.0 ps against 595 and skew 86.6 ps against 80 at `status_crc32_errors[85]`, and the cfg_clk
  to core_clk balance 110.0 ps against 80 there. The partitions' trunk from the port, with five
  repeaters, routed about 36 ps slower than its estimate: 603.5 ps to the partitions' registers
  and 623.9 ps through the hierarchy, against 595 (routed 5729768).
- The floorplan check now holds the SRAMs' pins on the M4 tracks, after a bank placed off the
  pitch stopped the detailed router (DRT-0255) on f3edd32.
- In func mode the chain outputs miss their 500 ps bound by up to 64.2 ps on 5729768 (three
  outputs; lane 7's view gives 489.9 ps from its rx_clk pin to `scan_out[2]` into the wire to the
  port's buffer, and the buffer 73.5 ps). The locked limits allow no longer max delay, so the
  path must shorten: the ports stand on the right edge, about 150 um from lane 7's pins. The
  global route of 816a139 was run with a one-period bound, which the sdc check rejects, and is
  the last run made with it.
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
  The flat timing check does (`make check-flat-timing-shift-slow`): on 5729768's routed files
  shift hold misses by 200.9 ps at SS on the partitions' outputs into the strip's registers, whose
  functional inputs the kit's scan flops check in shift too, and by 126.0 ps at the lockup latches
  of the chain joins, which the top's core_clk tree clocks at about 775 ps, after the partitions'
  own trees clock the chain ends (470 to 630 ps at SS).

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
| `make top-place`, `make top-cts`, `make top-route` | the top through each stage |
| `make signoff` | every level to GDS, both sign-off runs and every own check |
| `make coverage`, `make scan-shift`, `make metrics` | line and branch coverage, the scan shift simulation, clock, Gray-skew and flat-timing checks |
| `make model` | the Murphi models (outside CI) |
| `make xcheck`, `make check-vt`, `make check-floorplan` | four-state reset check, SLVT share, floorplan and scan targets |

`build/` holds every generated file and is never committed. A stage reruns when the content
of its sources changes.
