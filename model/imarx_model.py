# ===========================================================================
# imarx_model.py
# Reference model of IMARX, link bytes to cells
# ===========================================================================

from collections import namedtuple

HEC_COSET           = 0x55
CRC8_GENERATOR      = 0x07
CRC10_GENERATOR     = 0x233
ICP_HEADER          = bytes([0x00, 0x00, 0x00, 0x0B])
OAM_LABEL           = 0x03
CELL_OCTETS         = 53
PAYLOAD_OCTETS      = 48
PRESYNC_CELLS       = 6
SYNC_LOSS_CELLS     = 7
RING_SLOTS          = 146
OVERFLOW_UNREAD     = 145
STARVED_UNISSUED    = 136
JOIN_UNREAD         = 132
FRAME_LENGTHS       = (32, 64, 128, 256)
LINKS               = 32
GROUPS              = 16

MASK40              = (1 << 40) - 1
MASK43              = (1 << 43) - 1

# delineation and frame states
HUNT                = 0
PRESYNC             = 1
SYNC                = 2

# ring tag types
TYPE_USER           = 0
TYPE_ICP            = 1
TYPE_FILLER         = 2
TYPE_ERRORED        = 3

# link states
IDLE                = 0
ADDING              = 1
ACTIVE              = 2
FAILED              = 3

# failure reasons
REASON_DELINEATION  = 1
REASON_FRAME        = 2
REASON_OVERFLOW     = 3
REASON_TAG          = 4
REASON_STARVED      = 5

# partition events
EVENT_WRITTEN       = 0
EVENT_FRAME         = 1
EVENT_STATE         = 2


# ---------------------------------------------------------------------------
# Header error control
# ---------------------------------------------------------------------------

def _crc8_table():
    table = []
    for value in range(256):
        crc = value
        for _ in range(8):
            crc = ((crc << 1) ^ CRC8_GENERATOR) if crc & 0x80 else (crc << 1)
            crc &= 0xFF
        table.append(crc)
    return table


CRC8_TABLE = _crc8_table()


def crc8(data):
    crc = 0
    for byte in data:
        crc = CRC8_TABLE[crc ^ byte]
    return crc


def hec(header):
    return crc8(header[:4]) ^ HEC_COSET


def hec_syndrome(header5):
    return crc8(header5[:4]) ^ HEC_COSET ^ header5[4]


def flip_header_bit(header5, bit):
    # Bit 0 is the first transmitted bit, bit 7 of the first octet.
    flipped = bytearray(header5)
    flipped[bit >> 3] ^= 0x80 >> (bit & 7)
    return bytes(flipped)


def _single_bit_syndromes():
    syndromes = {}
    for bit in range(40):
        error = flip_header_bit(bytes(5), bit)
        syndrome = crc8(error[:4]) ^ error[4]
        assert syndrome != 0 and syndrome not in syndromes
        syndromes[syndrome] = bit
    return syndromes


SINGLE_BIT_SYNDROMES = _single_bit_syndromes()


def check_header(header5):
    """Return ('correct' | 'single' | 'multi', header5 after correction)."""
    syndrome = hec_syndrome(header5)
    if syndrome == 0:
        return 'correct', bytes(header5)
    bit = SINGLE_BIT_SYNDROMES.get(syndrome)
    if bit is None:
        return 'multi', bytes(header5)
    return 'single', flip_header_bit(header5, bit)


# ---------------------------------------------------------------------------
# CRC-10 of ICP and filler cells
# ---------------------------------------------------------------------------

def crc10_bits(data, bit_count):
    crc = 0
    for index in range(bit_count):
        bit = (data[index >> 3] >> (7 - (index & 7))) & 1
        feedback = ((crc >> 9) & 1) ^ bit
        crc = (crc << 1) & 0x3FF
        if feedback:
            crc ^= CRC10_GENERATOR
    return crc


CRC10_TABLE = [crc10_bits(bytes([value]), 8) for value in range(256)]


def crc10(data):
    crc = 0
    for byte in data:
        crc = ((crc << 8) & 0x3FF) ^ CRC10_TABLE[((crc >> 2) ^ byte) & 0xFF]
    return crc


# ---------------------------------------------------------------------------
# Payload descrambler
# ---------------------------------------------------------------------------

