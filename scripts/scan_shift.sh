#!/bin/bash
# ============================================================================
# scan_shift.sh : scan shift simulation of the placed netlists
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

usage() {
  cat <<EOF
usage: scripts/scan_shift.sh [--grade G] [--level adapter|top|both] [--adapter-db ODB]
                             [--top-db ODB] [--adapter NETLIST] [--top NETLIST] [--full]
                             [--work DIR]

Writes the netlists of the placed databases, traces every scan chain from
scan_in to scan_out (length, polarity, clock, tail flop, flops left out) and
shifts a pattern through all chains in Icarus Verilog: the 4 chains of
dpoa_adapter, and the 19 ports of dpoa_top, 16 of them through the four
partition instances.

  --grade G          speed grade (default 1125). Another grade's default
                     databases and scratch folder lie under build/grade_G
                     instead of build
  --level LEVEL      adapter, top or both (default both)
  --adapter-db ODB   partition database (default build/dpoa_adapter/5_place_detail.odb,
                     or 4_place_global.odb where detailed placement is missing)
  --top-db ODB       top database (default as above, under build/dpoa_top)
  --adapter NETLIST  use this partition netlist instead of writing one
  --top NETLIST      use this top netlist instead of writing one
  --full             simulate every cell, not only the shift cone (several times slower)
  --work DIR         scratch folder (default build/checks/scan_shift)

Exit status 0 only when every chain passes the trace and the shift.
EOF
}

grade=1125
level=both
adapter_db=
top_db=
adapter_netlist=
top_netlist=
scope=pruned
work=

while [ $# -gt 0 ]; do
  case $1 in
    --grade)       grade=$2; shift 2 ;;
    --level)       level=$2; shift 2 ;;
    --adapter-db)  adapter_db=$2; shift 2 ;;
    --top-db)      top_db=$2; shift 2 ;;
    --adapter)     adapter_netlist=$2; shift 2 ;;
    --top)         top_netlist=$2; shift 2 ;;
    --full)        scope=full; shift ;;
    --work)        work=$2; shift 2 ;;
    -h|--help)     usage; exit 0 ;;
    *)             usage >&2; echo "FAIL: unknown argument $1" >&2; exit 2 ;;
  esac
done
case $level in
  adapter) levels=(adapter) ;;
  top)     levels=(top) ;;
  both)    levels=(adapter top) ;;
  *)       usage >&2; echo "FAIL: unknown level $level" >&2; exit 2 ;;
esac

# Speed grade
build=build
if [ "$grade" != 1125 ]; then
  build=build/grade_$grade
  if [ ! -d "flow/grade_$grade" ]; then
    echo "FAIL: unknown speed grade $grade, there is no flow/grade_$grade" >&2
    exit 2
  fi
fi
work=${work:-$build/checks/scan_shift}

# Also called inside command substitutions, so everything goes to stderr
fail() {
  echo "FAIL: $*" >&2
  echo "SCAN_SHIFT FAIL" >&2
  exit 1
}

latest_db() {
  if [ -s "$build/$1/5_place_detail.odb" ]; then
    echo "$build/$1/5_place_detail.odb"
  else
    echo "$build/$1/4_place_global.odb"
  fi
}

# ---------------------------------------------------------------------------
# Inputs and tools
# ---------------------------------------------------------------------------
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
memory_model=tb/models/fakeregfile_128x64.sv
bench=tb/scan_shift_tb.sv

for file in "$memory_model" "$bench"; do
  [ -s "$file" ] || fail "missing file $file"
done
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done

rm -rf "$work"
mkdir -p "$work/cells"
start=$SECONDS

