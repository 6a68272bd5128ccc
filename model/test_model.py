# ===========================================================================
# test_model.py
# Self-tests of the IMARX reference model
# ===========================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import imarx_model as model
import imarx_stream as stream

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK_STRING = b'123456789'


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

def plain_cell(header, payload=None):
    payload = bytes(range(48)) if payload is None else payload
    return header + bytes([model.hec(header)]) + payload


def user_headers(count):
    return [stream.user_header(vpi=1 + index, vci=100 + index) for index in range(count)]


def feed(delineation, data):
    states = []
    cells = []
    for value in data:
        cell = delineation.push(value)[1]
        states.append(delineation.state)
        if cell is not None:
            cells.append(cell)
    return states, cells


def synced_engine(cell_count=8):
    engine = model.CellDelineation(descramble=False)
    feed(engine, b''.join(plain_cell(header) for header in user_headers(cell_count)))
    assert engine.state == model.SYNC
    return engine


def group_streams(links, frame_length, frames, delays, noise, seed, stuff=None, length=None):
    offsets = {link: (12, 20, 27)[index] for index, link in enumerate(links)}
    transmitter = stream.GroupTransmitter(4, links, frame_length, 10, offsets, seed)
    cells = transmitter.build(frames, stuff)
    length = length or min(delays[link] + 53 * len(cells[link]) for link in links)
    streams = {link: stream.line_bytes(cells[link], length, seed + link, delay=delays[link],
                                       noise_until=noise[link]) for link in links}
    return transmitter, cells, streams


def run_group(streams, group=4, m_code=0, actions=None):
    imarx = model.Imarx()
    for link in streams:
        imarx.configure_link(link, group, m_code)
    imarx.run(streams, actions)
    return imarx


def events(imarx, kind):
    return [event for event in imarx.log if event[1] == kind]


# ---------------------------------------------------------------------------
# HEC and CRC-10
# ---------------------------------------------------------------------------

def test_hec_known_values():
    assert model.hec(bytes([0x00, 0x00, 0x00, 0x00])) == 0x55
    assert model.hec(bytes([0x00, 0x00, 0x00, 0x01])) == 0x52
    assert model.hec(bytes([0x00, 0x00, 0x00, 0x0B])) == 0x64
    assert model.crc8(CHECK_STRING) ^ model.HEC_COSET == 0xA1


def test_single_bit_syndromes_distinct():
    assert len(model.SINGLE_BIT_SYNDROMES) == 40
    assert sorted(model.SINGLE_BIT_SYNDROMES.values()) == list(range(40))


def test_crc10_known_values():
    assert model.crc10_bits(CHECK_STRING, 72) == 0x199
    assert model.crc10(CHECK_STRING) == 0x199
    generator = random.Random(3)
    for _ in range(20):
        data = bytes(generator.getrandbits(8) for _ in range(48))
        assert model.crc10(data) == model.crc10_bits(data, 384)


def test_crc10_of_icp_and_filler():
    icp = stream.icp_payload(link_id=5, fsn=200, offset=17, lsi=7)
    filler = stream.filler_payload(link_id=5)
    assert model.crc10(icp) == 0
    assert model.crc10(filler) == 0
    for bit in range(384):
        damaged = bytearray(icp)
        damaged[bit >> 3] ^= 0x80 >> (bit & 7)
        assert model.crc10(damaged) != 0


# ---------------------------------------------------------------------------
# Scrambler and descrambler
# ---------------------------------------------------------------------------

def test_scrambler_impulse():
    line = stream.Scrambler(0).block(bytes([0x80]) + bytes(10))
    assert list(line) == [0x80, 0, 0, 0, 0, 0x10, 0, 0, 0, 0, 0x02]


