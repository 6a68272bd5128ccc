#!/usr/bin/env python3
# ===========================================================================
# gen_vectors.py
# Writes the model stimulus and expected cells
# ===========================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import imarx_model as model
import imarx_stream as stream

LINE_LENGTH   = 24000
WINDOW        = (5, 6)
BUS_CYCLES    = 14
CELL_OCTETS   = 53

# Per link: ICP offset, delay of frame 0 in octets, and noise over the first octets.
# The most delayed link of each group locks first, so the others lead it when they join.
SCENARIO = [
    {
        'group': 2, 'm_code': 0, 'first_fsn': 251, 'frames': 16, 'seed': 21, 'first': 9,
        'links': {
            0: {'offset': 20, 'delay': 150, 'noise': 1400},
            1: {'offset': 27, 'delay': 60,  'noise': 1600},
            9: {'offset': 14, 'delay': 420, 'noise': 0},
        },
        'stuff': {9: [1], 1: [10]},
    },
    {
        'group': 7, 'm_code': 1, 'first_fsn': 1, 'frames': 8, 'seed': 71, 'first': 26,
        'links': {
            17: {'offset': 40, 'delay': 40,  'noise': 2300},
            26: {'offset': 13, 'delay': 300, 'noise': 0},
        },
        'stuff': {17: [3], 26: [4]},
    },
]

# Header and CRC errors: (link, frame index, kind, first position, error).
# 'pair' marks two user cells in a row with one-bit errors (bits given).
ERRORS = [
    (0,  10, 'user',   0,  ('bits', (5,))),
    (0,  10, 'pair',   14, ('bits', (12,), (30,))),
    (9,  11, 'user',   0,  ('bits', (3, 17))),
    (1,  11, 'user',   0,  ('bits', (36,))),
    (9,  10, 'icp',    0,  ('crc',)),
    (1,  10, 'filler', 0,  ('crc',)),
    (17, 4,  'icp',    0,  ('bits', (31,))),
    (17, 4,  'user',   10, ('bits', (8, 14))),
    (17, 5,  'icp',    0,  ('crc',)),
    (26, 4,  'filler', 0,  ('bits', (0,))),
    (26, 5,  'icp',    0,  ('bits', (1, 9))),
    (26, 5,  'user',   20, ('bits', (20,))),
]


# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------

def find_cell(cells, frame_index, kind, first_position):
    for index, cell in enumerate(cells):
        if cell.frame_index == frame_index and cell.kind == kind and cell.position >= first_position:
            return index
    raise ValueError('no %s cell in frame %d from %d' % (kind, frame_index, first_position))


def find_pair(cells, frame_index, first_position):
    for index in range(len(cells) - 1):
        cell = cells[index]
        if (cell.frame_index == frame_index and cell.position >= first_position
                and cell.kind == 'user' and cells[index + 1].kind == 'user'):
            return index
    raise ValueError('no user pair in frame %d' % frame_index)


def inject(cells, errors):
    lost = set()
    for link, frame_index, kind, first_position, error in errors:
        if link not in cells:
            continue
        line = cells[link]
        if kind == 'pair':
            index = find_pair(line, frame_index, first_position)
            line[index].header_errors = error[1]
            line[index + 1].header_errors = error[2]
            lost.add(line[index + 1].sequence)
            continue
        cell = line[find_cell(line, frame_index, kind, first_position)]
        if error[0] == 'crc':
            cell.crc_error = True
            continue
        cell.header_errors = error[1]
        if len(error[1]) > 1 and cell.kind == 'user':
            lost.add(cell.sequence)
    return lost


def build():
    streams = {}
    groups = []
    for group in SCENARIO:
        frame_length = model.FRAME_LENGTHS[group['m_code']]
        offsets = {link: spec['offset'] for link, spec in group['links'].items()}
        transmitter = stream.GroupTransmitter(group['group'], offsets, frame_length,
                                              group['first_fsn'], offsets, group['seed'])
        cells = transmitter.build(group['frames'], group['stuff'])
        lost = inject(cells, ERRORS)
        for link, spec in group['links'].items():
            streams[link] = stream.line_bytes(cells[link], LINE_LENGTH, seed=1000 + link,
                                              delay=spec['delay'], noise_until=spec['noise'])
        groups.append((group, transmitter, lost))
    return streams, groups


def simulate(streams):
    imarx = model.Imarx()
    for group in SCENARIO:
        for link in group['links']:
            imarx.configure_link(link, group['group'], group['m_code'])
    imarx.run(streams)
    return imarx


def in_window(fsn):
    return WINDOW[0] <= fsn <= WINDOW[1]


# ---------------------------------------------------------------------------
# Scenario checks
# ---------------------------------------------------------------------------

def lock_times(imarx, link):
    """Last entry into delineation SYNC before frame PRESYNC, and that PRESYNC."""
    settle = None
    for time, kind, *data in imarx.log:
        if kind != 'status' or data[0] != link:
            continue
        if data[1] == model.SYNC:
            settle = time
        if data[1] >> 2 == model.PRESYNC:
            return settle, time
    return settle, None


def frame_sync_time(imarx, link):
    for time, kind, *data in imarx.log:
        if kind == 'status' and data[0] == link and data[1] >> 2 == model.SYNC:
            return time
    return None