# ---------------------------------------------------------------------------
# Netlists of the placed databases
# ---------------------------------------------------------------------------
cat > "$work/write_netlist.tcl" <<'TCL'
read_db $::env(SCAN_DB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
TCL

# Prints the netlist to use for a block; a failure stops the script
netlist_of() {
  local block=$1 given=$2 db=$3
  if [ -n "$given" ]; then
    [ -s "$given" ] || fail "missing netlist $given"
    echo "$given"
    return
  fi
  [ -n "$db" ] || db=$(latest_db "$block")
  [ -s "$db" ] || fail "missing database $db"
  command -v openroad > /dev/null || fail "openroad is not installed"
  SCAN_DB=$db SCAN_NETLIST=$work/$block.placed.v \
    openroad -no_init -no_splash -exit -threads 4 "$work/write_netlist.tcl" \
    > "$work/$block.write.log" 2>&1 || fail "netlist of $db, see $work/$block.write.log"
  [ -s "$work/$block.placed.v" ] || fail "no netlist written from $db"
  echo "$work/$block.placed.v"
}

adapter_netlist=$(netlist_of dpoa_adapter "$adapter_netlist" "$adapter_db")
top_netlist_used=none
if [[ " ${levels[*]} " == *" top "* ]]; then
  top_netlist_used=$(netlist_of dpoa_top "$top_netlist" "$top_db")
fi

# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------
# The kit ships RVT models only.  The LVT and SLVT cells have the same
# functions, so their models are the RVT files with the module names renamed.
for group in AO INVBUF OA SIMPLE SEQ; do
  source_file=$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -n 1)
  [ -n "$source_file" ] || fail "no $group RVT model in $cell_dir"
  cp "$source_file" "$work/cells/${group}_R.v"
  for flavour in L SL; do
    sed -E "s/^(module [A-Za-z0-9_]+_ASAP7_75t_)R\b/\1$flavour/" "$source_file" \
      > "$work/cells/${group}_$flavour.v"
  done
done

# ---------------------------------------------------------------------------
# Chain trace, shift cone and bench include
# ---------------------------------------------------------------------------
cat > "$work/trace.py" <<'PY'
import os
import re
import shutil
import sys

# ---------------------------------------------------------------------------
# Netlist reading
# ---------------------------------------------------------------------------
PORT = '<port>'
BUFFER = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^INV')
SCAN_FLOP = re.compile(r'^SDFH')
CLOCK_GATE = re.compile(r'^ICG')
SYNC_FIRST = re.compile(r'\.stage1\b')


def output_pins(paths):
    """Output pin names of every module in the given Verilog files."""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^\s*module\s+(\S+)\s*[#(;](.*?)^\s*endmodule', text, re.S | re.M):
            body = match.group(2)
            names = set()
            for decl in re.finditer(r'^\s*output\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);', body, re.M):
                names.update(n.strip() for n in decl.group(1).split(',') if n.strip())
            for decl in re.finditer(r'\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)', body):
                names.add(decl.group(1))
            outputs[match.group(1)] = names
    return outputs


class Module:
    def __init__(self, path, name):
        text = open(path).read()
        match = re.search(r'^\s*module\s+%s\b(.*?)^\s*endmodule' % re.escape(name), text, re.S | re.M)
        if not match:
            raise SystemExit('FAIL: no module %s in %s' % (name, path))
        self.name = name
        self.width = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.statements = []
        statements = match.group(1).split(';')
        self.header = statements[0]
        for text in statements[1:]:
            statement = text.strip()
            self.statements.append((None, text))
            decl = re.match(r'^(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$', statement, re.S)
            if decl:
                for net in decl.group(4).split(','):
                    net = net.strip()
                    if decl.group(2) is not None:
                        self.width[net] = (int(decl.group(2)), int(decl.group(3)))
                    if decl.group(1) == 'input':
                        self.inputs.add(net)
                    elif decl.group(1) == 'output':
                        self.outputs.add(net)
                continue
            inst = re.match(r'^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$', statement, re.S)
            if not inst:
                continue
            cell, name, body = inst.groups()
            self.statements[-1] = (name, text)
            self.cells[name] = cell
            self.pins[name] = {}
            for pin in re.finditer(r'\.(\w+)\s*\(([^()]*)\)', body):
                bits = self.bits(pin.group(2))
                for index, net in enumerate(bits):
                    key = pin.group(1) if len(bits) == 1 else '%s[%d]' % (pin.group(1), len(bits) - 1 - index)
                    self.pins[name][key] = net

    def bits(self, expr):
        expr = expr.strip()
        if not expr:
            return []
        if expr.startswith('{'):
            result = []
            for part in expr[1:-1].split(','):
                result += self.bits(part)
            return result
        if expr.startswith('\\'):
            return [expr.split()[0]]
        match = re.match(r'^(\w+)\[(\d+):(\d+)\]$', expr)
        if match:
            name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (name, i) for i in range(msb, lsb + step, step)]
        if re.match(r"^\d+'[bhd]", expr):
            return ['<const>']
        if expr in self.width:
            msb, lsb = self.width[expr]
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (expr, i) for i in range(msb, lsb + step, step)]
        return [expr]

    def connect(self, outputs):
        self.cell_outputs = outputs
        self.driver = {}
        self.loads = {}
        for port in self.inputs:
            for net in self.bits(port):
                self.driver[net] = (PORT, net)
        for port in self.outputs:
            for net in self.bits(port):
                self.loads.setdefault(net, []).append((PORT, net))
        for name, pins in self.pins.items():
            cell_outputs = outputs.get(self.cells[name], set())
            for pin, net in pins.items():
                if pin.split('[')[0] in cell_outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# ---------------------------------------------------------------------------
