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

The routed partition (left, 33.8 x 108 um) and the routed top of b691132's placement, routed by
the flow of 5453a58 (below).

![ilkn_rx routed](runs/ilkn_rx_route.png)

## Status

**Not signed off.** The top was routed again on this session's flow (placement, clock tree and
global route of b691132, detailed routing with a cap of 12 iterations, ECO and final stage of
5453a58). Detailed routing left 58 violations, 37 above bank 0's first pair and 20 at the strip's
mouth, which give sign-off's routing, drc (3 markers) and lvs (17 shorts) their failures. On the
extracted routes at SS core_clk misses by 14.6 ps at one endpoint, cfg_clk by 131.2 ps on the CSR's
read of the status counters (a core_clk-to-cfg_clk path that no repair after the clock stage takes),
hold at FF by 7.9 ps, and 170 pins stay over the slew limit (455 on 5729768). The chain outputs
now meet their bound (scan_out[2] +22.7 ps, -64.2 ps on 5729768). The full sign-off run ended in
SIGNOFF FAIL with 23 checks passed, failures in drc, lvs and clocks (port skew 50.1 ps against
47.1) and open items in routing, slack, electrical and record, all now listed in signoff/pending
(runs/top_route.rst). A clean-up stage that routed the violations' nets again and a blockage over
the mouth's spot were tried before it and taken out, since both made routing worse.
The partition is signed off: its full sign-off run on 373d6df ended in
SIGNOFF PASS (27 checks), as on deaac4a. The route before this one, on 5729768 (24 iterations,
one violation left), passed lvs and drc on the windows it ran; its setup and hold misses were on
the chain outputs and the configuration fields into the deskew, which this route meets.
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
| Top | routed on the placement of b691132 with the flow of 5453a58: global route without overflow (core_clk -41.4 ps on its estimate); detailed route of 12 iterations with 58 violations; ECO of 359 threshold-voltage swaps; on the extracted routes at SS core_clk -14.6 ps, cfg_clk -131.2 ps, hold +11.0 ps (runs/top_route.rst) |
| Full sign-off of the top | run on the route above (working tree of 118d994): SIGNOFF FAIL, 23 checks passed; drc, lvs and clocks failed, routing, slack, electrical and record open; each now has its row in signoff/pending (runs/top_route.rst) |
| CI | `bash .ci/run` passed from a clean clone of 64c1a83 with an empty HOME and an empty `build/`, 15 of 15 steps in 1,532 s |

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Payload of the sustained workload | at least 185 Gb/s | 188.07 Gb/s (0.691 beats a cycle) | bench `workload` |
| Lane removal under traffic, 256-word metaframes | nothing lost or reordered at 7/8 rate | nothing lost, 164.95 Gb/s on 7 lanes | bench `lane_removal` |
| Short packets at line rate | nothing lost | nothing lost, 0.952 beats a cycle | bench `short_packets` |
| Setup slack at SS, 5% OCV, locked uncertainty | 0 at sign-off | partition routed: met, +10.0 ps (signoff slack on deaac4a; own report core_clk +11.1 ps, rx_clk +326.4 ps); top: see runs/top_route.rst | runs/lane_route.rst |
| Hold slack, uncertainty 8 ps | 0 at every corner | partition: met at every corner, +0.9 ps at FF | signoff slack (deaac4a) |
| Fixed read path, lane 0 to the steering register | one core_clk cycle | routed b691132 after the ECO: -23.1 ps flat across the levels at `u_deskew.sync_now[0]` (5729768: -5.6 ps) | check-flat-timing |
| Gray bus datapath delay / bit-to-bit skew | 500 ps / 100 ps | max delay in the SDC, signoff constrained passes; skew 8.8, 15.6, 7.0 and 18.8 ps on the four buses (routed partition, 93d68de) | check-gray-skew-lane |
| Clock skew per domain and level | 80 ps | partition routed: rx_clk 41.8 ps, core_clk 33.6 ps; top routed: core_clk 101.7 ps, cfg_clk 8.2 ps, cfg_clk to core_clk 101.7 ps, through the hierarchy 101.7 ps (b691132) | make metrics |
| Insertion delay | rx_clk 350 ps, core_clk 595 ps, cfg_clk 420 ps | rx_clk 281.4 ps from the partition pin; core_clk 612.4 ps at a buffer register (`u_buffer.occupancy[7][7]`), 561.1 ps to the partitions' pins; cfg_clk 229.6 ps from its divider (routed b691132) | make metrics |
| Port budgets | SerDes 435/40 ps, output bus 425 ps, ready 470 ps, transmitter 330 ps, AXI 850 ps | in the SDC through at_mean_arrival; sdc check passes at both levels | signoff sdc |
| Utilization | partition 57%, top 52% | partition 58% placed, 64% routed (deaac4a); top: see runs/top_route.rst | runs/runs.rst |
| Channels between partitions | at most 12 um | 4.32 um | check_floorplan |
| SLVT share per level | at most 35% | partition 2.9% with its trees; top 0.8% routed after the ECO (b691132) | check_vt |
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
  tile by compressing the row (f748b74), thinning the selection by padding (c5efc3d) or keeping
  one spot at the mouth free (2dc630f) moved cells into tiles that were already full and made
  routing worse. Global route shows none of this, and a probe of pins per 5 um window at
  placement does not separate the placements that routed from those that stalled. The route of
  b691132 ends its 12 iterations with 58 violations there; the router's later iterations, which
  on 5729768 took a similar count to one, were not run, to leave time for the ECO and sign-off.
- In a session with both corners, cfg_clk's capture latency takes the other corner's delays up to
  its divider (hold at FF into the CSR's read data read -139.6 ps so, and +46.1 ps with the fast
  corner alone, on the clock stage of 301904b); the global route's repair and the ECO's swaps
  therefore leave the paths from core_clk into cfg_clk to the final stage and sign-off, which time
  one corner at a time. The launch latency of cfg_clk reads the same either way.
- The top's core_clk tree misses its insertion and skew limits routed: 612.4 ps against 595 and
  101.7 ps against 80 at a buffer register, and the cfg_clk to core_clk balance 101.7 ps against
  80 (routed b691132; the partitions' trunk, with three repeaters now, reaches them in 561.1 ps).
- The paths from core_clk into cfg_clk (the CSR's read of the strip's status counters) are
  repaired only up to the clock stage, and routed they miss setup at SS by 131.2 ps (b691132). A
  repair of them in a session with the slow corner alone is not yet in the flow.
- The floorplan check now holds the SRAMs' pins on the M4 tracks, after a bank placed off the
  pitch stopped the detailed router (DRT-0255) on f3edd32.
- The chain outputs `scan_out[3:0]` stand beside lane 7 and are driven by it without a port
  buffer, so that they meet their 500 ps bound in func mode (+22.7 ps routed); sign-off's
  electrical check counts the four ports as unbuffered.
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
