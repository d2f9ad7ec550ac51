"""Scan chain description of dpe for the chip's test: each chain traced on the final databases.

    openroad -python flow/top/scan_description.py TOP.odb TILE.odb OUT.txt

Each chain is followed from its scan_in port, load by load, through buffers and
inverters, to the SI pin of the next scan flop, a tile's scan_in pin (whose
chain is traced the same way in the tile's database) or a scan_out port. It
stops with an error on a chain that forks, loops, ends anywhere but its own
scan_out port, or whose flops are on more than one clock, so a broken chain
gives no description. A flop with only QN inverts the shifted value, as does
an inverter on the way, and the last column says whether the value at a
chain's scan_out is the complement of the value shifted in.
"""
import sys

import odb

top_path, tile_path, out_path = sys.argv[1:4]
TILE = "dpe_tile"
CHAINS = 17
PORTS_PER_TILE = 4


def load(path):
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"cannot read {path}")
    return db.getChip().getBlock()


def outputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def is_repeater(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "HB", "INV"))


def scan_terms(net, where):
    """The scan loads of a net, through buffers and inverters, with the inversions on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current.getName() in seen:
            raise SystemExit(f"{where}: net {current.getName()} reached twice through repeaters")
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm.getName(), inverted))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst, inverted))
            elif inst.getMaster().getName() == TILE and pin.startswith("scan_in["):
                found.append(("tile", iterm, inverted))
            elif is_repeater(inst) and pin == "A":
                toggle = 1 if inst.getMaster().getName().startswith("INV") else 0
                for out in outputs(inst):
                    pending.append((out.getNet(), inverted ^ toggle))
    return found


def clock_port(block, net, where):
    """The port that a clock pin's net comes from, through clock buffers and gates."""
    for _ in range(64):
        if net is None:
            break
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            break
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            break
        net = source.getNet()
    raise SystemExit(f"{where}: no clock port behind the clock pin")


def flop_output(inst, where):
    """A scan flop's output net and whether it inverts (QN) or not (Q)."""
    nets = [(iterm.getNet(), iterm.getMTerm().getName()) for iterm in outputs(inst)]
    onward = [(net, pin) for net, pin in nets if scan_terms(net, where)]
    if len(onward) != 1:
        raise SystemExit(f"{where}: {inst.getName()} continues on {len(onward)} outputs")
    net, pin = onward[0]
    if pin not in ("Q", "QN"):
        raise SystemExit(f"{where}: {inst.getName()} continues on pin {pin}")
    return net, 1 if pin == "QN" else 0


def trace(block, start, end, tiles=None):
    """Follows one chain from port start to port end. Returns flops, tile segments, inversions and clocks."""
    bterm = block.findBTerm(start)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f"{start}: no such connected port")
    net = bterm.getNet()
    flops, segments, inverted, clocks = 0, [], 0, set()
    visited = set()
    while True:
        terms = scan_terms(net, start)
        if len(terms) != 1:
            names = [term[1] if term[0] == "port" else term[1].getName() if term[0] == "flop"
                     else term[1].getInst().getName() for term in terms]
            raise SystemExit(f"{start}: {len(terms)} scan loads on net {net.getName()}: {names[:4]}")
        kind, target, toggle = terms[0]
        inverted ^= toggle
        if kind == "port":
            if target != end:
                raise SystemExit(f"{start}: ends at {target}, not {end}")
            return flops, segments, inverted, clocks
        if kind == "flop":
            if target.getName() in visited:
                raise SystemExit(f"{start}: loops at {target.getName()}")
            visited.add(target.getName())
            flops += 1
            clock = target.findITerm("CLK")
            if clock is None:
                raise SystemExit(f"{start}: {target.getName()} has no CLK pin")
            clocks.add(clock_port(block, clock.getNet(), f"{start}, {target.getName()}"))
            net, toggle = flop_output(target, start)
            inverted ^= toggle
            continue
        # A tile: its chain of the same index comes out at its scan_out pin
        if tiles is None:
            raise SystemExit(f"{start}: reaches a tile pin inside a tile")
        inst = target.getInst()
        index = target.getMTerm().getName()[len("scan_in["):-1]
        tile_flops, tile_inverted, tile_clocks = tiles[int(index)]
        for clock_pin in ("clk",):
            clocks.add(clock_port(block, inst.findITerm(clock_pin).getNet(), f"{start}, {inst.getName()}"))
        segments.append((inst.getName(), int(index), tile_flops))
        if (inst.getName(), index) in visited:
            raise SystemExit(f"{start}: loops at {inst.getName()} scan_in[{index}]")
        visited.add((inst.getName(), index))
        out = inst.findITerm(f"scan_out[{index}]")
        if out is None or out.getNet() is None:
            raise SystemExit(f"{start}: {inst.getName()} scan_out[{index}] is not connected")
        net = out.getNet()
        flops += tile_flops
        inverted ^= tile_inverted
        clocks |= tile_clocks


tile_block = load(tile_path)
tiles = {}
for index in range(PORTS_PER_TILE):
    count, segments, inverted, clocks = trace(tile_block, f"scan_in[{index}]", f"scan_out[{index}]")
    if clocks != {"clk"}:
        raise SystemExit(f"tile chain {index}: flops on {sorted(clocks)}")
    tiles[index] = (count, inverted, clocks)

top_block = load(top_path)
rows = []
for chain in range(CHAINS):
    start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
    count, segments, inverted, clocks = trace(top_block, start, end, tiles)
    if len(clocks) != 1:
        raise SystemExit(f"chain {chain}: flops on {sorted(clocks)}")
    top_flops = count - sum(segment[2] for segment in segments)
    rows.append((chain, start, end, clocks.pop(), count, top_flops, segments, inverted))

with open(out_path, "w") as out:
    out.write(f"# Scan chains of dpe, generated by flow/top/scan_description.py from {top_block.getName()} "
              f"and {tile_block.getName()}\n")
    out.write("# Each chain shifts on its clock with scan_en = 1. The top's flops of a chain come first, from\n")
    out.write("# scan_in, then the tile chains in the order given. inverted: the value at scan_out is the\n")
    out.write("# complement of the value shifted in.\n")
    out.write(f"{'chain':<6}{'scan_in':<14}{'scan_out':<15}{'clock':<7}{'flops':>6}{'top':>6}  "
              f"{'inverted':<10}tile chains (instance[index] flops)\n")
    for chain, start, end, clock, count, top_flops, segments, inverted in rows:
        parts = " ".join(f"{name}[{index}] {flops}" for name, index, flops in segments) or "none"
        out.write(f"{chain:<6}{start:<14}{end:<15}{clock:<7}{count:>6}{top_flops:>6}  "
                  f"{'yes' if inverted else 'no':<10}{parts}\n")
    total = sum(row[4] for row in rows)
    out.write(f"# {CHAINS} chains, {total} scan flops; tile chains of "
              f"{', '.join(str(tiles[index][0]) for index in range(PORTS_PER_TILE))} flops\n")
print(open(out_path).read())