# Tracing
# ---------------------------------------------------------------------------
def scan_loads(module, net, inverted, seen=None):
    """SI pins, scan output ports and block scan inputs that a net reaches
    through buffers and inverters, each with its polarity."""
    seen = seen if seen is not None else set()
    if net in seen:
        return []
    seen.add(net)
    found = []
    for inst, pin in module.loads.get(net, []):
        if inst == PORT:
            if net.startswith('scan_out['):
                found.append(('port', net, inverted))
            continue
        cell = module.cells[inst]
        if pin == 'A' and (BUFFER.match(cell) or INVERTER.match(cell)):
            output_net = module.pins[inst].get('Y')
            if output_net:
                found += scan_loads(module, output_net, inverted ^ bool(INVERTER.match(cell)), seen)
        elif pin == 'SI' and SCAN_FLOP.match(cell):
            found.append(('flop', inst, inverted))
        elif pin.startswith('scan_in[') and not SCAN_FLOP.match(cell):
            found.append(('block', (inst, pin), inverted))
    return found


def clock_root(module, net):
    for _ in range(64):
        inst, pin = module.driver.get(net, (None, None))
        if inst is None:
            return 'undriven'
        if inst == PORT:
            return pin
        cell = module.cells[inst]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = module.pins[inst].get('A')
        elif CLOCK_GATE.match(cell):
            net = module.pins[inst].get('CLK')
        else:
            return cell
    return 'loop'


def trace_chain(module, port, blocks):
    """Record of the chain that starts at scan_in[port]."""
    chain = {'port': port, 'flops': [], 'length': 0, 'inverted': False,
             'clocks': set(), 'errors': [], 'last': None}
    net = 'scan_in[%d]' % port
    inverted = False
    visited = set()
    while True:
        found = scan_loads(module, net, inverted)
        if len(found) != 1:
            where = chain['flops'][-1] if chain['flops'] else 'scan_in[%d]' % port
            what = 'reaches no scan pin' if not found else 'forks to %d scan pins' % len(found)
            chain['errors'].append('after %s (%d flops) the chain %s' % (where, chain['length'], what))
            return chain
        kind, target, inverted = found[0]
        if kind == 'port':
            chain['inverted'] = inverted
            if target != 'scan_out[%d]' % port:
                chain['errors'].append('ends on %s' % target)
            else:
                chain['complete'] = True
            return chain
        if kind == 'flop':
            if target in visited:
                chain['errors'].append('loops back to %s' % target)
                return chain
            visited.add(target)
            chain['flops'].append(target)
            chain['length'] += 1
            chain['last'] = target
            chain['clocks'].add(clock_root(module, module.pins[target].get('CLK')))
            inverted = not inverted
            net = module.pins[target]['QN']
            continue
        inst, pin = target
        bit = int(pin[pin.index('[') + 1:-1])
        inner = blocks[inst].get(bit)
        chain['via'] = '%s chain %d' % (inst, bit)
        if inner is None or inner['errors']:
            chain['errors'].append('%s chain %d is broken' % (inst, bit))
            return chain
        if bit != port % 4:
            chain['errors'].append('enters %s on scan_in[%d]' % (inst, bit))
        chain['length'] += inner['length']
        chain['last'] = '%s/%s' % (inst, inner['last'])
        chain['clocks'].add(clock_root(module, module.pins[inst].get('clk')))
        inverted = inverted ^ inner['inverted']
        net = module.pins[inst].get('scan_out[%d]' % bit)
        if net is None:
            chain['errors'].append('%s scan_out[%d] is unconnected' % (inst, bit))
            return chain


# ---------------------------------------------------------------------------
# Shift cone
# ---------------------------------------------------------------------------
def shift_cone(module, nets):
    """Instances that can reach an SI, SE or CLK pin or a scan port.  A scan
    flop's D, a clock gate's ENA and a partition's function pins are not
    followed, because scan_en masks them; where it fails to, they read
    unknown and the shift fails."""
    keep = set()
    seen = set()
    queue = list(nets)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        inst, _ = module.driver.get(net, (None, None))
        if inst is None or inst == PORT:
            continue
        keep.add(inst)
        cell = module.cells[inst]
        follow = None
        if SCAN_FLOP.match(cell):
            follow = ('SI', 'SE', 'CLK')
        elif CLOCK_GATE.match(cell):
            follow = ('CLK', 'SE')
        elif cell == 'dpoa_adapter':
            follow = ('clk', 'scan_en') + tuple('scan_in[%d]' % bit for bit in range(4))
        outputs = module.cell_outputs.get(cell, set())
        for pin, pin_net in module.pins[inst].items():
            if pin.split('[')[0] not in outputs and (follow is None or pin in follow):
                queue.append(pin_net)
    return keep