def check(imarx, groups):
    """Assert the margins that keep the window free of RTL timing, and return notes."""
    notes = []
    frame_octets = {group['group']: model.FRAME_LENGTHS[group['m_code']] * CELL_OCTETS
                    for group in SCENARIO}
    failures = [event for event in imarx.log if event[1] in ('failed', 'removed', 'left')]
    assert not failures, failures
    assert imarx.irq_status == 0

    activations = {}
    for time, kind, *data in imarx.log:
        if kind == 'active':
            activations[data[0]] = (time, data[2])
    delivered = imarx.delivered_by_group()

    for group, transmitter, lost in groups:
        number = group['group']
        links = sorted(group['links'])
        assert all(link in activations for link in links), activations
        first_link = min(links, key=lambda link: activations[link])
        assert first_link == group['first'], (number, first_link)
        first_time = activations[first_link][0]

        # delineation settles well before the ICP that starts frame hunt
        for link in links:
            settle, start = lock_times(imarx, link)
            assert start - settle >= 3 * CELL_OCTETS, (link, settle, start)

        # no other member in frame SYNC until well after the first member starts
        for link in links:
            if link != first_link:
                sync_time = frame_sync_time(imarx, link)
                assert sync_time - first_time >= 4 * CELL_OCTETS, (link, sync_time, first_time)

        # joins happen well after (F', 0) is written and well before (F' + 1, 0)
        for link in links:
            if link == first_link:
                continue
            join_time, join_fsn = activations[link]
            times = {fsn: time for fsn, index, time in imarx.links[link].frame_time}
            lead = join_time - times[join_fsn]
            after = times.get((join_fsn + 1) & 0xFF, 1 << 30) - join_time
            assert lead >= 2 * CELL_OCTETS, (link, lead)
            assert after >= 16 * CELL_OCTETS, (link, after)
            notes.append('link %d joins group %d at FSN %d, %d octets after its (F, 0)'
                         % (link, number, join_fsn, lead))

        # every member active from a frame before the window
        for link in links:
            assert 0 < (WINDOW[0] - activations[link][1]) & 0xFF < 128, (link, activations[link])

        # window complete
        assert 0 < (imarx.groups[number].fsn - WINDOW[1]) & 0xFF < 128

        # cells against the transmitter
        got = [cell for cell in delivered.get(number, []) if in_window(cell.fsn)]
        sent = [cell for cell in transmitter.user_cells
                if in_window(cell.fsn) and cell.sequence not in lost]
        assert len(got) == len(sent), (number, len(got), len(sent))
        for cell, reference in zip(got, sent):
            assert (cell.fsn, cell.position, cell.link) == (reference.fsn, reference.position,
                                                            reference.link)
            assert cell.header == reference.header and cell.payload == reference.payload
            assert cell.corrected == (len(reference.header_errors) == 1)
        corrected = sum(cell.corrected for cell in got)
        notes.append('group %d: %d cells in the window, %d corrected, %d lost to header errors'
                     % (number, len(got), corrected,
                        sum(1 for sequence in lost
                            if in_window(transmitter.user_cells[sequence].fsn))))

    # bus load
    cycles = BUS_CYCLES * len(imarx.delivered)
    assert cycles < 0.7 * LINE_LENGTH, cycles
    notes.append('bus load %.0f%% of %d cycles' % (100.0 * cycles / LINE_LENGTH, LINE_LENGTH))
    return notes


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def write_stimulus(path, streams):
    lines = ['// model_stim.hex: generated by model/gen_vectors.py, IMARX link stimulus']
    for group in SCENARIO:
        for link in sorted(group['links']):
            lines.append('%08x' % ((1 << 30) | (link << 16) | (group['group'] << 8)
                                   | group['m_code']))
    lines.append('%08x' % ((2 << 30) | (WINDOW[0] << 8) | WINDOW[1]))
    order = sorted(streams)
    for time in range(LINE_LENGTH):
        for link in order:
            lines.append('%08x' % ((link << 16) | streams[link][time]))
    lines.append('%08x' % (3 << 30))
    with open(path, 'w') as output:
        output.write('\n'.join(lines) + '\n')


def write_expected(path, imarx):
    lines = ['// model_expect.hex: generated by model/gen_vectors.py, IMARX delivered cells']
    delivered = imarx.delivered_by_group()
    for number in sorted(delivered):
        for cell in delivered[number]:
            if in_window(cell.fsn):
                lines.extend('%016x' % word for word in cell.words())
    with open(path, 'w') as output:
        output.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Write the IMARX model vectors.')
    parser.add_argument('--out', default='tests/cases', help='output folder')
    arguments = parser.parse_args()

    streams, groups = build()
    imarx = simulate(streams)
    for note in check(imarx, groups):
        print(note)

    os.makedirs(arguments.out, exist_ok=True)
    write_stimulus(os.path.join(arguments.out, 'model_stim.hex'), streams)
    write_expected(os.path.join(arguments.out, 'model_expect.hex'), imarx)
    for link in sorted(streams):
        print('link %2d: %s' % (link, imarx.links[link].counters()))


if __name__ == '__main__':
    main()
