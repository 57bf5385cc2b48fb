from dataclasses import dataclass, field

from .crc import Crc24, Crc32
from .scrambler import STATE_MASK, keystream
from .words import (
    ControlWord, DIAG_TYPE, EOP_ERROR, EOP_NONE, FIRST_DATA_POSITION, HEADER_CONTROL,
    MESSAGE_ACK, MESSAGE_ANNOUNCE, MESSAGE_NONE, MESSAGE_REQ, PAYLOAD_MASK, POSITION_STATE,
    POSITION_SYNC, STATE_TYPE, SYNC, crc32_view, diag_fields, message_fields,
)

LOCK_BLOCKS = 64
LOCK_WINDOW = 64
LOCK_WINDOW_ERRORS = 16
SYNC_LOCK = 4
SYNC_MISSES = 4
STATE_MISMATCHES = 3
BURST_WORDS = 32
PEER_MESSAGE_HOLD = 16
ALL_XOFF = 0xFFFF


@dataclass
class LaneWord:
    cycle: int
    position: int
    header: int
    payload: int
    crc_ok: bool = False

    @property
    def control(self):
        return int(self.header == HEADER_CONTROL)

    def eb_word(self):
        return (self.control << 64) | self.payload


class LaneReceiver:
    def __init__(self, metaframe=256):
        self.metaframe = metaframe
        self.words = []
        self.events = []
        self.header_errors = 0
        self.crc32_errors = 0
        self.state_errors = 0
        self.diag_mask = None

    def run(self, rx_words):
        bits = "".join(format(word, "032b") for word in rx_words)
        length = self.metaframe
        point = 0
        block_locked = False
        tracking = False
        frame_locked = False
        valid_run = 0
        window = 0
        window_errors = 0
        position = 0
        syncs = 0
        misses = 0
        mismatches = 0
        state = 0
        crc = Crc32()

        while point + 67 <= len(bits):
            block = int(bits[point:point + 67], 2)
            cycle = (point + 66) // 32
            header = (block >> 64) & 3
            valid = header in (1, 2)

            # block lock hunt, one bit slip per invalid header
            if not block_locked:
                if valid:
                    valid_run += 1
                    point += 67
                    if valid_run == LOCK_BLOCKS:
                        block_locked = True
                        window = 0
                        window_errors = 0
                        self.events.append(("block_lock", cycle))
                else:
                    valid_run = 0
                    point += 68
                continue
            point += 67

            window += 1
            if not valid:
                window_errors += 1
                self.header_errors += 1
            if window_errors >= LOCK_WINDOW_ERRORS:
                block_locked = False
                tracking = False
                frame_locked = False
                valid_run = 0
                self.events.append(("block_lock_lost", cycle))
                continue
            if window == LOCK_WINDOW:
                window = 0
                window_errors = 0

            payload = block & PAYLOAD_MASK
            if block >> 66:
                payload ^= PAYLOAD_MASK
            is_sync = header == HEADER_CONTROL and payload == SYNC

            # metaframe lock on the fourth sync word at the metaframe spacing, which is the first word kept
            if not tracking:
                if not is_sync:
                    continue
                tracking = True
                position = 0
                syncs = 1
            else:
                position = (position + 1) % length
                if position == POSITION_SYNC and not frame_locked:
                    if not is_sync:
                        tracking = False
                        continue
                    syncs += 1
                    if syncs == SYNC_LOCK:
                        frame_locked = True
                        misses = 0
                        mismatches = 0
                        self.events.append(("frame_lock", cycle))
                elif position == POSITION_SYNC:
                    if is_sync:
                        misses = 0
                    else:
                        misses += 1
                        self.events.append(("sync_missing", cycle))
                        if misses >= SYNC_MISSES:
                            tracking = False
                            frame_locked = False
                            self.events.append(("frame_lock_lost", cycle))
                            continue

            # descrambler, loaded from every scrambler-state word while the metaframe is followed
            key, next_state = keystream(state)
            if position == POSITION_STATE:
                if frame_locked:
                    mismatch = payload & STATE_MASK != next_state
                    if mismatch or header != HEADER_CONTROL or payload >> 58 != STATE_TYPE:
                        self.state_errors += 1
                    mismatches = mismatches + 1 if mismatch else 0
                next_state = payload & STATE_MASK
                plain = payload
            elif position == POSITION_SYNC:
                plain = payload
            else:
                plain = payload ^ key
            state = next_state
            if not frame_locked:
                continue

            # diagnostic CRC32
            if position == POSITION_SYNC:
                crc = Crc32()
            crc.update(crc32_view(position, header, plain, length))
            word = LaneWord(cycle, position, header, plain)
            if position == length - 1:
                fields = diag_fields(plain)
                word.crc_ok = header == HEADER_CONTROL and fields["type"] == DIAG_TYPE and fields["crc"] == crc.value()
                if word.crc_ok:
                    self.diag_mask = fields["mask"]
                else:
                    self.crc32_errors += 1
            self.words.append(word)

            # the third disagreeing scrambler-state word in a row is the last word kept
            if mismatches >= STATE_MISMATCHES:
                tracking = False
                frame_locked = False
                self.events.append(("frame_lock_lost", cycle))
        return self.words


