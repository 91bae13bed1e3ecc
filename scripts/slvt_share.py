#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of standard cells per level
# ============================================================================
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

LIMIT_PERCENT = 35.0
BUILD = 'build'

KIT_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule'}

COUNT_TCL = '''read_db $::env(SLVT_DB)
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set name "block:$name"
  }
  dict incr counts $name
}
dict for {name count} $counts {
  puts "CELL $name $count"
}
'''


class CheckError(Exception):
    pass


# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
def default_source(block):
    """Newest placed database of a block, else its synthesized netlist."""
    folder = os.path.join(BUILD, block)
    placed = glob.glob(os.path.join(folder, '[4-6]_*.odb')) + glob.glob(os.path.join(folder, 'final.odb'))
    if placed:
        return max(placed, key=os.path.getmtime)
    return os.path.join(folder, '1_synth.v')


def masters_of_netlist(path, module):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'^\s*module\s+%s\b(.*?)^\s*endmodule' % re.escape(module), text, re.S | re.M)
    if not match:
        raise CheckError('%s holds no module %s' % (path, module))
    counts = {}
    for cell, _ in INSTANCE.findall(match.group(1)):
        if cell not in KEYWORDS:
            counts[cell] = counts.get(cell, 0) + 1
    return counts


def masters_of_database(path):
    if not shutil.which('openroad'):
        raise CheckError('openroad is not installed, so %s cannot be read' % path)
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as script:
        script.write(COUNT_TCL)
    try:
        run = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', '-threads', '1', script.name],
                             env=dict(os.environ, SLVT_DB=path), capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    counts = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == 'CELL':
            counts[fields[1]] = int(fields[2])
    if run.returncode != 0 or not counts:
        raise CheckError('openroad could not read %s: %s' % (path, run.stderr.strip()[-300:]))
    return counts


def masters(path, module):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError('missing file %s' % path)
    if path.endswith('.odb'):
        return masters_of_database(path)
    return masters_of_netlist(path, module)


# ---------------------------------------------------------------------------
# Counting
# ---------------------------------------------------------------------------
def tally(counts, partition):
    """Standard cells by flavour, with what was left out."""
    figures = {'R': 0, 'L': 0, 'SL': 0, 'physical': 0, 'macros': 0, 'partitions': 0, 'other': 0}
    for name, count in counts.items():
        bare = name[len('block:'):] if name.startswith('block:') else name
        flavour = KIT_CELL.search(bare)
        if bare == partition:
            figures['partitions'] += count
        elif name.startswith('block:'):
            figures['macros'] += count
        elif flavour and PHYSICAL.match(bare):
            figures['physical'] += count
        elif flavour:
            figures[flavour.group(1)] += count
        elif bare.startswith('fakeregfile'):
            figures['macros'] += count
        else:
            figures['other'] += count
    figures['cells'] = figures['R'] + figures['L'] + figures['SL']
    return figures


def share(figures):
    return 100.0 * figures['SL'] / figures['cells'] if figures['cells'] else 0.0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(
        description='SLVT share of the standard cells of dpoa_adapter, dpoa_top and the whole block.',
        epilog='A FILE ending in .odb is read with OpenROAD, any other as a Verilog netlist. '
               'Run from the repository root.')
    parser.add_argument('--adapter', metavar='FILE', help='partition netlist or database '
                        '(default: newest placed database in build/dpoa_adapter, else 1_synth.v)')
    parser.add_argument('--top', metavar='FILE', help='top netlist or database '
                        '(default: newest placed database in build/dpoa_top, else 1_synth.v)')
    parser.add_argument('--limit', type=float, default=LIMIT_PERCENT,
                        help='largest allowed share in percent (default %(default)s)')
    args = parser.parse_args()
    if args.limit > LIMIT_PERCENT:
        parser.error('the limit cannot be above the specification\'s %.0f%%' % LIMIT_PERCENT)

    # Given files are taken from the caller's folder, defaults from the root
    given = {'dpoa_adapter': args.adapter, 'dpoa_top': args.top}
    given = {block: os.path.abspath(path) for block, path in given.items() if path}
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    sources = {block: os.path.relpath(given[block]) if block in given else default_source(block)
               for block in ('dpoa_adapter', 'dpoa_top')}
    try:
        levels = {block: tally(masters(path, block), 'dpoa_adapter') for block, path in sources.items()}
    except (CheckError, OSError) as error:
        print('FAIL: %s' % error)
        return 1

    instances = levels['dpoa_top']['partitions']
    if instances == 0:
        print('FAIL: %s holds no dpoa_adapter instance, so the total cannot be formed' % sources['dpoa_top'])
        return 1
    total = {key: instances * levels['dpoa_adapter'][key] + levels['dpoa_top'][key]
             for key in ('R', 'L', 'SL', 'cells')}

    rows = [('dpoa_adapter', levels['dpoa_adapter']),
            ('dpoa_top', levels['dpoa_top']),
            ('total, %d x dpoa_adapter + top' % instances, total)]
    failed = False
    print('%-32s %8s %8s %8s %8s %7s  %s' % ('level', 'cells', 'RVT', 'LVT', 'SLVT', 'SLVT', 'result'))
    for name, figures in rows:
        value = share(figures)
        result = 'PASS' if value <= args.limit else 'FAIL, above %.0f%%' % args.limit
        failed = failed or value > args.limit
        print('%-32s %8d %8d %8d %8d %6.2f%%  %s' % (name, figures['cells'], figures['R'], figures['L'],
                                                     figures['SL'], value, result))

    print()
    for block, path in sources.items():
        figures = levels[block]
        print('%-12s %s (left out: %d taps and fill, %d macros%s)'
              % (block, path, figures['physical'], figures['macros'],
                 ', %d other cells' % figures['other'] if figures['other'] else ''))
    if instances != 4:
        print('note: %d dpoa_adapter instances in the top, where the specification has 4' % instances)
    if any(levels[block]['cells'] == 0 for block in levels):
        print('FAIL: a level has no standard cell')
        failed = True

    print()
    print('SLVT_SHARE %s' % ('FAIL' if failed else 'PASS'))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
