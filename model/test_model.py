import os
import random
import unittest
from unittest import mock

from model.ilkn import rx as rx_module
from model.ilkn.cli import format_beat, read_rx_data
from model.ilkn.crc import CRC24_POLY, Crc24, Crc32, crc24_words, shift_bits
from model.ilkn.rx import Decoder, LaneReceiver, Receiver, StreamWord, beats_to_packets
from model.ilkn.scrambler import STATE_MASK, keystream
from model.ilkn.tx import Packet, Removal, Transmitter, metaframes_needed, random_packets
from model.ilkn.words import (
    ControlWord, HEADER_CONTROL, MESSAGE_ACK, MESSAGE_ANNOUNCE, MESSAGE_NONE, MESSAGE_REQ, SKIP, SYNC, eop_format,
    message,
)

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CHECK_INPUT = b"123456789"
SKEW = [0, 5, 67 + 20, 33, 2 * 67, 7, 67 + 1, 3 * 67 + 50]


def reflect(value, width):
    return int(format(value, "0%db" % width)[::-1], 2)


def crc32c_bytewise(data):
    table = []
    for index in range(256):
        register = index
        for _ in range(8):
            register = (register >> 1) ^ (0x82F63B78 if register & 1 else 0)
        table.append(register)
    register = 0xFFFFFFFF
    for byte in data:
        register = (register >> 8) ^ table[(register ^ byte) & 0xFF]
    return register ^ 0xFFFFFFFF


def msb_first_bytewise(data, poly, width, init, xorout):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    table = []
    for index in range(256):
        register = index << (width - 8)
        for _ in range(8):
            register = ((register << 1) ^ poly if register & top else register << 1) & mask
        table.append(register)
    register = init
    for byte in data:
        register = ((register << 8) & mask) ^ table[((register >> (width - 8)) ^ byte) & 0xFF]
    return register ^ xorout


def serial(data, poly, width, init, xorout, reflected=False):
    register = init
    for byte in data:
        register = shift_bits(register, reflect(byte, 8) if reflected else byte, 8, poly, width)
    if reflected:
        register = reflect(register, width)
    return register ^ xorout


def expected_packets(packets):
    # an end of packet with error carries no byte count, so the last word counts eight bytes
    result = []
    for packet in packets:
        data = packet.data
        if packet.error:
            data = data + bytes(-len(data) % 8)
        result.append((packet.channel, data, packet.error))
    return sorted(result)


def per_channel(packets):
    channels = {}
    for channel, data, error in packets:
        channels.setdefault(channel, []).append((data, error))
    return channels


def flip_wire_bit(rows, lane, index, bit):
    # payload bit of word index of a lane, found in rx_data through the lane's skew
    position = index * 67 + 67 - 1 - bit + SKEW[lane]
    cycle = position // 32
    rows[cycle][lane] ^= 1 << (31 - position % 32)


def run_link(packets, metaframe=256, removals=(), interleave=2, failed=None, skew=SKEW):
    active = 8 - len(removals)
    count = metaframes_needed(packets, metaframe, active) + 9
    transmitter = Transmitter(packets, metaframe, removals=removals, interleave=interleave,
                              metaframes=count, first_metaframe=6)
    rows = transmitter.rx_data(0, skew_bits=skew)
    receiver = Receiver(metaframe, failed=failed)
    beats = receiver.run(rows)
    return transmitter, receiver, beats