@dataclass
class Beat:
    data: int
    sop: int
    eop: int
    empty: int
    channel: int
    error: int

    def sideband(self):
        return (1 << 16) | (self.sop << 15) | (self.eop << 14) | (self.empty << 9) | (self.channel << 1) | self.error


@dataclass
class StreamWord:
    control: int
    payload: int
    error: int
    lane: int
    slot_ok: bool
    mf_number: int


@dataclass
class OpenBurst:
    channel: int
    words: list = field(default_factory=list)
    error_word: bool = False


@dataclass
class OpenPacket:
    sticky: bool
    sop_due: bool = True


class Decoder:
    def __init__(self, receiver):
        self.receiver = receiver
        self.crc = Crc24()
        self.started = False
        self.realigned = False
        self.burst = None
        self.packets = {}
        self.beats = []
        self.peer_xoff = ALL_XOFF
        self.crc24_errors = 0
        self.crc24_passes = 0
        self.group_failed = False
        self.previous_message = None
        self.previous_announce = None
        self.peer_map = (MESSAGE_NONE, 0)
        self.peer_quiet = 0

    def event(self, *entry):
        self.receiver.events.append(entry)

    def protocol_error(self, reason):
        self.event("protocol_error", reason)

    def set_peer_xoff(self, value):
        if value != self.peer_xoff:
            self.peer_xoff = value
            self.event("peer_xoff", value)

    def group(self, words):
        # CRC24_ERRORS adds one for a group of four words, however many of its control words fail
        self.group_failed = False
        for word in words:
            self.decode(word)
        if self.group_failed:
            self.crc24_errors += 1

    def word(self, word):
        self.group([word])

    def decode(self, word):
        # bit 63 is not checked, so a framing word in a stream slot is decoded as a control word
        if word.control and not word.error:
            self.control_word(word)
            return
        self.crc.update(word.payload)
        if self.burst is None:
            if self.started:
                self.protocol_error("data word outside a burst")
            return
        self.burst.words.append(word.payload)
        if word.error:
            self.burst.error_word = True

    def emit(self, channel, data, eop, empty, error):
        packet = self.packets[channel]
        self.beats.append(Beat(data, int(packet.sop_due), eop, empty, channel, error))
        packet.sop_due = False
        if eop:
            del self.packets[channel]

    def close_empty(self, channel):
        # one valid byte, so the packet still ends with an EOP beat
        self.emit(channel, 0, 1, 31, 1)

    def open_burst(self, channel_field, sop, flagged):
        channel = channel_field & 0xF
        marked = flagged or channel_field > 0xF
        if channel in self.packets and sop:
            if not flagged:
                self.protocol_error("start of packet on an open channel")
            self.close_empty(channel)
        if channel in self.packets:
            self.packets[channel].sticky |= marked
        else:
            if not sop and not flagged:
                self.protocol_error("burst without an open packet")
            self.packets[channel] = OpenPacket(marked or not sop)
        self.burst = OpenBurst(channel)

    def close_burst(self, eop_field, trusted):
        burst = self.burst
        self.burst = None
        if burst is None:
            return
        words = burst.words
        packet = self.packets[burst.channel]
        if burst.error_word:
            packet.sticky = True
        if not trusted:
            end, valid, error = True, 8, True
        elif eop_field == EOP_NONE:
            end, valid, error = False, 8, False
            if len(words) != BURST_WORDS:
                self.protocol_error("short burst without end of packet")
            if len(words) % 4:
                packet.sticky = True
        elif eop_field == EOP_ERROR:
            end, valid, error = True, 8, True
        elif eop_field >> 3:
            end, valid, error = True, (eop_field & 7) or 8, False
        else:
            self.protocol_error("reserved end-of-packet format")
            end, valid, error = True, 8, True
        if len(words) > BURST_WORDS:
            self.protocol_error("burst longer than 256 bytes")
            packet.sticky = True
        if not words:
            if end:
                self.protocol_error("end of packet after an empty burst")
                self.close_empty(burst.channel)
            return

        groups = [words[i:i + 4] for i in range(0, len(words), 4)]
        for index, group in enumerate(groups):
            last = index == len(groups) - 1
            data = 0
            for slot in range(4):
                data = (data << 64) | (group[slot] if slot < len(group) else 0)
            eop = int(end and last)
            empty = (4 - len(group)) * 8 + (8 - valid) if eop else 0
            self.emit(burst.channel, data, eop, empty, int(eop and (error or packet.sticky)))

    def break_stream(self):
        # the decoder is not told which rows were lost, so only the next control word is failed
        self.realigned = True

        # rx_lane_map drops its copy of the last message while the lanes are not aligned, and
        # rx_ctrl_decode keeps its own until a core reset
        self.previous_announce = None

    def control_word(self, word):
        payload = word.payload
        self.crc.update(payload & ~0xFFFFFF)
        passed = self.crc.value() == payload & 0xFFFFFF and not self.realigned
        self.crc = Crc24()
        fields = ControlWord.unpack(payload)
        self.realigned = False

        # a burst that began before the first alignment has lost its SOP, which is no protocol error
        first = not self.started
        self.started = True

        if passed:
            self.crc24_passes += 1
            self.close_burst(fields.eop, True)
            self.set_peer_xoff(fields.xoff)
            if fields.burst:
                self.open_burst(fields.channel, fields.sop, first and not fields.sop)
        else:
            self.group_failed = True
            self.event("crc24_error", word.mf_number)
            self.close_burst(fields.eop, False)
            for packet in self.packets.values():
                packet.sticky = True
            self.set_peer_xoff(ALL_XOFF)
            if fields.burst:
                self.open_burst(fields.channel, fields.sop, True)
        self.message(fields.message, passed, word)

    def message(self, value, passed, word):
        kind, lane, countdown = message_fields(value)

        # two successive control words agree when both came from good slots and carry the same
        # field, whatever their CRC24 result. two copies of an ANNOUNCE must also share a metaframe.
        previous, previous_ok = self.previous_message or (None, False)
        agrees = previous == value and previous_ok and word.slot_ok
        self.previous_message = (value, word.slot_ok)

        previous, previous_ok, previous_metaframe = self.previous_announce or (None, False, None)
        announce_agrees = previous == value and previous_ok and word.slot_ok and previous_metaframe == word.mf_number
        self.previous_announce = (value, word.slot_ok, word.mf_number)

        if kind == MESSAGE_ANNOUNCE and (passed or announce_agrees):
            self.receiver.announce(lane, countdown, word.mf_number)

        # the lane of the last REQ or ACK stays after both levels fall
        if kind in (MESSAGE_REQ, MESSAGE_ACK) and (passed or agrees):
            self.peer_quiet = 0
            self.set_peer_map((kind, lane))
        elif not passed:
            return
        elif kind == MESSAGE_NONE:
            self.set_peer_map((MESSAGE_NONE, self.peer_map[1]))
        else:
            self.peer_quiet += 1
            if self.peer_quiet >= PEER_MESSAGE_HOLD:
                self.set_peer_map((MESSAGE_NONE, self.peer_map[1]))

    def set_peer_map(self, value):
        if value != self.peer_map:
            self.peer_map = value
            self.event("peer_map", value[0], value[1])


