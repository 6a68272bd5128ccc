# ===========================================================================
# imarx_stream.py
# IMA group transmitter building link byte streams
# ===========================================================================

import random

from imarx_model import ICP_HEADER, OAM_LABEL, crc10_bits, flip_header_bit, hec

MASK43      = (1 << 43) - 1
UNUSED_FILL = 0x6A
LSI_NONE    = 7


# ---------------------------------------------------------------------------
# Payload scrambler
# ---------------------------------------------------------------------------

class Scrambler:

    def __init__(self, state=0):
        self.history = state & MASK43

    def block(self, data):
        line = bytearray()
        for byte in data:
            value = 0
            for bit_index in range(7, -1, -1):
                bit = ((byte >> bit_index) & 1) ^ ((self.history >> 42) & 1)
                self.history = ((self.history << 1) | bit) & MASK43
                value = (value << 1) | bit
            line.append(value)
        return bytes(line)


# ---------------------------------------------------------------------------
# Cell contents
# ---------------------------------------------------------------------------

class TxCell:

    def __init__(self, kind, header, payload, link, frame_index, fsn, position, sequence=None):
        self.kind = kind
        self.header = bytes(header)
        self.payload = bytes(payload)
        self.link = link
        self.frame_index = frame_index
        self.fsn = fsn
        self.position = position
        self.sequence = sequence
        self.header_errors = ()
        self.crc_error = False

    def line_header(self):
        header5 = self.header + bytes([hec(self.header)])
        for bit in self.header_errors:
            header5 = flip_header_bit(header5, bit)
        return header5

    def line_payload(self):
        payload = bytearray(self.payload)
        if self.crc_error:
            payload[47] ^= 0x01
        return bytes(payload)


def user_header(vpi, vci, pti=0, clp=0, gfc=0):
    word = (gfc << 28) | (vpi << 20) | (vci << 4) | (pti << 1) | clp
    return word.to_bytes(4, 'big')


def with_crc10(payload):
    payload = bytearray(payload)
    payload[46] &= 0xFC
    payload[47] = 0
    crc = crc10_bits(payload, 374)
    payload[46] |= crc >> 8
    payload[47] = crc & 0xFF
    return bytes(payload)


def icp_payload(link_id, fsn, offset, lsi, ima_id=0, m_code=0):
    payload = bytearray([UNUSED_FILL] * 48)
    payload[0] = OAM_LABEL
    payload[1] = 0x80 | (link_id & 0x1F)
    payload[2] = fsn & 0xFF
    payload[3] = offset
    payload[4] = lsi & 7
    payload[5] = 0x00
    payload[6] = ima_id & 0xFF
    payload[7] = 0x20 | (m_code & 3)
    payload[46] = 0
    return with_crc10(payload)


def filler_payload(link_id):
    payload = bytearray([UNUSED_FILL] * 48)
    payload[0] = OAM_LABEL
    payload[1] = link_id & 0x1F
    payload[46] = 0
    return with_crc10(payload)


# ---------------------------------------------------------------------------
# IMA group transmitter
# ---------------------------------------------------------------------------

class GroupTransmitter:

    def __init__(self, group, links, frame_length, first_fsn, icp_offsets, seed,
                 user_share=0.4):
        self.group = group
        self.links = sorted(links)
        self.frame_length = frame_length
        self.first_fsn = first_fsn
        self.icp_offsets = dict(icp_offsets)
        self.random = random.Random(seed)
        self.user_share = user_share
        self.user_cells = []

    def _lsi(self, link, frame_index, stuff_frames):
        for distance in range(5):
            if frame_index + distance in stuff_frames.get(link, ()):
                return distance
        return LSI_NONE

    def _user_cell(self, link, frame_index, fsn, position):
        sequence = len(self.user_cells)
        header = user_header(vpi=1 + self.random.getrandbits(7) % 200,
                             vci=32 + self.random.getrandbits(12),
                             clp=self.random.getrandbits(1))
        payload = bytearray(self.random.getrandbits(8) for _ in range(48))
        payload[0] = self.group
        payload[1:3] = sequence.to_bytes(2, 'big')
        cell = TxCell('user', header, payload, link, frame_index, fsn, position, sequence)
        self.user_cells.append(cell)
        return cell

    def build(self, frame_count, stuff_frames=None):
        """Cells of every link for frame_count frames, user cells round-robin by (F, k, link)."""
        stuff_frames = stuff_frames or {}
        cells = {link: [] for link in self.links}
        for frame_index in range(frame_count):
            fsn = (self.first_fsn + frame_index) & 0xFF
            for position in range(self.frame_length):
                for link in self.links:
                    if position == self.icp_offsets[link]:
                        lsi = self._lsi(link, frame_index, stuff_frames)
                        payload = icp_payload(link, fsn, position, lsi, ima_id=self.group,
                                              m_code=self.frame_length.bit_length() - 6)
                        cells[link].append(TxCell('icp', ICP_HEADER, payload, link,
                                                  frame_index, fsn, position))
                        if lsi == 0:
                            cells[link].append(TxCell('stuff', ICP_HEADER, payload, link,
                                                      frame_index, fsn, position))
                    elif self.random.random() < self.user_share:
                        cells[link].append(self._user_cell(link, frame_index, fsn, position))
                    else:
                        cells[link].append(TxCell('filler', ICP_HEADER, filler_payload(link),
                                                  link, frame_index, fsn, position))
        return cells


# ---------------------------------------------------------------------------
# Line serialisation
# ---------------------------------------------------------------------------

def noise(generator, count):
    return bytes(generator.getrandbits(8) for _ in range(count))


def line_bytes(cells, length, seed, delay=0, noise_until=0, scramble=True):
    """Octets of one link: delay octets of noise, then the cells, with the start overwritten."""
    generator = random.Random(seed)
    scrambler = Scrambler(generator.getrandbits(43))
    line = bytearray(noise(generator, delay))
    for cell in cells:
        if len(line) >= length:
            break
        payload = cell.line_payload()
        line += cell.line_header()
        line += scrambler.block(payload) if scramble else payload
    if len(line) < length:
        raise ValueError('cells end before the line length')
    del line[length:]
    line[:noise_until] = noise(generator, min(noise_until, length))
    return bytes(line)