class Descrambler:

    def __init__(self):
        self.history = 0

    def clear(self):
        self.history = 0

    def byte(self, line_byte):
        # History bit 42 is the bit received 43 bit times before bit 7 of this octet.
        data = line_byte ^ ((self.history >> 35) & 0xFF)
        self.history = ((self.history << 8) | line_byte) & MASK43
        return data

    def block(self, line_bytes):
        return bytes(self.byte(value) for value in line_bytes)


# ---------------------------------------------------------------------------
# Cell delineation
# ---------------------------------------------------------------------------

DelineatedCell = namedtuple('DelineatedCell', 'header payload corrected errored')


class CellDelineation:

    def __init__(self, descramble=True):
        self.descramble = descramble
        self.descrambler = Descrambler()
        self.state = HUNT
        self.window = 0
        self.octet = 0
        self.presync_count = 0
        self.incorrect_run = 0
        self.correction_mode = True
        self.cell_kept = False
        self.header = b''
        self.corrected = False
        self.errored = False
        self.payload = bytearray()
        self.headers_corrected = 0
        self.headers_discarded = 0

    def _enter_hunt(self):
        self.state = HUNT
        self.descrambler.clear()

    def push(self, line_byte):
        """Take one octet; return (state changed, DelineatedCell or None)."""
        self.window = ((self.window << 8) | line_byte) & MASK40

        # hunt
        if self.state == HUNT:
            header5 = self.window.to_bytes(5, 'big')
            if hec_syndrome(header5) != 0:
                return False, None
            self.state = PRESYNC
            self.presync_count = 0
            self.octet = 4
            self._start_cell(header5[:4], kept=False)
            return True, None

        self.octet = (self.octet + 1) % CELL_OCTETS
        if self.octet < 4:
            return False, None

        # header check
        if self.octet == 4:
            return self._check_header(self.window.to_bytes(5, 'big')), None

        # payload
        if self.descramble:
            self.payload.append(self.descrambler.byte(line_byte))
        else:
            self.payload.append(line_byte)
        if self.octet < CELL_OCTETS - 1 or not self.cell_kept:
            return False, None
        return False, DelineatedCell(self.header, bytes(self.payload), self.corrected, self.errored)

    def _start_cell(self, header, kept, corrected=False, errored=False):
        self.header = bytes(header)
        self.cell_kept = kept
        self.corrected = corrected
        self.errored = errored
        self.payload = bytearray()

    def _check_header(self, header5):
        result, fixed = check_header(header5)

        if self.state == PRESYNC:
            if result != 'correct':
                self._enter_hunt()
                return True
            self.presync_count += 1
            if self.presync_count < PRESYNC_CELLS:
                self._start_cell(header5[:4], kept=False)
                return False
            self.state = SYNC
            self.incorrect_run = 0
            self.correction_mode = True
            self._start_cell(header5[:4], kept=True)
            return True

        if result == 'correct':
            self.incorrect_run = 0
            self.correction_mode = True
            self._start_cell(header5[:4], kept=True)
            return False

        # A corrected header still counts as an incorrect HEC towards loss of delineation.
        self.incorrect_run += 1
        if self.incorrect_run == SYNC_LOSS_CELLS:
            self.headers_discarded += 1
            self._enter_hunt()
            return True
        if result == 'single' and self.correction_mode:
            self.correction_mode = False
            self.headers_corrected += 1
            self._start_cell(fixed[:4], kept=True, corrected=True)
            return False
        self.correction_mode = False
        self.headers_discarded += 1
        self._start_cell(header5[:4], kept=True, errored=True)
        return False


# ---------------------------------------------------------------------------
# Ring slot and tags
# ---------------------------------------------------------------------------

class Slot:

    def __init__(self, cell_type, header, payload, fsn, position, local_link,
                 stuff=False, crc_error=False, corrected=False):
        self.cell_type = cell_type
        self.header = bytes(header)
        self.payload = bytes(payload)
        self.fsn = fsn
        self.position = position
        self.local_link = local_link
        self.stuff = stuff
        self.crc_error = crc_error
        self.corrected = corrected

    def tag(self):
        return ((self.cell_type << 30)
                | (int(self.stuff) << 29)
                | (int(self.crc_error) << 28)
                | (int(self.corrected) << 27)
                | ((self.local_link & 7) << 24)
                | ((self.fsn & 0xFF) << 8)
                | (self.position & 0xFF))

    def words(self):
        header_word = int.from_bytes(self.header, 'big')
        return [(header_word << 32) | self.tag()] + payload_words(self.payload)