def write_pruned(module, path):
    starts = []
    keep = set()
    for name, cell in module.cells.items():
        pins = module.pins[name]
        if SCAN_FLOP.match(cell):
            keep.add(name)
            starts += [pins.get(p) for p in ('SI', 'SE', 'CLK') if pins.get(p)]
        elif cell == 'dpoa_adapter':
            keep.add(name)
            starts += [n for p, n in pins.items() if p.startswith('scan_in') or p in ('scan_en', 'clk')]
    for port in module.outputs:
        if port.startswith('scan_out'):
            starts += module.bits(port)
    keep |= shift_cone(module, starts)
    texts = [text for name, text in module.statements if name is None or name in keep]
    with open(path, 'w') as handle:
        handle.write('module %s%s;%s\nendmodule\n' % (module.name, module.header, ';'.join(texts)))
    return len(keep), len(module.cells)


# ---------------------------------------------------------------------------
# Level checks, table and bench include
# ---------------------------------------------------------------------------
def hier(prefix, name):
    return '%s.%s' % (prefix, name + ' ' if name.startswith('\\') else name)


def check_level(module, chains, expected_clock):
    errors = []
    flops = [n for n, c in module.cells.items() if SCAN_FLOP.match(c)]
    count = {}
    for chain in chains.values():
        for flop in chain['flops']:
            count[flop] = count.get(flop, 0) + 1
    orphans = [f for f in flops if f not in count]
    if orphans:
        errors.append('%d scan flops on no chain, first %s' % (len(orphans), orphans[0]))
    for port, chain in chains.items():
        clocks = sorted(chain['clocks'])
        if len(clocks) > 1:
            chain['errors'].append('mixes clocks %s' % ' '.join(clocks))
        elif clocks and clocks[0] != expected_clock(port):
            chain['errors'].append('on %s, expected %s' % (clocks[0], expected_clock(port)))
        if chain['last'] and SYNC_FIRST.search(chain['last']):
            chain['errors'].append('ends on a synchronizer first stage %s' % chain['last'])
    return flops, errors


def print_level(title, chains, errors):
    print(title)
    print('  %-6s %-6s %-6s %-9s %s' % ('chain', 'clock', 'flops', 'output', 'trace'))
    for port in sorted(chains):
        chain = chains[port]
        status = 'ok' if not chain['errors'] else 'FAIL ' + '; '.join(chain['errors'])
        print('  %-6d %-6s %-6d %-9s %s' % (port, ','.join(sorted(chain['clocks'])) or '-',
                                          chain['length'],
                                          'inverted' if chain['inverted'] else 'true', status))
    for error in errors:
        print('  FAIL %s' % error)


def write_include(path, chains, expected_clock, flop_paths):
    on_pclk = {port: expected_clock(port) == 'pclk' for port in chains}
    cycles = {}
    for clock in (False, True):
        lengths = [c['length'] for p, c in chains.items() if on_pclk[p] == clock]
        cycles[clock] = 2 * max(lengths) + 16 if lengths else 0
    lines = ['localparam int PORTS       = %d;' % (max(chains) + 1),
             'localparam int CLK_CYCLES  = %d;' % cycles[False],
             'localparam int PCLK_CYCLES = %d;' % cycles[True],
             'localparam int CYCLES      = %d;' % max(cycles.values()),
             'localparam int SCAN_FLOPS  = %d;' % len(flop_paths),
             '']
    tables = (('int', 'chain_length', lambda c: c['length'] if c.get('complete') else 0),
              ('bit', 'chain_inverted', lambda c: int(c['inverted'])),
              ('bit', 'chain_sound', lambda c: int(not c['errors'])),
              ('bit', 'chain_on_pclk', lambda c: int(on_pclk[c['port']])))
    for kind, name, value in tables:
        lines += ['function automatic %s %s(int port);' % (kind, name), '  case (port)']
        lines += ['    %d: return %d;' % (port, value(chains[port])) for port in sorted(chains)]
        lines += ['    default: return 0;', '  endcase', 'endfunction', '']
    lines += ['task automatic count_unknown_flops(output int unknown, output string first);',
              '  unknown = 0;', '  first = "";']
    for flop in flop_paths:
        text = flop.replace('\\', '\\\\')
        lines.append('  if ($isunknown(%s.QN)) begin if (unknown == 0) first = "%s"; unknown++; end'
                     % (flop, text))
    lines += ['endtask', '']
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines))


