#!/usr/bin/env python3
# ============================================================================
# hold_paths.py : what sets the hold paths behind each hold-repair group
# ============================================================================
# Reads the report of scripts/hold_paths.tcl (one min path through each
# sampled hold-repair cell, fast corner, flow constraints) and splits each
# path's hold window, from the launch clock's arrival to the required time,
# into the clock offset (capture clock arrival less launch clock arrival),
# the common-path credit (clock reconvergence pessimism), the uncertainty,
# and the library hold time or output external delay.  The launch arrival
# is the start register's clock pin, or the reference of an input's
# external delay (input external delay is counted in the path's own delay).
# The path's own delay is its data arrival less the launch arrival and
# less the delay of the hold-repair cells on it, which is given apart.
# Paths that end on the same pin count once.  Prints one line a group with
# the means, in ps, and exits 2 if a path can't be read.
# ============================================================================
import re
import sys

ROW = re.compile(r'^\s*(?:\d+\s+)?(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(?:[\^v]\s+)?(.*)$')
ONLY = re.compile(r'^\s*(-?\d+(?:\.\d+)?)\s+(data arrival time|data required time)\s*$')


class ReadError(Exception):
    pass


def parse_path(text):
    start = re.search(r'^Startpoint: (\S+)', text, re.M)
    end = re.search(r'^Endpoint: (\S+)', text, re.M)
    if not start or not end:
        raise ReadError('no startpoint or endpoint')
    start, end = start.group(1), end.group(1)
    rows = []
    for line in text.splitlines():
        only = ONLY.match(line)
        if only:
            rows.append((None, float(only.group(1)), only.group(2)))
            continue
        row = ROW.match(line)
        if row:
            rows.append((float(row.group(1)), float(row.group(2)), row.group(3).strip()))
    arrival_at = next((i for i, r in enumerate(rows) if r[2] == 'data arrival time'), None)
    required_at = next((i for i, r in enumerate(rows) if r[2] == 'data required time'), None)
    if arrival_at is None or required_at is None or required_at < arrival_at:
        raise ReadError('no data arrival or required time')
    launch_rows = rows[:arrival_at]
    capture_rows = rows[arrival_at + 1:required_at]
    arrival = rows[arrival_at][1]
    required = rows[required_at][1]

    launch = None
    for i, (incr, time, desc) in enumerate(launch_rows):
        if desc.startswith('input external delay'):
            launch = time - incr
            break
        if desc.startswith(start + '/'):
            launch = time
            break
    if launch is None:
        raise ReadError('no launch point for %s' % start)
    hold = sum(incr for incr, _, desc in launch_rows
               if incr is not None and re.match(r'hold\d+/', desc))

    capture = None
    parts = {'uncertainty': 0.0, 'credit': 0.0, 'check': 0.0}
    previous = None
    for incr, time, desc in capture_rows:
        if desc.startswith('clock uncertainty'):
            capture = previous if capture is None else capture
            parts['uncertainty'] += incr
        elif desc.startswith('clock reconvergence pessimism'):
            capture = previous if capture is None else capture
            parts['credit'] += incr
        elif desc.startswith('library hold time') or desc.startswith('output external delay'):
            capture = previous if capture is None else capture
            parts['check'] += incr
        else:
            previous = time
    if capture is None:
        capture = previous
    if capture is None:
        raise ReadError('no capture clock')
    offset = capture - launch
    window = required - launch
    if abs(offset + parts['uncertainty'] + parts['credit'] + parts['check'] - window) > 0.3:
        raise ReadError('window of %s does not add up' % end)
    corner = re.search(r'^Corner: (\S+)', text, re.M)
    return {
        'corner': corner.group(1) if corner else 'one',
        'end': end,
        'offset': offset,
        'credit': parts['credit'],
        'uncertainty': parts['uncertainty'],
        'check': parts['check'],
        'window': window,
        'own': arrival - launch - hold,
        'hold': hold,
        'slack': arrival - required,
    }


def main():
    if len(sys.argv) != 2:
        print('usage: hold_paths.py REPORT', file=sys.stderr)
        return 2
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print('hold_paths: FAIL %s' % error, file=sys.stderr)
        return 2
    blocks = re.split(r'^=== GROUP ', text, flags=re.M)[1:]
    done = re.search(r'^HOLDPATHS session \S+ reported (\d+)', text, re.M)
    if not blocks or not done or int(done.group(1)) != len(blocks):
        print('hold_paths: FAIL the report is incomplete', file=sys.stderr)
        return 2
    groups = {}
    for block in blocks:
        head, _, body = block.partition('\n')
        match = re.match(r'(.+) CELL (\S+)$', head.strip())
        if not match:
            print('hold_paths: FAIL unreadable head %r' % head, file=sys.stderr)
            return 2
        group = match.group(1)
        if 'No paths found' in body:
            print('hold_paths: FAIL no path through %s' % match.group(2), file=sys.stderr)
            return 2
        try:
            path = parse_path(body)
        except ReadError as error:
            print('hold_paths: FAIL %s: %s' % (match.group(2), error), file=sys.stderr)
            return 2
        groups.setdefault(group, {})[path['end']] = path
    keys = ('offset', 'credit', 'uncertainty', 'check', 'window', 'own', 'hold', 'slack')
    print('HOLDPATHS group | paths | ' + ' | '.join(keys) + ' | corners')
    for group in sorted(groups):
        paths = list(groups[group].values())
        means = [sum(p[k] for p in paths) / len(paths) for k in keys]
        corners = {}
        for p in paths:
            corners[p['corner']] = corners.get(p['corner'], 0) + 1
        print('HOLDPATHS %s | %d | %s | %s' % (group, len(paths), ' | '.join('%.1f' % m for m in means),
                                             ' '.join('%s:%d' % c for c in sorted(corners.items()))))
    return 0


if __name__ == '__main__':
    sys.exit(main())