def test_descrambler_round_trip():
    generator = random.Random(7)
    data = bytes(generator.getrandbits(8) for _ in range(480))
    line = stream.Scrambler(generator.getrandbits(43)).block(data)

    # A cleared descrambler is exact from bit 43 on, so from octet 6.
    descrambler = model.Descrambler()
    recovered = descrambler.block(line)
    assert recovered[6:] == data[6:]
    assert recovered[:6] != data[:6]

    matched = stream.Scrambler(0).block(data)
    assert model.Descrambler().block(matched) == data


def test_descrambler_skips_headers():
    header = stream.user_header(vpi=9, vci=99)
    generator = random.Random(11)
    payloads = [bytes(generator.getrandbits(8) for _ in range(48)) for _ in range(12)]
    scrambler = stream.Scrambler(generator.getrandbits(43))
    line = b''.join(header + bytes([model.hec(header)]) + scrambler.block(payload)
                    for payload in payloads)
    cells = feed(model.CellDelineation(), line)[1]
    assert [cell.payload for cell in cells] == payloads[6:]


# ---------------------------------------------------------------------------
# Cell delineation
# ---------------------------------------------------------------------------

def test_delineation_hunt_presync_sync():
    headers = user_headers(10)
    prefix = bytes([0xA7, 0x3C, 0xE1])
    states, cells = feed(model.CellDelineation(descramble=False),
                         prefix + b''.join(plain_cell(header) for header in headers))

    first_hec = len(prefix) + 4
    sync_hec = first_hec + 6 * 53
    assert set(states[:first_hec]) == {model.HUNT}
    assert set(states[first_hec:sync_hec]) == {model.PRESYNC}
    assert set(states[sync_hec:]) == {model.SYNC}
    assert [cell.header for cell in cells] == headers[6:]


def test_delineation_presync_error_returns_to_hunt():
    line = bytearray(b''.join(plain_cell(header) for header in user_headers(4)))
    line[2 * 53 + 1] ^= 0x04
    states = feed(model.CellDelineation(descramble=False), bytes(line))[0]
    assert states[53 + 4] == model.PRESYNC
    assert states[2 * 53 + 4] == model.HUNT


def test_delineation_sync_loss_after_seven():
    engine = synced_engine()
    bad = bytearray(plain_cell(stream.user_header(vpi=3, vci=40)))
    bad[4] ^= 0x03
    states, cells = feed(engine, bytes(bad) * 6)
    assert set(states) == {model.SYNC}
    assert len(cells) == 6 and all(cell.errored for cell in cells)

    states, cells = feed(engine, bytes(bad))
    assert states[4] == model.HUNT and not cells


def test_delineation_good_header_resets_loss_count():
    engine = synced_engine()
    bad = bytearray(plain_cell(stream.user_header(vpi=3, vci=40)))
    bad[4] ^= 0x03
    good = plain_cell(stream.user_header(vpi=4, vci=41))
    feed(engine, bytes(bad) * 6 + good + bytes(bad) * 6)
    assert engine.state == model.SYNC


def test_every_single_bit_error_corrected():
    header = stream.user_header(vpi=0x5A, vci=0x1234, pti=2, clp=1)
    payload = bytes(range(100, 148))
    for bit in range(40):
        engine = synced_engine()
        damaged = model.flip_header_bit(plain_cell(header, payload)[:5], bit) + payload
        cells = feed(engine, damaged + plain_cell(header, payload))[1]
        assert cells[0].header == header, bit
        assert cells[0].corrected and not cells[0].errored, bit
        assert cells[0].payload == payload
        assert not cells[1].corrected
        assert engine.headers_corrected == 1


def test_correction_and_detection_modes():
    header = stream.user_header(vpi=7, vci=70)
    cell = plain_cell(header)
    single = model.flip_header_bit(cell[:5], 9) + cell[5:]
    double = model.flip_header_bit(model.flip_header_bit(cell[:5], 9), 21) + cell[5:]

    engine = synced_engine()
    cells = feed(engine, single + single + cell + single + double + cell + double + single)[1]
    flags = [(item.corrected, item.errored) for item in cells]
    assert flags == [(True, False), (False, True), (False, False), (True, False),
                     (False, True), (False, False), (False, True), (False, True)]
    assert engine.headers_corrected == 2
    assert engine.headers_discarded == 4


