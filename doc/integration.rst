=================
Integration notes
=================

Gossau-ILKN is delivered as the hardened top ``ilkn_rx``, with the lane
partition ``ilkn_lane`` placed eight times inside it. These notes give what
the chip around it must provide. Port names, budgets and register behaviour
are in the Gossau-ILKN interface document, and the derived sizes in the
Gossau-ILKN specification.

Placement
=========

The block is an L around the SerDes PLL and control macro, which sits in the
notch. The notch is blocked on every layer inside the block, so the macro and
its routing own it. The long leg follows the SerDes, lane 0 at the far left
and lane 7 beside the corner, and each lane's pins are on the bottom edge
under its partition, in SerDes pin order. The output bus leaves from the top
edge of the short leg. The chip clock, reset, transmitter, AXI4-Lite,
``cfg_phase`` and test ports are on the outer side of the short leg, but for
the partitions' chain outputs ``scan_out[3:0]``, which leave on the bottom edge
in the channel just right of lane 7, below lane 7's chain ends, so that they
meet the chains' 500 ps bound in function mode. Routing over the block is not
available below M8.

SerDes lanes
============

The budget of ``rx_data`` is taken against the mean arrival of rx_clk at the
partition's registers, not at the block's port. That arrival is L = the
top's rx_clk buffer in the strip under the partition plus the partition's own
rx_clk insertion (at most 350 ps from its pin). Both are given for each lane
in the hand-off timing views. The SerDes must therefore launch each bit of
``rx_data`` so that it reaches the block's port between L + 40 ps and
L + 435 ps after the rx_clk edge that it belongs to leaves the port. In
practice the SerDes delays its data against its recovered clock by about L,
or shifts the clock it sends by the same amount.

``rx_data[31]`` is the earliest bit of each 32-bit word. The recovered clock
may stop or glitch at any time: the lane is then reported as failed and
removed, and the other lanes are not disturbed. ``rx_rst_n[i]`` may be
asserted at any time and is typically held while the SerDes lane is not yet
locked.

Lane skew between the lanes' recovered data, as it reaches the block, must
stay within the skew tolerance of the specification. A skew beyond the
tolerance but below half a metaframe makes the latest lane fail hard or the
alignment start again, and the outcome of a larger skew is not specified.

Transmitter
===========

The block is the receive side of the port. Our transmitter, and the far end's,
must follow these rules, which the lane-map protocol depends on.

* Framing: metaframes of the configured length on every lane, with sync,
  scrambler-state, skip and diagnostic words at their positions and no other
  skip words. All lanes are sent from one clock.
* The diagnostic word of each lane carries the mask of active lanes for the
  next metaframe, under CRC32, and the lane_ok and link_ok bits. Our
  transmitter takes these bits from ``tx_lane_status[i]`` and ``tx_link_up``.
* A lane outside the mask still carries framing words, and idle control words
  in its data positions, so that it stays locked at the far end.
* Bursts: non-final bursts are exactly 32 data words. From one burst control
  word to the next there are at least four words (32 bytes, the BurstShort of
  the Interlaken Protocol Definition), so a final burst of one or two words is
  followed by idle control words. Every control word
  carries the current XOFF of all 16 channels, taken by our transmitter from
  ``tx_local_xoff``. Our transmitter obeys ``tx_peer_xoff``, and stops sending
  new bursts of a channel within the allowance of the watermark derivation
  (64 core_clk cycles from the port to the lanes).
* Requests: while ``tx_map_req`` is 1, send REQ(``tx_map_lane``) in every
  control word. While ``tx_map_ack`` is 1, send ACK(``tx_map_lane``).
* Announcements: when ``tx_peer_map_req`` asks to stop using a lane, send
  ANNOUNCE(lane, countdown) in every control word, with a countdown of at
  least 2 that falls by one at each metaframe boundary. Stripe over the
  remaining lanes from the target metaframe only if ``tx_peer_map_ack`` named
  that lane before the countdown reached 1, and otherwise restart the
  countdown. Keep a held ACK for the same lane when the countdown restarts,
  so that it commits the restarted countdown at its next boundary. Send no
  ANNOUNCE in the target metaframe. State the new mask in the diagnostic
  words of the metaframe before the target.
* Alternation: when an ANNOUNCE and a REQ or ACK are due together, send them
  alternately in groups of at least two successive control words.
* Idle run: while any message is due, send once in each metaframe a run of
  eight consecutive idle control words, so that the message reaches every
  lane slot whatever the packet lengths.
* A removed lane comes back only at a link retrain, when the transmitter
  states it again in its mask.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Clock
     - Requirement
   * - ``core_clk``
     - 1.0625 GHz from the chip clock tree. The block's own tree has an
       insertion delay of up to 595 ps from the port, which the chip tree
       balances against.
   * - ``rx_clk[7:0]``
     - Recovered clocks of 805.664 MHz within 200 ppm, asynchronous to every
       other clock and to one another.
   * - ``scan_clk``
     - 100 MHz from the tester, used in shift mode only.

cfg_clk is generated inside the block, as core_clk divided by two, and is not
a port. The AXI4-Lite master runs on core_clk and acts only on the edges that
end a cycle with ``cfg_phase`` at 1, both when it drives the AXI4-Lite inputs
and when it samples the outputs. The AXI4-Lite paths are timed in the block
against cfg_clk, so the chip constrains them as two-cycle paths of core_clk
that start and end on those edges.

Resets
======

``core_rst_n`` and ``rx_rst_n[i]`` are asynchronous, active low, and are
synchronized inside the block. Each must be held low for at least its minimum
length in the specification, and may rise at any time. The block leaves reset
a fixed number of edges later, as the specification states, and brings the
link up by itself when CONTROL.link_enable is 1.

A core reset aborts an AXI4-Lite transaction in progress: its response is
withdrawn and never returns. The master must be reset with the block or time
out such a transaction. A core reset also empties the receive buffer, so the
packet under way on the output bus is cut without an EOP beat, and the
consumer must reset its packet state with the block.

In shift mode ``test_mode`` and ``scan_en`` are 1, every clock domain runs on
scan_clk, and the reset synchronizers are bypassed.

Hand-off views
==============

``make`` builds, for ``ilkn_rx`` and for ``ilkn_lane``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout, with the SRAM macros and the partitions referenced by name
   * - LEF
     - Abstract with pins, obstructions and supply pins (M7 straps at the top,
       M6 in the partition)
   * - Liberty
     - Timing model of each level for each corner, SS 0.63 V 100 C, TT and FF
       (``ilkn_rx_slow.lib``, ``ilkn_rx_typical.lib``, ``ilkn_rx_fast.lib``
       and the same for ``ilkn_lane``)
   * - Netlist
     - Verilog netlist after scan insertion and routing
   * - SPEF
     - Extracted parasitics, one file for each level. The ASAP7 extraction
       rules have a single RC corner, so the same file serves SS and FF
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes

Timing figures that rest on the SRAM views are estimates, because the SRAM
Liberty is typical only and is derated by 10% in the constraints.

Scan chains
===========

The top has eight chains. Chains 0 to 3 (``scan_in[3:0]`` to
``scan_out[3:0]``) run through the partitions, lane 0 to lane 7, joined
through the channels between them. Chains 4 to 7 run through the top's own
logic. A lockup latch is placed wherever a chain passes from one clock tree to
another. The reset synchronizers, two flops per clock domain, are not in any
chain, because they reset asynchronously and are bypassed by ``test_mode``.
Chain lengths are given in the run records of the placed design.
