from dataclasses import dataclass

PAYLOAD_MASK = (1 << 64) - 1

HEADER_DATA = 0b01
HEADER_CONTROL = 0b10

SYNC = 0x78F678F678F678F6
SKIP = 0x1E1E1E1E1E1E1E1E
STATE_TYPE = 0b001010
DIAG_TYPE = 0b011001

POSITION_SYNC = 0
POSITION_STATE = 1
POSITION_SKIP = 2
FIRST_DATA_POSITION = 3

MESSAGE_NONE = 0
MESSAGE_REQ = 1
MESSAGE_ANNOUNCE = 2
MESSAGE_ACK = 3

EOP_NONE = 0b0000
EOP_ERROR = 0b0001


def is_framing(position, metaframe):
    return position < FIRST_DATA_POSITION or position == metaframe - 1


def state_payload(state):
    return (STATE_TYPE << 58) | state


def diag_payload(mask, lane_ok=1, link_ok=1, crc=0):
    return (DIAG_TYPE << 58) | (mask << 34) | (lane_ok << 33) | (link_ok << 32) | crc


def diag_fields(payload):
    return {
        "type": payload >> 58,
        "mask": (payload >> 34) & 0xFF,
        "lane_ok": (payload >> 33) & 1,
        "link_ok": (payload >> 32) & 1,
        "crc": payload & 0xFFFFFFFF,
    }


def crc32_view(position, header, payload, metaframe):
    # state bits 57:0 and the diagnostic CRC field are taken as zero
    if position == POSITION_STATE:
        payload &= ~((1 << 58) - 1)
    elif position == metaframe - 1:
        payload &= ~0xFFFFFFFF
    return (header << 64) | payload


def message(kind, lane=0, countdown=0):
    return (kind << 6) | (lane << 3) | countdown


def message_fields(value):
    return (value >> 6) & 3, (value >> 3) & 7, value & 7


def eop_format(valid_bytes):
    return 0b1000 | (valid_bytes & 7)


@dataclass
class ControlWord:
    burst: int = 0
    sop: int = 0
    eop: int = EOP_NONE
    reset_calendar: int = 0
    xoff: int = 0
    channel: int = 0
    message: int = 0
    crc: int = 0

    def pack(self):
        return ((1 << 63) | (self.burst << 62) | (self.sop << 61) | (self.eop << 57)
                | (self.reset_calendar << 56) | (self.xoff << 40) | (self.channel << 32)
                | (self.message << 24) | self.crc)

    @classmethod
    def unpack(cls, payload):
        return cls(
            burst=(payload >> 62) & 1,
            sop=(payload >> 61) & 1,
            eop=(payload >> 57) & 0xF,
            reset_calendar=(payload >> 56) & 1,
            xoff=(payload >> 40) & 0xFFFF,
            channel=(payload >> 32) & 0xFF,
            message=(payload >> 24) & 0xFF,
            crc=payload & 0xFFFFFF,
        )