def test_three_bit_error_can_be_miscorrected():
    header = stream.user_header(vpi=0x44, vci=0x0AAA)
    cell = plain_cell(header)
    damaged = cell[:5]
    for bit in (8, 9, 10):
        damaged = model.flip_header_bit(damaged, bit)
    result, fixed = model.check_header(damaged)
    assert result == 'single' and fixed[:4] != header


# ---------------------------------------------------------------------------
# IMA frame tracker and ring
# ---------------------------------------------------------------------------

def single_link(frames, stuff=None, errors=None, frame_length=32, offset=10):
    transmitter = stream.GroupTransmitter(1, [3], frame_length, 40, {3: offset}, seed=9)
    cells = transmitter.build(frames, stuff)[3]
    for index, kind in (errors or {}).items():
        if kind == 'crc':
            cells[index].crc_error = True
        else:
            cells[index].header_errors = kind
    link = model.Link(3, frame_length, descramble=False)
    slots = []
    states = []
    for value in stream.line_bytes(cells, 53 * len(cells), seed=1, scramble=False):
        slot = link.push(value)[2]
        states.append(link.tracker.state)
        if slot is not None:
            slots.append(slot)
    return cells, link, slots, states


def icp_indexes(cells):
    return [index for index, cell in enumerate(cells) if cell.kind == 'icp']


def test_frame_tracker_reaches_sync():
    cells, link, slots, states = single_link(4)
    icps = icp_indexes(cells)
    first, second = icps[0], icps[1]
    assert states[53 * first + 52] == model.PRESYNC
    assert states[53 * second + 51] == model.PRESYNC
    assert states[53 * second + 52] == model.SYNC

    assert (slots[0].cell_type, slots[0].fsn, slots[0].position) == (model.TYPE_ICP, 40, 10)
    assert len(slots) == len(cells) - first
    for slot, cell in zip(slots, cells[first:]):
        assert (slot.fsn, slot.position) == (cell.fsn, cell.position)
        assert slot.header == cell.header and slot.payload == cell.payload


def test_slot_tags():
    cells, link, slots, states = single_link(3, errors={40: 'crc'})
    kinds = {'user': model.TYPE_USER, 'icp': model.TYPE_ICP, 'filler': model.TYPE_FILLER}
    first = icp_indexes(cells)[0]
    for slot, cell in zip(slots, cells[first:]):
        assert slot.cell_type == kinds[cell.kind]
        assert slot.crc_error == cell.crc_error
        tag = slot.tag()
        assert tag >> 30 == kinds[cell.kind]
        assert (tag >> 24) & 7 == 3
        assert (tag >> 8) & 0xFF == cell.fsn and tag & 0xFF == cell.position
    crc_slot = slots[40 - first]
    assert crc_slot.tag() >> 28 & 1 == 1


def test_stuff_cell_removed():
    cells, link, slots, states = single_link(8, stuff={3: [3]})
    stuff_index = [index for index, cell in enumerate(cells) if cell.kind == 'stuff'][0]
    icp = cells[stuff_index - 1]
    assert icp.payload[4] & 7 == 0
    assert [cell.payload[4] & 7 for cell in cells if cell.kind == 'icp'][:4] == [3, 2, 1, 0]
    assert link.tracker.stuff_events == 1
    assert link.tracker.state == model.SYNC and link.tracker.icp_errors == 0
    stuffed = [slot for slot in slots if slot.stuff]
    assert len(stuffed) == 1 and (stuffed[0].fsn, stuffed[0].position) == (icp.fsn, icp.position)
    assert stuffed[0].tag() >> 29 & 1 == 1
    sent = [(cell.fsn, cell.position) for cell in cells[icp_indexes(cells)[0]:]
            if cell.kind != 'stuff']
    assert [(slot.fsn, slot.position) for slot in slots] == sent