class Receiver:
    def __init__(self, metaframe=256, lanes=8, failed=None):
        self.metaframe = metaframe
        self.lanes = lanes
        self.failed = failed or {}
        self.events = []
        self.lane_receivers = []
        self.rows = []
        self.mask = None
        self.next_mask = None
        self.armed = None

    def align(self, after):
        # renewed masks only: a diagnostic word seen before the link went down does not count
        half = self.metaframe * 67 // 64
        good = []
        for lane, receiver in enumerate(self.lane_receivers):
            for word in receiver.words:
                if word.position == self.metaframe - 1 and word.crc_ok and word.cycle > after:
                    good.append((word.cycle, lane, diag_fields(word.payload)["mask"]))
        good.sort()
        for index, (cycle, lane, mask) in enumerate(good):
            for other_cycle, other_lane, other_mask in good[:index]:
                agree = other_mask == mask and other_lane != lane and cycle - other_cycle <= half
                if agree and (mask >> lane) & 1 and (mask >> other_lane) & 1:
                    return cycle, mask
        return None, None

    def sync_starts(self, reference, consumed):
        # align on the first metaframe at which every lane of the map shows a sync word
        half = self.metaframe * 67 // 64
        lanes = [lane for lane in range(self.lanes) if (self.mask >> lane) & 1]
        syncs = {}
        for lane in lanes:
            words = self.lane_receivers[lane].words
            syncs[lane] = [(word.cycle, index) for index, word in enumerate(words)
                           if word.position == POSITION_SYNC and word.cycle > reference - half
                           and index > consumed.get(lane, -1)]
        for cycle, _ in syncs[lanes[0]]:
            starts = {}
            for lane in lanes:
                near = [index for other, index in syncs[lane] if abs(other - cycle) <= half]
                if not near:
                    break
                starts[lane] = near[0]
            else:
                return starts
        return None

    def announce(self, lane, countdown, mf_number):
        if countdown == 0:
            self.event_protocol("announce with countdown 0")
            return
        if not (self.mask >> lane) & 1:
            self.event_protocol("announce for an inactive lane")
            return
        if self.armed is not None and self.armed[0] != lane:
            self.event_protocol("announce of another lane while armed")
            return
        target = (mf_number + countdown) % 256
        if self.armed == (lane, target):
            return
        self.armed = (lane, target)
        self.events.append(("armed", mf_number, lane, target))

    def event_protocol(self, reason):
        self.events.append(("protocol_error", reason))

    def run(self, rx_rows):
        for lane in range(self.lanes):
            receiver = LaneReceiver(self.metaframe)
            receiver.run([row[lane] for row in rx_rows])
            self.lane_receivers.append(receiver)
        self.decoder = Decoder(self)

        # a link that goes down is brought up again from later diagnostic words, as after a core reset
        after = -1
        consumed = {}
        row_total = 0
        while True:
            reference, self.mask = self.align(after)
            if self.mask is None:
                self.events.append(("not_aligned",))
                break
            self.next_mask = None
            self.armed = None
            self.events.append(("lane_map", 0, self.mask))

            starts = self.sync_starts(reference, consumed)
            if starts is None:
                self.events.append(("not_aligned",))
                break
            sync_cycles = [self.lane_receivers[lane].words[start].cycle for lane, start in starts.items()]
            self.skew_cycles = max(sync_cycles) - min(sync_cycles)
            row_count = min(len(self.lane_receivers[lane].words) - start for lane, start in starts.items())

            lost = None
            for row_index in range(row_count):
                position = row_index % self.metaframe
                mf_number = (row_index // self.metaframe) % 256
                row = {lane: self.lane_receivers[lane].words[start + row_index] for lane, start in starts.items()}
                self.rows.append(row)
                lost = self.row(row, position, mf_number, row_total)
                row_total += 1
                if lost:
                    self.events.append(("link_down", mf_number, lost))
                    break
            if not lost:
                break
            self.decoder.break_stream()
            after = max(word.cycle for word in row.values())
            consumed = {lane: start + row_index for lane, start in starts.items()}
        return self.decoder.beats

    def row(self, row, position, mf_number, row_index):
        failed = {lane for lane, first in self.failed.items() if row_index >= first}
        if position == POSITION_SYNC:
            if any(row[lane].position != POSITION_SYNC for lane in row if (self.mask >> lane) & 1 and lane not in failed):
                self.event_protocol("sync row misaligned")
        if position == self.metaframe - 1:
            return self.check_mask(row, mf_number, failed)
        if position < FIRST_DATA_POSITION:
            return None

        # the map of this metaframe was stated by the diagnostic words before it
        if position == FIRST_DATA_POSITION and self.next_mask is not None:
            self.mask = self.next_mask
            self.next_mask = None
            if self.armed is not None and not (self.mask >> self.armed[0]) & 1:
                self.armed = None
            self.events.append(("lane_map", mf_number, self.mask))

        if failed & {lane for lane in range(self.lanes) if (self.mask >> lane) & 1}:
            self.decoder.set_peer_xoff(ALL_XOFF)
        words = []
        for lane in range(self.lanes):
            if not (self.mask >> lane) & 1:
                continue
            if lane in failed:
                words.append(StreamWord(0, 0, 1, lane, False, mf_number))
            else:
                source = row[lane]
                words.append(StreamWord(source.control, source.payload, 0, lane, True, mf_number))

        # the first four words of the row take one core_clk cycle and the rest the next
        for start in range(0, len(words), 4):
            self.decoder.group(words[start:start + 4])
        return None

    def check_mask(self, row, mf_number, failed):
        masks = {diag_fields(row[lane].payload)["mask"] for lane in row
                 if (self.mask >> lane) & 1 and lane not in failed
                 and row[lane].crc_ok and row[lane].position == self.metaframe - 1}
        if not masks:
            return "no good diagnostic word"
        if len(masks) > 1:
            return "diagnostic masks disagree"
        mask = masks.pop()
        if mask & ~self.mask:
            return "mask restores a lane"
        dropped = bin(self.mask & ~mask).count("1")
        if dropped > 1:
            return "mask drops more than one lane"
        if dropped == 1:
            self.next_mask = mask
        elif self.armed is not None and self.armed[1] == (mf_number + 1) % 256:
            self.armed = None
            self.events.append(("disarmed", mf_number))
        return None

    @property
    def beats(self):
        return self.decoder.beats


def beats_to_packets(beats):
    open_packets = {}
    packets = []
    for beat in beats:
        data = beat.data.to_bytes(32, "big")
        if beat.sop:
            open_packets[beat.channel] = bytearray()
        if beat.channel not in open_packets:
            continue
        if beat.eop:
            open_packets[beat.channel] += data[:32 - beat.empty]
            packets.append((beat.channel, bytes(open_packets.pop(beat.channel)), bool(beat.error)))
        else:
            open_packets[beat.channel] += data
    return packets