class CrcTest(unittest.TestCase):
    def test_crc32c_check_value(self):
        self.assertEqual(crc32c_bytewise(CHECK_INPUT), 0xE3069283)
        self.assertEqual(serial(CHECK_INPUT, 0x1EDC6F41, 32, 0xFFFFFFFF, 0xFFFFFFFF, reflected=True), 0xE3069283)

    def test_crc32_msb_first_matches_bytewise(self):
        crc = Crc32()
        crc.update(int.from_bytes(CHECK_INPUT, "big"), 72)
        self.assertEqual(crc.value(), msb_first_bytewise(CHECK_INPUT, 0x1EDC6F41, 32, 0xFFFFFFFF, 0xFFFFFFFF))

    def test_crc24_engine_check_values(self):
        self.assertEqual(serial(CHECK_INPUT, 0x864CFB, 24, 0xB704CE, 0), 0x21CF02)
        self.assertEqual(serial(CHECK_INPUT, 0x328B63, 24, 0xFFFFFF, 0xFFFFFF), 0xB4F3E6)
        self.assertEqual(serial(CHECK_INPUT, CRC24_POLY, 24, 0xFFFFFF, 0xFFFFFF),
                         msb_first_bytewise(CHECK_INPUT, CRC24_POLY, 24, 0xFFFFFF, 0xFFFFFF))

    def test_crc24_of_words_matches_bytewise(self):
        words = [0x0123456789ABCDEF, ControlWord(burst=1, sop=1, channel=9).pack()]
        data = b"".join(word.to_bytes(8, "big") for word in words)
        self.assertEqual(crc24_words(words), msb_first_bytewise(data, CRC24_POLY, 24, 0xFFFFFF, 0xFFFFFF))

    def test_single_bit_flip_caught(self):
        generator = random.Random(5)
        words = [generator.getrandbits(64) for _ in range(3)]
        good = crc24_words(words)
        for bit in range(192):
            flipped = list(words)
            flipped[bit // 64] ^= 1 << (bit % 64)
            self.assertNotEqual(crc24_words(flipped), good)

        blocks = [(generator.getrandbits(2) << 64) | generator.getrandbits(64) for _ in range(3)]

        def crc32(values):
            crc = Crc32()
            for value in values:
                crc.update(value)
            return crc.value()

        good = crc32(blocks)
        for bit in range(198):
            flipped = list(blocks)
            flipped[bit // 66] ^= 1 << (bit % 66)
            self.assertNotEqual(crc32(flipped), good)

    def test_case_file_values(self):
        with open(os.path.join(CASES, "crc_check.txt")) as handle:
            lines = [line.split() for line in handle if not line.startswith("#")]
        self.assertTrue(lines)
        for kind, bits, message, value, _ in lines:
            register = shift_bits(0xFFFFFF if kind == "crc24" else 0xFFFFFFFF, int(message, 16), int(bits),
                                  CRC24_POLY if kind == "crc24" else 0x1EDC6F41, 24 if kind == "crc24" else 32)
            expected = register ^ (0xFFFFFF if kind == "crc24" else 0xFFFFFFFF)
            self.assertEqual(expected, int(value, 16), kind)


class ScramblerTest(unittest.TestCase):
    def test_recurrence(self):
        state = 0x2AAAAAAAAAAAAAA & STATE_MASK
        key, _ = keystream(state)
        history = [(state >> (57 - i)) & 1 for i in range(58)]
        for _ in range(64):
            history.append(history[-58] ^ history[-39])
        self.assertEqual(key, int("".join(str(bit) for bit in history[58:]), 2))


class LinkTest(unittest.TestCase):
    def check_delivery(self, packets, beats, tolerate_first_error=True):
        sent = per_channel([(packet.channel, packet.data, packet.error) for packet in packets])
        received = per_channel(beats_to_packets(beats))
        for channel, got in received.items():
            if tolerate_first_error and got and got[0][1] and got[0] not in sent[channel]:
                got = got[1:]
            if not got:
                continue
            first = sent[channel].index(got[0])
            self.assertEqual(got, sent[channel][first:], "channel %d" % channel)

    def test_transmit_then_receive(self):
        packets = random_packets(120, 7, error_rate=0.05)
        transmitter, receiver, beats = run_link(packets)
        self.assertEqual(sorted(beats_to_packets(beats)), expected_packets(packets))
        self.assertEqual(receiver.decoder.crc24_errors, 0)
        for lane in receiver.lane_receivers:
            self.assertEqual(lane.crc32_errors, 0)

    def test_beats_never_mix_packets(self):
        packets = random_packets(60, 11, minimum=33, maximum=40)
        _, _, beats = run_link(packets, interleave=3)
        open_channels = set()
        for beat in beats:
            if beat.sop:
                self.assertNotIn(beat.channel, open_channels)
                open_channels.add(beat.channel)
            self.assertIn(beat.channel, open_channels)
            if beat.eop:
                open_channels.remove(beat.channel)
            else:
                self.assertEqual(beat.empty, 0)
        self.assertEqual(len(beats_to_packets(beats)), 60)

    def test_lane_removal_loses_nothing(self):
        packets = random_packets(200, 3)
        removal = Removal(lane=5, announce_metaframe=7, countdown=3)
        transmitter, receiver, beats = run_link(packets, removals=[removal])
        maps = [event for event in receiver.events if event[0] == "lane_map"]
        self.assertEqual(maps[-1][2], 0xDF)
        self.assertEqual(sorted(beats_to_packets(beats)), expected_packets(packets))
        self.assertFalse([event for event in receiver.events if event[0] in ("protocol_error", "crc24_error")])

    def test_late_ack_restarts_countdown(self):
        packets = random_packets(150, 4)
        removal = Removal(lane=2, announce_metaframe=7, countdown=2, ack_metaframe=9)
        transmitter, receiver, beats = run_link(packets, removals=[removal])
        self.assertEqual(transmitter.plan.masks[10], 0xFF)
        self.assertEqual(transmitter.plan.masks[11], 0xFB)
        self.assertEqual(sorted(beats_to_packets(beats)), expected_packets(packets))

    def test_control_word_error_flags_neighbours(self):
        packets = [Packet(channel, bytes([channel]) * 700) for channel in range(4)]
        transmitter = Transmitter(packets, 256, interleave=4, metaframes=9, first_metaframe=6)
        rows = transmitter.rx_data(0, skew_bits=SKEW)
        lane_words = transmitter.lane_words

        # flip channel bit 0 of a channel-2 burst control word on the wire, so its burst lands on channel 3
        for lane in range(8):
            hits = [index for index, word in enumerate(lane_words[lane])
                    if word.metaframe == 6 and word.position > 2 and word.header == HEADER_CONTROL
                    and (word.plain >> 62) & 3 == 3 and ControlWord.unpack(word.plain).channel == 2
                    and ControlWord.unpack(word.plain).sop == 0]
            if hits:
                break
        bit = hits[0] * 67 + 67 - 1 - 32 + SKEW[lane]
        for cycle, row in enumerate(rows):
            if cycle * 32 <= bit < cycle * 32 + 32:
                row[lane] ^= 1 << (31 - (bit - cycle * 32))
        receiver = Receiver(256)
        beats = receiver.run(rows)
        self.assertEqual(receiver.decoder.crc24_errors, 1)
        received = beats_to_packets(beats)
        summary = [(channel, len(data), error) for channel, data, error in received]
        self.assertEqual(summary, [(0, 700, False), (1, 704, True), (3, 700, True), (3, 188, True)])
        self.assertIn(("peer_xoff", 0xFFFF), receiver.events)

    def test_crc24_errors_count_groups_of_four(self):
        packets = random_packets(150, 13, minimum=33, maximum=40)
        transmitter = Transmitter(packets, 256, interleave=3, metaframes=9, first_metaframe=6)
        rows = transmitter.rx_data(0, skew_bits=SKEW)
        lane_words = transmitter.lane_words

        # a data row with two control words in lanes 0 to 3 and one in lanes 4 to 7
        def control_lanes(index):
            return [lane for lane in range(8) if lane_words[lane][index].header == HEADER_CONTROL]

        for index in range(6 * 256 + 3, 7 * 256 - 1):
            lanes = control_lanes(index)
            lower = [lane for lane in lanes if lane < 4]
            upper = [lane for lane in lanes if lane >= 4]
            if len(lower) >= 2 and upper:
                break
        else:
            self.fail("no data row with control words in both groups")
        for lane in lower[:2] + upper[:1]:
            flip_wire_bit(rows, lane, index, 0)

        receiver = Receiver(256)
        receiver.run(rows)
        self.assertEqual(len([event for event in receiver.events if event[0] == "crc24_error"]), 3)
        self.assertEqual(receiver.decoder.crc24_errors, 2)

    def test_hard_failed_lane_marks_packets(self):
        packets = random_packets(80, 9)
        transmitter = Transmitter(packets, 256, metaframes=11, first_metaframe=6)
        rows = transmitter.rx_data(0, skew_bits=SKEW)
        receiver = Receiver(256, failed={4: 300})
        beats = receiver.run(rows)
        received = beats_to_packets(beats)
        self.assertTrue(any(error for _, _, error in received))
        self.assertGreater(receiver.decoder.crc24_errors, 0)

    def test_broken_descrambler_fails(self):
        def wrong_tap(state):
            key = 0
            for _ in range(64):
                out = ((state >> 57) ^ (state >> 37)) & 1
                key = (key << 1) | out
                state = ((state << 1) | out) & STATE_MASK
            return key, state

        packets = random_packets(40, 2)
        with mock.patch.object(rx_module, "keystream", wrong_tap):
            _, receiver, beats = run_link(packets)
        self.assertNotEqual(sorted(beats_to_packets(beats)),
                            sorted((packet.channel, packet.data, packet.error) for packet in packets))
        self.assertGreater(sum(lane.crc32_errors for lane in receiver.lane_receivers), 0)


class FrameLockTest(unittest.TestCase):
    METAFRAME = 64

    def run_lane(self, corrupt=()):
        # lane 0 alone, with payload bit 40 flipped on the wire in each (metaframe, position) given
        transmitter = Transmitter([], self.METAFRAME, metaframes=24)
        for metaframe, position in corrupt:
            transmitter.lane_words[0][metaframe * self.METAFRAME + position].block ^= 1 << 40
        receiver = LaneReceiver(self.METAFRAME)
        receiver.run([row[0] for row in transmitter.rx_data(0)])
        return receiver

    def cycle(self, metaframe, position=0):
        # the cycle that holds the last bit of the word
        return (67 * (metaframe * self.METAFRAME + position) + 66) // 32

    def events(self, receiver, kind):
        return [event[1] for event in receiver.events if event[0] == kind]

    def syncs_after_block_lock(self, receiver):
        block_lock = self.events(receiver, "block_lock")[0]
        return [metaframe for metaframe in range(24) if self.cycle(metaframe) > block_lock]

    def test_lock_on_fourth_sync(self):
        receiver = self.run_lane()
        seen = self.syncs_after_block_lock(receiver)
        self.assertEqual(self.events(receiver, "frame_lock"), [self.cycle(seen[3])])
        self.assertEqual(receiver.words[0].cycle, self.cycle(seen[3]))
        self.assertEqual(receiver.words[0].position, 0)

    def test_missing_sync_restarts_the_count(self):
        seen = self.syncs_after_block_lock(self.run_lane())
        receiver = self.run_lane(corrupt=[(seen[1], 0)])
        self.assertEqual(self.events(receiver, "frame_lock"), [self.cycle(seen[5])])

    def test_three_state_mismatches_lose_lock(self):
        locked = self.syncs_after_block_lock(self.run_lane())[3]

        # one bad state word disagrees, and so does the next good one, which is two in a row
        receiver = self.run_lane(corrupt=[(locked + 1, 1)])
        self.assertEqual(receiver.state_errors, 2)
        self.assertFalse(self.events(receiver, "frame_lock_lost"))

        receiver = self.run_lane(corrupt=[(locked + 1, 1), (locked + 2, 1)])
        self.assertEqual(self.events(receiver, "frame_lock_lost"), [self.cycle(locked + 3, 1)])
        self.assertEqual(self.events(receiver, "frame_lock"), [self.cycle(locked), self.cycle(locked + 7)])


class Stream:
    def __init__(self):
        self.words = []
        self.crc = Crc24()
        self.mf_number = 0
        self.control()

    def data(self, count, fill):
        for index in range(count):
            payload = (fill << 56) | index
            self.crc.update(payload)
            self.words.append(StreamWord(0, payload, 0, 0, True, self.mf_number))
        return self

    def boundary(self):
        self.mf_number += 1
        return self

    def control(self, bad=False, **fields):
        word = ControlWord(**fields)
        self.crc.update(word.pack())
        word.crc = self.crc.value() ^ int(bad)
        self.crc = Crc24()
        self.words.append(StreamWord(1, word.pack(), 0, 0, True, self.mf_number))
        return self

    def framing(self, payload):
        self.crc = Crc24()
        self.words.append(StreamWord(1, payload, 0, 0, True, self.mf_number))
        return self

    def beats(self):
        receiver = Receiver(64)
        receiver.mask = 0xFF
        decoder = Decoder(receiver)
        self.decoder = decoder
        for word in self.words:
            if word is None:
                decoder.break_stream()
            else:
                decoder.word(word)
        return [(beat.sop, beat.eop, beat.empty, beat.channel, beat.error) for beat in decoder.beats]


OPEN_8_BEATS = [(1, 0, 0, 3, 0)] + [(0, 0, 0, 3, 0)] * 7
LAST_BYTE = eop_format(8)


class PackerTest(unittest.TestCase):
    def test_sop_on_open_channel_closes_packet(self):
        stream = Stream().control(burst=1, sop=1, channel=3).data(32, 0x31)
        stream.control(burst=1, sop=1, channel=3).data(2, 0x32).control(eop=LAST_BYTE)
        self.assertEqual(stream.beats(), OPEN_8_BEATS + [(0, 1, 31, 3, 1), (1, 1, 16, 3, 0)])

        # the reopening word failed CRC24, so the new packet carries the sticky error
        stream = Stream().control(burst=1, sop=1, channel=3).data(32, 0x31)
        stream.control(burst=1, sop=1, channel=5).data(2, 0x51)
        stream.control(bad=True, burst=1, sop=1, channel=3, eop=LAST_BYTE).data(2, 0x32).control(eop=LAST_BYTE)
        self.assertEqual(stream.beats(), OPEN_8_BEATS + [(1, 1, 16, 5, 1), (0, 1, 31, 3, 1), (1, 1, 16, 3, 1)])

        stream = Stream().control(burst=1, sop=1, channel=3).data(32, 0x31)
        stream.control(burst=1, sop=1, channel=0x13).data(2, 0x32).control(eop=LAST_BYTE)
        self.assertEqual(stream.beats(), OPEN_8_BEATS + [(0, 1, 31, 3, 1), (1, 1, 16, 3, 1)])

    def test_channel_above_15_kept_under_low_bits(self):
        stream = Stream().control(burst=1, sop=1, channel=0x2B).data(32, 0x2B)
        stream.control(burst=1, channel=0x1B).data(3, 0x1B).control(eop=eop_format(5))
        stream.control(burst=1, sop=1, channel=11).data(4, 0x0B).control(eop=LAST_BYTE)
        expected = [(1, 0, 0, 11, 0)] + [(0, 0, 0, 11, 0)] * 7 + [(0, 1, 11, 11, 1), (1, 1, 0, 11, 0)]
        self.assertEqual(stream.beats(), expected)

    def test_failed_control_word_closes_burst_before_it(self):
        # reads idle with no EOP, yet closes the packet and opens nothing after it
        stream = Stream().control(burst=1, sop=1, channel=1).data(6, 0x11).control(bad=True)
        stream.control(burst=1, sop=1, channel=0).data(4, 0x01).control(eop=LAST_BYTE)
        self.assertEqual(stream.beats(), [(1, 0, 0, 1, 0), (0, 1, 16, 1, 1), (1, 1, 0, 0, 0)])

        # an EOP field of three valid bytes is not used, so the empty count is in whole words
        stream = Stream().control(burst=1, sop=1, channel=2).data(5, 0x21).control(bad=True, eop=eop_format(3))
        self.assertEqual(stream.beats(), [(1, 0, 0, 2, 0), (0, 1, 24, 2, 1)])

        # a burst with no data word left ends in a one-byte beat
        stream = Stream().control(burst=1, sop=1, channel=3).data(32, 0x31)
        stream.control(burst=1, channel=3).control(bad=True)
        self.assertEqual(stream.beats(), OPEN_8_BEATS + [(0, 1, 31, 3, 1)])

    def test_framing_word_in_stream_slot_is_a_failed_control_word(self):
        # a skip word reads as idle, so the burst before it ends and nothing opens
        stream = Stream().control(burst=1, sop=1, channel=1).data(6, 0x11).framing(SKIP)
        stream.control(burst=1, sop=1, channel=0).data(4, 0x01).control(eop=LAST_BYTE)
        self.assertEqual(stream.beats(), [(1, 0, 0, 1, 0), (0, 1, 16, 1, 1), (1, 1, 0, 0, 0)])
        self.assertEqual(stream.decoder.crc24_errors, 1)
        self.assertFalse([event for event in stream.decoder.receiver.events if event[0] == "protocol_error"])

        # a sync word reads as a burst with SOP on channel 0xF6, taken under channel 6 with the error
        stream = Stream().control(burst=1, sop=1, channel=1).data(6, 0x11).framing(SYNC)
        stream.data(3, 0x61).control(eop=LAST_BYTE)
        self.assertEqual(stream.beats(), [(1, 0, 0, 1, 0), (0, 1, 16, 1, 1), (1, 1, 8, 6, 1)])
        self.assertEqual(stream.decoder.crc24_errors, 1)
        events = stream.decoder.receiver.events
        self.assertIn(("peer_xoff", 0xFFFF), events)
        self.assertFalse([event for event in events if event[0] in ("protocol_error", "peer_map")])

    def test_realignment_fails_next_control_word(self):
        # the gap ends on a control word, so the span of the word after it is whole, yet it fails
        stream = Stream().control(burst=1, sop=1, channel=1).data(32, 0x11)
        stream.control(burst=1, sop=1, channel=2)
        gap = len(stream.words)
        stream.data(32, 0x21).control(burst=1, channel=1).data(32, 0x12)
        stream.control(burst=1, channel=2, eop=LAST_BYTE)
        stream.words[gap:] = [None]
        stream.data(10, 0x22).control(eop=LAST_BYTE)
        stream.control(burst=1, sop=1, channel=1).data(2, 0x13).control(eop=LAST_BYTE)
        expected = [(1, 0, 0, 1, 0)] + [(0, 0, 0, 1, 0)] * 7
        expected += [(1, 0, 0, 2, 0), (0, 0, 0, 2, 0), (0, 1, 16, 2, 1), (0, 1, 31, 1, 1), (1, 1, 16, 1, 0)]
        self.assertEqual(stream.beats(), expected)


REQ_5 = message(MESSAGE_REQ, 5)
ACK_2 = message(MESSAGE_ACK, 2)
ANNOUNCE_6 = message(MESSAGE_ANNOUNCE, 6, 3)


class PeerMessageTest(unittest.TestCase):
    def events(self, stream, kind):
        stream.beats()
        return [event[1:] for event in stream.decoder.receiver.events if event[0] == kind]

    def test_req_and_ack_taken_from_two_agreeing_copies(self):
        # one failed copy is not enough, and a second one agrees with the first
        stream = Stream().control(bad=True, message=REQ_5)
        self.assertEqual(self.events(stream, "peer_map"), [])
        stream.control(bad=True, message=REQ_5)
        self.assertEqual(self.events(stream, "peer_map"), [(MESSAGE_REQ, 5)])

        # the copy before is the last control word whatever its CRC24, here a failed REQ
        stream = Stream().control(bad=True, message=ACK_2).control(bad=True, message=REQ_5)
        stream.control(bad=True, message=ACK_2)
        self.assertEqual(self.events(stream, "peer_map"), [])
        stream.control(bad=True, message=ACK_2)
        self.assertEqual(self.events(stream, "peer_map"), [(MESSAGE_ACK, 2)])

        # unlike ANNOUNCE copies, REQ and ACK copies may lie in two metaframes
        stream = Stream().control(bad=True, message=ACK_2).boundary().control(bad=True, message=ACK_2)
        self.assertEqual(self.events(stream, "peer_map"), [(MESSAGE_ACK, 2)])
        stream = Stream().control(bad=True, message=ANNOUNCE_6).boundary().control(bad=True, message=ANNOUNCE_6)
        self.assertEqual(self.events(stream, "armed"), [])
        stream.control(bad=True, message=ANNOUNCE_6)
        self.assertEqual(self.events(stream, "armed"), [(1, 6, 4)])

        # a realignment keeps the REQ copy and drops the ANNOUNCE copy
        stream = Stream().control(bad=True, message=REQ_5)
        stream.words.append(None)
        stream.control(message=REQ_5)
        self.assertEqual(self.events(stream, "peer_map"), [(MESSAGE_REQ, 5)])
        stream = Stream().control(bad=True, message=ANNOUNCE_6)
        stream.words.append(None)
        stream.control(message=ANNOUNCE_6)
        self.assertEqual(self.events(stream, "armed"), [])

    def test_first_control_word_checked_as_usual(self):
        # the lanes were aligned just after a control word, so the first one passes and is used
        stream = Stream().control(burst=1, sop=1, channel=3, xoff=0x00F0, message=REQ_5)
        del stream.words[0]
        self.assertEqual(self.events(stream, "peer_xoff"), [(0x00F0,)])
        self.assertEqual(self.events(stream, "peer_map"), [(MESSAGE_REQ, 5)])
        stream = Stream().control(message=ANNOUNCE_6)
        del stream.words[0]
        self.assertEqual(self.events(stream, "armed"), [(0, 6, 3)])

        # aligned inside a burst, the first span is cut and the word is a failed control word
        stream = Stream().data(8, 0x71).control(burst=1, sop=1, channel=3, xoff=0x0F0F, message=REQ_5)
        del stream.words[:4]
        stream.data(4, 0x31).control(eop=LAST_BYTE)
        self.assertEqual(stream.beats(), [(1, 1, 0, 3, 1)])
        self.assertEqual(stream.decoder.crc24_errors, 1)
        events = [event for event in stream.decoder.receiver.events
                  if event[0] in ("peer_xoff", "peer_map", "protocol_error")]
        self.assertEqual(events, [("peer_xoff", 0)])

    def test_peer_lane_kept_after_none(self):
        stream = Stream().control(message=REQ_5).control(message=message(MESSAGE_NONE))
        self.assertEqual(self.events(stream, "peer_map"), [(MESSAGE_REQ, 5), (MESSAGE_NONE, 5)])

        # 16 words that pass CRC24 without REQ or ACK end the ACK too
        stream = Stream().control(message=ACK_2)
        for _ in range(15):
            stream.control(message=ANNOUNCE_6)
        self.assertEqual(self.events(stream, "peer_map"), [(MESSAGE_ACK, 2)])
        stream.control(message=ANNOUNCE_6)
        self.assertEqual(self.events(stream, "peer_map"), [(MESSAGE_ACK, 2), (MESSAGE_NONE, 2)])


def run_small_link(packets, **options):
    metaframe = 64
    count = metaframes_needed(packets, metaframe, 6) + 11
    transmitter = Transmitter(packets, metaframe, interleave=2, metaframes=count, first_metaframe=6, **options)
    rows = transmitter.rx_data(0, skew_bits=[0, 12, 67, 3, 40, 2 * 67 + 9, 0, 1])
    receiver = Receiver(metaframe)
    beats = receiver.run(rows)
    return transmitter, receiver, beats


class LaneMapTest(unittest.TestCase):
    def events(self, receiver, *kinds):
        return [event for event in receiver.events if event[0] in kinds]

    def test_mask_drop_switches_without_announce(self):
        packets = random_packets(50, 21, maximum=300)
        _, receiver, beats = run_small_link(packets, mask_changes={8: 0xDF})
        self.assertEqual([event[2] for event in self.events(receiver, "lane_map")], [0xFF, 0xDF])
        self.assertEqual(sorted(beats_to_packets(beats)), expected_packets(packets))
        self.assertFalse(self.events(receiver, "protocol_error", "crc24_error", "link_down", "armed"))

    def test_announce_only_arms(self):
        # the far end never holds our ACK in time, so it restarts its countdown and keeps eight lanes
        packets = random_packets(50, 22, maximum=300)
        removal = Removal(lane=2, announce_metaframe=7, countdown=2, ack_metaframe=1000)
        _, receiver, beats = run_small_link(packets, removals=[removal])
        self.assertGreater(len({event[3] for event in self.events(receiver, "armed")}), 2)
        self.assertEqual([event[2] for event in self.events(receiver, "lane_map")], [0xFF])
        self.assertEqual(sorted(beats_to_packets(beats)), expected_packets(packets))
        self.assertFalse(self.events(receiver, "protocol_error", "crc24_error", "link_down"))

    def test_bad_diagnostic_metaframe_brings_link_down(self):
        cases = [
            ("mask drops more than one lane", {"mask_changes": {8: 0xDB}}, 0xDB),
            ("mask restores a lane", {"initial_mask": 0x7F, "mask_changes": {8: 0xFF}}, 0xFF),
            ("diagnostic masks disagree", {"stated_masks": {(7, 6): 0xBF}}, 0xFF),
            ("no good diagnostic word", {"bad_diagnostics": [(7, lane) for lane in range(8)]}, 0xFF),
        ]
        packets = random_packets(120, 23, maximum=300)
        for reason, options, mask in cases:
            with self.subTest(reason):
                _, receiver, beats = run_small_link(packets, **options)
                down = self.events(receiver, "link_down")
                self.assertEqual([event[2] for event in down], [reason])
                maps = self.events(receiver, "lane_map")
                self.assertEqual(maps[-1][2], mask)
                # the first control word after the realignment fails, and no later one
                later = receiver.events[receiver.events.index(maps[-1]):]
                self.assertEqual([event[0] for event in later].count("crc24_error"), 1)

                # packets across the gap are lost or flagged, and every later one arrives whole
                received = beats_to_packets(beats)
                sent = expected_packets(packets)
                self.assertTrue(all(packet in sent for packet in received if not packet[2]))
                self.assertTrue(all(packet in received for packet in expected_packets(packets[-8:])))


class CaseFileTest(unittest.TestCase):
    def receive_case(self, name, metaframe):
        with open(os.path.join(CASES, name + "_rx_data.txt")) as handle:
            rows = read_rx_data(handle)
        receiver = Receiver(metaframe)
        beats = receiver.run(rows)
        with open(os.path.join(CASES, name + "_beats.txt")) as handle:
            expected = [line.strip() for line in handle if not line.startswith("#")]
        return receiver, [format_beat(beat) for beat in beats], expected

    def test_mf256_case(self):
        receiver, beats, expected = self.receive_case("mf256", 256)
        self.assertTrue(expected)
        self.assertEqual(beats, expected)
        with open(os.path.join(CASES, "mf256_lane_words.txt")) as handle:
            lines = [line.split() for line in handle if not line.startswith("#")]
        for position, *words in lines:
            for lane, word in enumerate(words):
                self.assertEqual(receiver.lane_receivers[lane].words[int(position)].eb_word(), int(word, 16))

    def test_lane_removal_case(self):
        receiver, beats, expected = self.receive_case("lane_removal", 64)
        self.assertTrue(expected)
        self.assertEqual(beats, expected)
        self.assertEqual([event for event in receiver.events if event[0] == "lane_map"][-1][2], 0xF7)


if __name__ == "__main__":
    unittest.main()