def test_stuff_at_frame_hunt_exit():
    cells, link, slots, states = single_link(4, stuff={3: [0]})
    first = icp_indexes(cells)[0]
    assert cells[first + 1].kind == 'stuff'
    assert slots[0].stuff and link.tracker.stuff_events == 1
    assert [(slot.fsn, slot.position) for slot in slots] == [
        (cell.fsn, cell.position) for cell in cells[first:] if cell.kind != 'stuff']


def test_icp_miss_tolerance():
    cells, link, slots, states = single_link(8)
    icps = icp_indexes(cells)
    cells, link, slots, states = single_link(8, errors={icps[3]: 'crc'})
    assert link.tracker.state == model.SYNC and link.tracker.icp_errors == 1

    cells, link, slots, states = single_link(8, errors={icps[3]: 'crc', icps[4]: (0, 9)})
    assert states[53 * icps[4] + 51] == model.SYNC
    assert states[53 * icps[4] + 52] == model.HUNT
    assert link.tracker.icp_errors == 2
    assert link.tracker.state == model.SYNC
    around = slots[icps[4] - icps[0]:][:2]
    assert [(slot.fsn, slot.position) for slot in around] == [
        (cells[icps[4]].fsn, cells[icps[4]].position),
        (cells[icps[5]].fsn, cells[icps[5]].position)]
    assert around[0].cell_type == model.TYPE_ERRORED


def test_partition_events():
    cells, link, slots, states = single_link(6)
    written = [data for code, data in link.events if code == model.EVENT_WRITTEN]
    assert written == [index % model.RING_SLOTS for index in range(len(slots))]
    for index, (code, data) in enumerate(link.events):
        if code == model.EVENT_FRAME:
            assert link.events[index + 1][0] == model.EVENT_WRITTEN
    frames = [data for code, data in link.events if code == model.EVENT_FRAME]
    assert frames == [slot.fsn for slot in slots if slot.position == 0]
    assert link.events[-1][0] == model.EVENT_WRITTEN


# ---------------------------------------------------------------------------
# Group reader, adding and removal
# ---------------------------------------------------------------------------

LINKS_ABC = [2, 5, 12]
DELAYS    = {2: 500, 5: 120, 12: 260}
NOISE     = {2: 0, 5: 1300, 12: 1800}


def sent_from(transmitter, fsn, links=None):
    return [cell for cell in transmitter.user_cells
            if (cell.fsn - fsn) & 0xFF < 128 and (links is None or cell.link in links)]


def test_group_order_matches_transmitter():
    transmitter, cells, streams = group_streams(LINKS_ABC, 32, 12, DELAYS, NOISE, seed=30,
                                                stuff={5: [6], 12: [8]})
    imarx = run_group(streams)
    active = {event[2]: event[4] for event in events(imarx, 'active')}
    assert sorted(active) == LINKS_ABC
    assert min(active, key=lambda link: active[link]) == 2
    last_join = max(active.values())

    delivered = [cell for cell in imarx.delivered if (cell.fsn - last_join) & 0xFF < 128]
    sent = sent_from(transmitter, last_join)[:len(delivered)]
    assert len(delivered) > 200
    assert [cell.key() for cell in delivered] == [(c.fsn, c.position, c.link) for c in sent]
    assert [cell.payload for cell in delivered] == [cell.payload for cell in sent]
    assert [cell.key() for cell in delivered] == sorted(cell.key() for cell in delivered)

    start = imarx.delivered[0]
    assert start.link == 2 and start.fsn == active[2]
    assert not events(imarx, 'failed') and imarx.irq_status == 0
    assert imarx.group_register(4) >> 31 == 1 and imarx.group_register(4) & 3 == 0
    word = imarx.delivered[0].words()[0]
    assert word & 0xFFFFFFFF == ((4 << 28) | (2 << 23) | (start.fsn << 8) | start.position)