def main():
    level, adapter_path, top_path, out_dir, full = sys.argv[1:6]
    outputs = output_pins(sys.argv[6:] + [adapter_path])
    failed = False

    adapter = Module(adapter_path, 'dpoa_adapter')
    adapter.connect(outputs)
    adapter_chains = {port: trace_chain(adapter, port, {}) for port in range(4)}
    adapter_flops, errors = check_level(adapter, adapter_chains, lambda port: 'clk')
    failed = bool(errors) or any(c['errors'] for c in adapter_chains.values())
    if level == 'adapter' or failed:
        print_level('dpoa_adapter  %s' % adapter_path, adapter_chains, errors)
    netlists = [(adapter, 'dpoa_adapter')]

    if level == 'adapter':
        chains, clock = adapter_chains, (lambda port: 'clk')
        paths = [hier('dut', f) for f in adapter_flops]
    else:
        top = Module(top_path, 'dpoa_top')
        top.connect(outputs)
        instances = sorted(n for n, c in top.cells.items() if c == 'dpoa_adapter')
        blocks = {inst: adapter_chains for inst in instances}
        chains = {port: trace_chain(top, port, blocks) for port in range(19)}
        for port in range(16):
            via = chains[port].get('via', '')
            if via != 'u_adapter%d chain %d' % (port // 4, port % 4):
                chains[port]['errors'].append('runs through %s, expected u_adapter%d chain %d'
                                              % (via or 'no partition', port // 4, port % 4))
        clock = lambda port: 'pclk' if port == 18 else 'clk'
        top_flops, errors = check_level(top, chains, clock)
        if len(instances) != 4:
            errors.append('%d dpoa_adapter instances, expected 4' % len(instances))
        print_level('dpoa_top  %s' % top_path, chains, errors)
        failed = failed or bool(errors) or any(c['errors'] for c in chains.values())
        paths = [hier('dut', f) for f in top_flops]
        for inst in instances:
            paths += [hier('dut.' + inst, f) for f in adapter_flops]
        netlists.append((top, 'dpoa_top'))

    write_include(os.path.join(out_dir, 'chains.svh'), chains, clock, paths)
    for module, name in netlists:
        path = os.path.join(out_dir, name + '.v')
        if full == 'full':
            shutil.copyfile(adapter_path if name == 'dpoa_adapter' else top_path, path)
        else:
            kept, total = write_pruned(module, path)
            print('%s: %d of %d instances in the shift cone' % (name, kept, total))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
PY

# ---------------------------------------------------------------------------
# Trace and shift, level by level
# ---------------------------------------------------------------------------
status=0
for current in "${levels[@]}"; do
  dir=$work/$current
  mkdir -p "$dir"
  echo
  python3 "$work/trace.py" "$current" "$adapter_netlist" "$top_netlist_used" "$dir" "$scope" \
    "$work"/cells/*.v "$memory_model" || status=1
  [ -s "$dir/chains.svh" ] || fail "$current: the trace wrote no chain table"

  defines=()
  sources=("$dir/dpoa_adapter.v")
  if [ "$current" = top ]; then
    defines=(-DLEVEL_TOP)
    sources=("$dir/dpoa_top.v" "$dir/dpoa_adapter.v")
  fi

  # Icarus reports every edge-sensitive ifnone path of the kit models as
  # unsupported. Those paths only carry delays, so the notes stay in the log.
  iverilog -g2012 "${defines[@]}" -I "$dir" -o "$dir/bench.vvp" -s scan_shift_tb \
    "$bench" "${sources[@]}" "$memory_model" "$work"/cells/*.v > "$dir/build.log" 2>&1 \
    || { tail -n 20 "$dir/build.log"; fail "$current: build, see $dir/build.log"; }
  vvp -n "$dir/bench.vvp" > "$dir/run.log" 2>&1 || true
  sed -n '/^chain /,/^SCAN_SHIFT/p' "$dir/run.log" | sed "s/^/  /"
  if ! grep -qx "SCAN_SHIFT PASS" "$dir/run.log"; then
    grep -q "^SCAN_SHIFT FAIL" "$dir/run.log" \
      || echo "FAIL: $current: the bench ended without a verdict, see $dir/run.log"
    status=1
  fi
done

echo
echo "run time $((SECONDS - start)) s, logs in $work"
if [ $status -eq 0 ]; then
  echo "SCAN_SHIFT PASS"
else
  echo "SCAN_SHIFT FAIL"
fi
exit $status
