Build from a clean checkout
===========================

``make signoff`` was run once from a clean checkout of 65d58d1: a ``git clone`` of the repository
with ``build/`` an empty folder, on this machine's 15 cores, as ``make -j4 signoff`` from 18:02
UTC. With ``-j4`` the partition's sign-off and the checks of the RTL ran beside the top's build;
the top's own checks followed its GDS. The top's detailed route of that commit (cap of 12
iterations) was held stopped from 19:42 to 20:07 UTC while another detailed route ran in the
working build, so that the two never shared the memory; no other stage was held.

Stages
------

=========================================  ===========  ===============================================
Stage                                      Ended (UTC)  Result
=========================================  ===========  ===============================================
partition synthesis, floorplan, placement  18:03
partition clock tree, global route         18:04
partition detailed route                   18:47        no routing violation
partition final stage, GDS, views          18:48        abstract LEF and a Liberty view for each corner
top synthesis, floorplan, grid             18:48
top placement (6 threads)                  19:02        byte for byte the database of the working build
top clock stage                            19:06        byte for byte the working build's
top global route                           19:42        its log equal line for line to the working
                                                        build's but for the runtime; the databases'
                                                        bytes differ
top detailed route (12 threads)            21:28        58 violations, the database byte for byte the
                                                        route of b691132 with 12 iterations (1 h 18 min
                                                        of running)
top extraction, ECO, final stage, GDS      21:32        359 swaps; SS core_clk -14.6 ps, cfg_clk
                                                        -131.2 ps, hold +11.0 ps, as on that route
=========================================  ===========  ===============================================

The partition's checks of the RTL passed: the white-box check at ``EB_DEPTH`` 30 and 16, the
coverage of both levels (100% of lines and branches, 55 lines waived), the four-state check (no
control output unknown in 2,304 samples) and the coverage check's three failure demonstrations.

Sign-off and own checks
-----------------------

The partition's sign-off ended in SIGNOFF PASS, 26 checks passed; frozen, macros, antenna, rebuilt,
levels, goals, faults and lock not applicable (the lock check found no reference beside the
checkout).

The top's sign-off (``-j 8``, 21:32 to 22:02 UTC) ended in SIGNOFF OPEN, 22 checks passed, with
routing, drc, lvs, slack, clocks, electrical and record open, each on a pending row of that commit,
and lock, frozen, antenna, rebuilt and faults not applicable. Its figures are those of the full
run on the same route (working tree of 118d994, runs/top_route.rst): setup at SS -131.2 ps into
cfg_clk over 15 endpoints, hold at FF -7.9 ps over 23, shift output hold at FF -10.1 ps, port skew
50.1 ps against 47.1, 170 pins over the slew limit at SS, 17 shorts, and the same three drc
markers; record stayed open, since that commit's runs/signoff.csv held no row of the top.

The own checks of the built levels failed where the route's figures miss, and nowhere else:
``check-floorplan-top`` (utilization 41.9% against 52%), ``check-clocks-top`` and
``check-clocks-hierarchy`` (insertion 612.4 ps, skew 101.7 ps), ``check-flat-timing-slow``
(core_clk -23.1 ps, cfg_clk -131.2 ps), ``check-flat-timing-fast`` (hold -7.9 ps) and both
shift-mode flat timing checks (-78.7 ps, -61.6 ps). The SLVT share, the floorplan of the
partition, the placed-design checks, the scan shift of both levels, the Gray-skew checks and all 18
failure demonstrations passed. ``make`` ended at 22:03 UTC with exit status 2 after 4 h 01 min, 25
minutes of it the held detailed route.

The build from a clean checkout thus gives the working build's placement, clock stage and detailed
route byte for byte at the pinned thread counts, and the figures recorded for 5453a58's ECO on
that route. The ECO and
the detailed route's cap of 7b3bc29 came after 65d58d1 and were not part of this build.