def test_failed_link_skipped_and_removed():
    transmitter, cells, streams = group_streams(LINKS_ABC, 32, 12, DELAYS, NOISE, seed=31)
    cut = 12000
    generator = random.Random(5)
    streams[5] = streams[5][:cut] + bytes(generator.getrandbits(8)
                                          for _ in range(len(streams[5]) - cut))
    imarx = run_group(streams)

    failed = events(imarx, 'failed')
    assert [(event[2], event[3]) for event in failed] == [(5, model.REASON_DELINEATION)]
    removed = events(imarx, 'removed')
    assert [event[2] for event in removed] == [5]
    boundary = [event for event in events(imarx, 'boundary') if event[0] >= failed[0][0]][0]
    assert removed[0][0] == boundary[0]
    assert imarx.irq_status == 1 << 5
    register = imarx.link_register(5)
    assert (register >> 8) & 7 == model.IDLE and (register >> 4) & 1 == 0
    assert (register >> 12) & 7 == model.REASON_DELINEATION

    # the other members go on in order
    fsn = boundary[3]
    delivered = [cell for cell in imarx.delivered if (cell.fsn - fsn) & 0xFF < 128]
    sent = sent_from(transmitter, fsn, links=(2, 12))[:len(delivered)]
    assert len(delivered) > 100
    assert [cell.key() for cell in delivered] == [(c.fsn, c.position, c.link) for c in sent]


def test_starved_link():
    transmitter, cells, streams = group_streams([2, 5], 32, 12, {2: 300, 5: 100},
                                                {2: 0, 5: 1200}, seed=32)
    streams[5] = streams[5][:11000]
    imarx = run_group(streams)
    failed = events(imarx, 'failed')
    assert [(event[2], event[3]) for event in failed] == [(5, model.REASON_STARVED)]
    assert imarx.members[5].state == model.IDLE
    waiting = imarx.links[2].written - imarx.members[2].read_index
    assert waiting < 10
    assert imarx.groups[4].active


def test_tag_mismatch_fails_link():
    transmitter, cells, streams = group_streams([2, 5], 32, 12, {2: 300, 5: 100},
                                                {2: 0, 5: 1200}, seed=33)

    def damage(imarx):
        imarx.links[5].slots[-1].position ^= 1

    imarx = run_group(streams, actions={9000: [damage]})
    failed = events(imarx, 'failed')
    assert [(event[2], event[3]) for event in failed] == [(5, model.REASON_TAG)]
    assert imarx.irq_status == 1 << 5


def test_member_write_leaves_at_boundary():
    transmitter, cells, streams = group_streams(LINKS_ABC, 32, 12, DELAYS, NOISE, seed=34)

    def leave(imarx):
        imarx.write_link_register(12, 4, member=False)

    imarx = run_group(streams, actions={9000: [leave]})
    left = events(imarx, 'left')
    assert [event[2] for event in left] == [12]
    boundary = [event for event in events(imarx, 'boundary') if event[0] >= 9000][0]
    assert left[0][0] == boundary[0]
    assert imarx.irq_status == 0
    assert max(cell.fsn for cell in imarx.delivered if cell.link == 12) == (boundary[3] - 1) & 0xFF
    assert not events(imarx, 'failed')


def test_lagging_link_joins_in_order():
    transmitter, cells, streams = group_streams([2, 5], 32, 10, {2: 400, 5: 100},
                                                {2: 2200, 5: 0}, seed=36)
    imarx = run_group(streams)
    active = {event[2]: (event[0], event[4]) for event in events(imarx, 'active')}
    assert sorted(active) == [2, 5] and active[5][0] < active[2][0]
    assert not events(imarx, 'failed')

    # link 2 joins before it has written its (F', 0)
    join_time, join_fsn = active[2]
    times = {fsn: time for fsn, index, time in imarx.links[2].frame_time}
    assert times[(join_fsn - 1) & 0xFF] < join_time < times[join_fsn]

    delivered = [cell for cell in imarx.delivered if (cell.fsn - join_fsn) & 0xFF < 128]
    sent = sent_from(transmitter, join_fsn)[:len(delivered)]
    assert len(delivered) > 100 and {cell.link for cell in delivered} == {2, 5}
    assert [cell.key() for cell in delivered] == [(c.fsn, c.position, c.link) for c in sent]
    assert [cell.payload for cell in delivered] == [cell.payload for cell in sent]
    assert len(events(imarx, 'boundary')) >= 5