def payload_words(payload):
    return [int.from_bytes(payload[8 * word:8 * word + 8], 'big') for word in range(6)]


def classify(cell):
    """Return (ring tag type, CRC-10 correct) of a delineated cell."""
    if cell.errored:
        return TYPE_ERRORED, False
    if cell.header != ICP_HEADER or cell.payload[0] != OAM_LABEL:
        return TYPE_USER, False
    cell_type = TYPE_ICP if cell.payload[1] & 0x80 else TYPE_FILLER
    return cell_type, crc10(cell.payload) == 0


# ---------------------------------------------------------------------------
# IMA frame tracker
# ---------------------------------------------------------------------------

class FrameTracker:

    def __init__(self, frame_length):
        self.frame_length = frame_length
        self.state = HUNT
        self.fsn = 0
        self.position = 0
        self.icp_offset = 0
        self.misses = 0
        self.stuff_pending = False
        self.icp_errors = 0
        self.stuff_events = 0

    def hunt(self):
        self.state = HUNT
        self.stuff_pending = False

    def _advance(self):
        self.position += 1
        if self.position == self.frame_length:
            self.position = 0
            self.fsn = (self.fsn + 1) & 0xFF

    def cell(self, cell, local_link):
        """Track one cell seen in delineation SYNC; return its Slot or None."""
        if self.stuff_pending:
            # The cell after a stuffing ICP is dropped whatever it holds.
            self.stuff_pending = False
            self.stuff_events += 1
            return None

        cell_type, crc_correct = classify(cell)
        payload = cell.payload
        valid_icp = (cell_type == TYPE_ICP and crc_correct
                     and payload[3] < self.frame_length)

        # frame hunt
        if self.state == HUNT:
            if not valid_icp:
                return None
            self.state = PRESYNC
            self.fsn = payload[2]
            self.position = payload[3]
            self.icp_offset = payload[3]
            self.misses = 0

        # expected ICP position
        elif self.position == self.icp_offset:
            if valid_icp and payload[2] == self.fsn and payload[3] == self.position:
                self.state = SYNC
                self.misses = 0
            else:
                self.icp_errors += 1
                self.misses += 1
                if self.state == PRESYNC or self.misses == 2:
                    self.state = HUNT

        # A cell that arrives outside HUNT keeps its slot, even the one that ends the frame sync.
        stuff = valid_icp and (payload[4] & 7) == 0 and self.state != HUNT
        slot = Slot(cell_type, cell.header, payload, self.fsn, self.position, local_link,
                    stuff=stuff,
                    crc_error=cell_type in (TYPE_ICP, TYPE_FILLER) and not crc_correct,
                    corrected=cell.corrected)
        self.stuff_pending = stuff
        self._advance()
        return slot


# ---------------------------------------------------------------------------
# Link engine and ring
# ---------------------------------------------------------------------------

class Link:

    def __init__(self, number, frame_length, descramble=True, enable=True):
        self.number = number
        self.local = number & 7
        self.enable = enable
        self.delineation = CellDelineation(descramble)
        self.tracker = FrameTracker(frame_length)
        self.slots = []
        self.run_start = 0
        self.frame_start = None
        self.events = []
        self.frame_time = []

    @property
    def written(self):
        return len(self.slots)

    @property
    def write_slot(self):
        return len(self.slots) % RING_SLOTS

    def status(self):
        return self.delineation.state | (self.tracker.state << 2)

    def counters(self):
        return {
            'HEC_CORRECTED': self.delineation.headers_corrected & 0xFF,
            'HEC_DISCARDED': self.delineation.headers_discarded & 0xFF,
            'ICP_ERRORS':    self.tracker.icp_errors & 0xFF,
            'STUFF_EVENTS':  self.tracker.stuff_events & 0xFF,
            'CELLS_WRITTEN': len(self.slots) & 0xFF,
        }

    def slot(self, index):
        """Slot by write count; None once the ring has overwritten it."""
        if index < 0 or index >= len(self.slots) or index < len(self.slots) - RING_SLOTS:
            return None
        return self.slots[index]

    def push(self, line_byte):
        """Take one octet; return (state changed, frame state left SYNC, written Slot or None)."""
        if not self.enable:
            return False, False, None
        old_status = self.status()
        old_frame = self.tracker.state

        changed, cell = self.delineation.push(line_byte)
        if changed and self.delineation.state != SYNC:
            self.tracker.hunt()
        slot = None
        if cell is not None:
            slot = self.tracker.cell(cell, self.local)
            if self.tracker.state == PRESYNC and old_frame == HUNT:
                self.run_start = len(self.slots)

        frame_lost = old_frame == SYNC and self.tracker.state != SYNC
        if self.status() != old_status:
            self.events.append((EVENT_STATE, self.status()))
        if slot is not None:
            if slot.position == 0:
                self.frame_start = (slot.fsn, len(self.slots))
                self.events.append((EVENT_FRAME, slot.fsn))
            self.events.append((EVENT_WRITTEN, self.write_slot))
            self.slots.append(slot)
        return self.status() != old_status, frame_lost, slot


