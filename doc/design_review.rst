=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. The plan was fixed
as shown below. A second reading of the fixed plan added five cases, which
follow the first table. The last column names the testbench run (``+test=``
entry), the Murphi model, the flow check or the run record that covers each
finding, or says that nothing covers it yet.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 24 8 33 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Sustained 33- to 40-byte packets complete up to three beats a row and
       0.951 beats a cycle, so one beat per group and one line per row lose
       beats, most of all after deskew release when rows come every other
       cycle
     - serious
     - The packer completes up to two beats a cycle into a four-beat queue,
       the line writer pairs consecutive beats in order and writes a half line
       only when idle, and rows are popped at most three in eight cycles
     - ``short_packets``, ``workload``
   * - R2
     - Lane 3 fails hard under full traffic, every burst holds lane-3 words, so
       every control word fails CRC24, no ANNOUNCE is accepted and the far end
       switches alone
     - serious
     - ANNOUNCE is accepted on CRC24 or from two agreeing copies in slots of
       healthy active lanes, and the far end switches only after our ACK, or
       else restarts its countdown
     - ``hard_failure``, Murphi ``lane_map_messages`` with a hard-failed lane
   * - R3
     - ANNOUNCE(lane, 1) decoded in the last data row arrives after the switch
       edge, or the boundary is counted from the decode cycle, so a metaframe
       is destriped on the wrong map
     - serious
     - The countdown starts at 2 or more, each row carries its metaframe
       number, the switch is on the edge that loads the first data row of the
       target metaframe, and ANNOUNCE(0) while unarmed is a protocol error
     - ``announce_cases`` (only good ANNOUNCE in the last data row), Murphi
       ``deskew_pipeline``
   * - R4
     - A core reset at one end after a removal returns that end to eight lanes
       while the far end stripes over seven, every burst fails and nothing
       trips
     - serious
     - The far end states its active mask in each diagnostic word under
       CRC32, the map is taken from two agreeing lanes before deskew after a
       core reset, and a one-sided reset never restores a lane
     - ``announce_cases`` (core reset after a removal, and between arming and
       the switch), ``diag_map`` (core reset between our ACK and the switch),
       ``resets``, Murphi ``lane_map_messages`` with a reset at either end
   * - R5
     - The latest lane's rx_clk stops at the skew tolerance, its status
       freezes as locked, and the other lanes overflow within about four words
       and are blamed one by one
     - serious
     - Stall attribution (an empty active lane while another holds at least T
       words fails hard), no overflow charged while another lane stalls, an
       rx_clk activity monitor in each lane, and T derived with the tolerance
     - ``hard_failure`` (stopped rx_clk on the latest lane at the tolerance),
       ``skew`` (one lane beyond the tolerance)
   * - R6
     - A control word fails CRC24 with its channel bit flipped, the next burst
       is delivered on the wrong channel without an error flag, and its bad
       flow-control bits reach ``tx_peer_xoff``
     - serious
     - On a CRC24 failure the bursts before and after are flagged, the open
       packet is closed with the error flag, the word's flow-control and
       reset-calendar fields are not used, its lane-map field counts only as
       one of two agreeing copies, and occupancy follows the stored sideband
       channel
     - ``protocol_errors`` (a bit error in each field of a control word)
   * - R7
     - Asynchronously reset registers have no ASAP7 scan twin, and with
       synchronous resets ``axi_awready`` stays high while a core reset stops
       cfg_clk, so a write is accepted into logic in reset
     - serious
     - Synchronous resets everywhere, only the reset synchronizers assert
       asynchronously (bypassed in test mode, left out of the chains), and
       every valid and ready output is ANDed after its register with the
       synchronized not-in-reset signal
     - ``axi`` (core reset with each AXI valid or ready high, access on the
       first edge after), ``resets``, the scan shift simulation over every
       chain
   * - R8
     - The locked cell limits are twice the estimates, so the size check
       allows one and a half times that
     - serious
     - None. The limit is a ceiling on synthesis, which settings alone move
       by half. The planned sizes are met through ``EB_DEPTH`` at the first
       synthesis and reported against the estimates
     - Cell counts of the first synthesis in the run records, and the
       README's target table
   * - R9
     - The latest lane is empty for one to three cycles of every row in normal
       operation, so emptiness as a hard failure trips a healthy lane
     - minor
     - A hard failure is a stopped clock, lost lock, or the stall rule of R5
     - ``hard_failure``, ``skew``, ``workload``
   * - R10
     - "72% valid" is not the output valid share: the workload gives 69.1% and
       short packets up to 95.1%
     - minor
     - The output rate is stated as beats a cycle (0.691 for the workload, at
       most 0.951)
     - ``workload`` prints the figures
   * - R11
     - With per-channel watermarks alone, sixteen channels at their watermark
       overflow the shared buffer before any XOFF
     - minor
     - A total-occupancy watermark raises XOFF on every channel, and both
       watermarks are sized for the round trip at 0.951 beats a cycle
     - ``backpressure`` with all channels busy
   * - R12
     - Pops in flight are not counted, so a stopped lane returns a word 28
       entries old, a reflected Gray count wraps at 56 with three bits
       changing, and an asynchronous pointer clear can be sampled half done
     - minor
     - rx_deskew subtracts the pops in flight, the pointers use a symmetric
       Gray code at any depth, and the flush asserts from the reset and waits
       for the write side's report
     - Murphi ``deskew_pipeline``, the partition's white-box check
       (``make lane-unit``: single-bit pointer changes at depths 30 and 16),
       ``resets``
   * - R13
     - The fixed read path was budgeted at 590 ps with 70 ps clock to output,
       but SDFHx1 RVT takes 106 ps alone, over the partition's 150 ps share
     - minor
     - The budget is restated at about 720 ps, the partition's share is
       200 ps at each end, and the port registers are LVT
     - Placed top in the run record Placement of the top (section Placement
       at c80ab2e): the read path from lane 0 meets with 212.1 ps to spare at
       SS. Not covered after clock tree synthesis and routing, which the top
       has not reached
   * - R14
     - The assumed SRAM power adds to the SRAM Liberty's own power (about
       3.0 mW each at full clock), so drop is judged at 6.0 and 4.5 mW rather
       than 3.0 and 1.5
     - minor
     - None. It is kept as a tightening, never an easing, since Liberty power
       alone would fall below the assumed figure when a macro's clock is
       gated. The drop at the assumed power alone may be reported separately
     - Not covered. The signoff ``ir`` check at the top needs a routed
       database, which does not exist yet
   * - R15
     - 52% top utilization left no room for about 1,200 repeaters and 2,400 or
       more SRAM hold buffers
     - minor
     - The outline is set from the placed design with them counted, and the
       short leg is about 110 x 200 um
     - The utilization item of ``make check-floorplan-top`` on the placed
       top (53.6% against 52%, within the check's two points, with repeaters
       and hold buffers counted). CI runs the partition's floorplan check
       only

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Channels 2 and 5 interleave bursts. The control word that opens the
       second burst of a channel-5 packet fails CRC24 with its channel read as
       7. Only the channel-2 packet is closed, and the channel-5 packet is
       later delivered 256 bytes short without an error flag
     - serious
     - On any CRC24 failure every channel with an open packet gets a sticky
       error, delivered on that packet's EOP beat and then cleared
     - ``protocol_errors`` (interleaved channels, failure on the word that
       opens a second burst)
   * - 2
     - While a hard-failed lane makes every CRC24 fail, the far end's XOFF is
       discarded with the failing words, so our transmitter keeps sending and
       overruns the far end's buffer in the healthy direction
     - serious
     - ``tx_peer_xoff`` is all ones after reset and from any CRC24 failure or
       hard lane failure until a control word passes CRC24
     - ``hard_failure``, ``protocol_errors``
   * - 3
     - With 56-byte packets on eight lanes every control word falls in one
       lane slot. If that lane fails hard, no copy of ANNOUNCE is ever seen,
       so the lane is never removed
     - serious
     - A sender with a message pending sends, once per metaframe, a run of
       eight consecutive idle control words, so the message reaches every
       lane slot
     - ``hard_failure`` with 56-byte packets, Murphi ``lane_map_messages``
   * - 4
     - Lanes fail in both directions at once. Each end owes an ANNOUNCE and
       an ACK in one message field, and any fixed priority or word-by-word
       alternation leaves a countdown restarting for ever or defeats the
       two-copy rule
     - serious
     - Messages for the two directions alternate in groups of at least two
       successive control words, and each receiver keeps separate state for
       each direction
     - Murphi ``lane_map_messages`` with removals in both directions,
       ``hard_failure`` (ANNOUNCE and ACK alternating in groups of two)
   * - 5
     - A core reset just before an agreed switch reads the diagnostic masks of
       the metaframe before the switch, sets eight lanes, and never reads the
       mask again, so every burst fails from the switch on
     - serious
     - The diagnostic mask is the mask for the next metaframe, and the
       receiver's map follows the good diagnostic words from each metaframe to
       the next, so the ANNOUNCE and ACK exchange only lets the far end
       commit
     - ``diag_map`` (core reset between the ACK and the switch),
       ``announce_cases``, Murphi ``lane_map_messages``