def test_link_over_a_frame_behind_stays_adding():
    transmitter, cells, streams = group_streams([2, 5], 32, 10, {2: 2000, 5: 100},
                                                {2: 0, 5: 0}, seed=37)
    imarx = run_group(streams)
    assert [event[2] for event in events(imarx, 'active')] == [5]
    assert imarx.members[2].state == model.ADDING
    assert imarx.links[2].tracker.state == model.SYNC
    assert len(events(imarx, 'boundary')) >= 5
    assert {cell.link for cell in imarx.delivered} == {5}
    assert not events(imarx, 'failed')


def test_leading_link_waits_for_frame_in_its_run():
    # At the boundary into FSN 13 link 5 leads by one frame, but its frame 13 began before
    # it entered frame PRESYNC, so it joins one boundary later.
    transmitter, cells, streams = group_streams([2, 5], 32, 10, {2: 3000, 5: 100},
                                                {2: 0, 5: 4300}, seed=39)
    imarx = run_group(streams)
    active = {event[2]: event[4] for event in events(imarx, 'active')}
    assert active == {2: 12, 5: 14}
    assert not events(imarx, 'failed')
    delivered = [cell for cell in imarx.delivered if (cell.fsn - 14) & 0xFF < 128]
    sent = sent_from(transmitter, 14)[:len(delivered)]
    assert len(delivered) > 60 and {cell.link for cell in delivered} == {2, 5}
    assert [cell.key() for cell in delivered] == [(c.fsn, c.position, c.link) for c in sent]


def test_lagging_link_starved():
    # At M = 256 a link can lag by less than a frame and still by more than 136 cells.
    transmitter, cells, streams = group_streams([2, 5], 256, 5, {2: 8100, 5: 100},
                                                {2: 0, 5: 0}, seed=38)
    imarx = run_group(streams, m_code=3)
    active = {event[2]: event[4] for event in events(imarx, 'active')}
    assert sorted(active) == [2, 5]
    failed = events(imarx, 'failed')
    assert [(event[2], event[3]) for event in failed] == [(2, model.REASON_STARVED)]
    times = {fsn: time for fsn, index, time in imarx.links[2].frame_time}
    assert failed[0][0] < times[active[2]]
    assert imarx.members[2].state == model.IDLE and imarx.irq_status == 1 << 2
    assert {cell.link for cell in imarx.delivered} == {5}


def test_last_member_failure_empties_group():
    transmitter, cells, streams = group_streams([2], 32, 8, {2: 100}, {2: 0}, seed=35)
    streams[2] = streams[2][:8000] + bytes(2000)
    imarx = run_group(streams)
    assert [event[2] for event in events(imarx, 'removed')] == [2]
    assert events(imarx, 'removed')[0][0] == events(imarx, 'failed')[0][0]
    assert not imarx.groups[4].active


# ---------------------------------------------------------------------------
# Committed vectors
# ---------------------------------------------------------------------------

def test_committed_vectors_match_generator(tmp_path):
    import gen_vectors

    streams, groups = gen_vectors.build()
    imarx = gen_vectors.simulate(streams)
    gen_vectors.check(imarx, groups)
    gen_vectors.write_stimulus(str(tmp_path / 'model_stim.hex'), streams)
    gen_vectors.write_expected(str(tmp_path / 'model_expect.hex'), imarx)
    for name in ('model_stim.hex', 'model_expect.hex'):
        with open(os.path.join(REPOSITORY, 'tests', 'cases', name)) as committed:
            with open(str(tmp_path / name)) as fresh:
                assert committed.read() == fresh.read(), name