# ---------------------------------------------------------------------------
# Group reader and group state machine
# ---------------------------------------------------------------------------

class Member:

    def __init__(self):
        self.state = IDLE
        self.group = 0
        self.member = False
        self.reason = 0
        self.leaving = False
        self.read_index = 0


class Group:

    def __init__(self, number):
        self.number = number
        self.frame_length = 32
        self.active = False
        self.fsn = 0
        self.position = 0
        self.cursor = 0


class DeliveredCell:

    def __init__(self, group, link, header, corrected, fsn, position, payload, time):
        self.group = group
        self.link = link
        self.header = bytes(header)
        self.corrected = corrected
        self.fsn = fsn
        self.position = position
        self.payload = bytes(payload)
        self.time = time

    def tag(self):
        return ((self.group << 28)
                | (self.link << 23)
                | (int(self.corrected) << 16)
                | (self.fsn << 8)
                | self.position)

    def words(self):
        header_word = int.from_bytes(self.header, 'big')
        return [(header_word << 32) | self.tag()] + payload_words(self.payload)

    def key(self):
        return (self.fsn, self.position, self.link)


class Imarx:

    def __init__(self):
        self.links = {}
        self.members = [Member() for _ in range(LINKS)]
        self.groups = [Group(number) for number in range(GROUPS)]
        self.enable = True
        self.time = 0
        self.delivered = []
        self.irq_status = 0
        self.log = []

    # configuration

    def configure_link(self, link, group, m_code, descramble=True, member=True):
        self.links[link] = Link(link, FRAME_LENGTHS[m_code], descramble)
        self.groups[group].frame_length = FRAME_LENGTHS[m_code]
        self.write_link_register(link, group, member)

    def write_link_register(self, link, group, member):
        record = self.members[link]
        if record.state == IDLE:
            record.group = group
        record.member = member
        if member and record.state == IDLE:
            record.state = ADDING
            record.reason = 0
            self._note('adding', link)
        elif not member and record.state == ADDING:
            record.state = IDLE
            self._note('idle', link)
        elif not member and record.state in (ACTIVE, FAILED):
            record.leaving = True

    # simulation

    def run(self, streams, actions=None):
        """Feed every link's bytes one per step from step 0; actions maps step to callables."""
        length = max(len(stream) for stream in streams.values())
        order = sorted(streams)
        for time in range(length):
            self.time = time
            for action in (actions or {}).get(time, []):
                action(self)
            for link in order:
                stream = streams[link]
                if time < len(stream):
                    self.push(link, stream[time])
            self.serve()

    def push(self, link_number, line_byte):
        link = self.links.get(link_number)
        if link is None:
            return
        delineation_before = link.delineation.state
        changed, frame_lost, slot = link.push(line_byte)
        record = self.members[link_number]

        # failures
        if record.state == ACTIVE:
            if changed and delineation_before == SYNC and link.delineation.state != SYNC:
                self._fail(link_number, REASON_DELINEATION)
            elif frame_lost:
                self._fail(link_number, REASON_FRAME)
        if changed:
            self._note('status', link_number, link.status())
        if slot is None:
            return
        if slot.position == 0:
            link.frame_time.append((slot.fsn, link.written - 1, self.time))

        # overflow
        if record.state == ACTIVE and link.written - record.read_index >= OVERFLOW_UNREAD:
            self._fail(link_number, REASON_OVERFLOW)

        # first member of an empty group
        group = self.groups[record.group]
        if (record.state == ADDING and not group.active and slot.position == 0
                and link.tracker.state == SYNC and self.enable):
            group.active = True
            group.fsn = slot.fsn
            group.position = 0
            group.cursor = 0
            record.state = ACTIVE
            record.read_index = link.written - 1
            self._note('active', link_number, group.number, slot.fsn)

    def _note(self, *event):
        self.log.append((self.time,) + event)

    def _active_members(self, group):
        return [link for link in range(LINKS)
                if self.members[link].state == ACTIVE and self.members[link].group == group]

    def _fail(self, link, reason):
        record = self.members[link]
        record.state = FAILED
        record.reason = reason
        self._note('failed', link, reason)
        if not self._active_members(record.group):
            self._remove(record.group)

    def _remove(self, group):
        for link in range(LINKS):
            record = self.members[link]
            if record.group != group:
                continue
            if record.state == FAILED:
                record.state = IDLE
                record.member = False
                record.leaving = False
                self.irq_status |= 1 << link
                self._note('removed', link)
            elif record.state == ACTIVE and record.leaving:
                record.state = IDLE
                record.member = False
                record.leaving = False
                self._note('left', link)
        if not self._active_members(group):
            self.groups[group].active = False
            self._note('group idle', group)

    def _join_index(self, link_number, fsn, frame_length):
        link = self.links.get(link_number)
        if link is None or link.tracker.state != SYNC or link.frame_start is None:
            return None
        latest_fsn, latest = link.frame_start
        distance = ((latest_fsn - fsn + 128) & 0xFF) - 128

        # A link less than a frame behind joins at its (F', 0) before that slot is written,
        # so its read position is past its write count and the group waits for it.
        if distance == -1:
            return latest + frame_length
        if distance < 0:
            return None

        # ahead or level
        index = latest - distance * frame_length
        if index < link.run_start or link.written - index > JOIN_UNREAD:
            return None
        return index

    def _boundary(self, group):
        group.fsn = (group.fsn + 1) & 0xFF
        group.position = 0
        group.cursor = 0
        self._note('boundary', group.number, group.fsn)
        self._remove(group.number)
        if not group.active:
            return
        for link in range(LINKS):
            record = self.members[link]
            if record.state != ADDING or record.group != group.number:
                continue
            index = self._join_index(link, group.fsn, group.frame_length)
            if index is not None:
                record.state = ACTIVE
                record.read_index = index
                self._note('active', link, group.number, group.fsn)

    def serve(self):
        if not self.enable:
            return
        for group in self.groups:
            self._serve_group(group)

    def _serve_group(self, group):
        while group.active:
            members = [link for link in self._active_members(group.number) if link >= group.cursor]
            if not members:
                group.position += 1
                group.cursor = 0
                if group.position == group.frame_length:
                    self._boundary(group)
                continue

            link_number = members[0]
            link = self.links[link_number]
            record = self.members[link_number]
            if record.read_index >= link.written:
                if any(self.links[other].written - self.members[other].read_index
                       >= STARVED_UNISSUED
                       for other in self._active_members(group.number) if other != link_number):
                    self._fail(link_number, REASON_STARVED)
                    continue
                return

            slot = link.slots[record.read_index]
            if slot.fsn != group.fsn or slot.position != group.position:
                self._fail(link_number, REASON_TAG)
                continue
            record.read_index += 1
            if slot.cell_type == TYPE_USER:
                self.delivered.append(DeliveredCell(group.number, link_number, slot.header,
                                                    slot.corrected, group.fsn, group.position,
                                                    slot.payload, self.time))
            group.cursor = link_number + 1

    # results

    def delivered_by_group(self):
        cells = {}
        for cell in self.delivered:
            cells.setdefault(cell.group, []).append(cell)
        return cells

    def group_register(self, number):
        group = self.groups[number]
        m_code = FRAME_LENGTHS.index(group.frame_length)
        return (m_code | (group.fsn << 8) | (group.position << 16)
                | (int(group.active) << 31))

    def link_register(self, link):
        record = self.members[link]
        unread = 0
        if record.state == ACTIVE:
            unread = max(self.links[link].written - record.read_index, 0)
        return (record.group | (int(record.member) << 4) | (record.state << 8)
                | (record.reason << 12) | ((unread & 0xFF) << 16))
