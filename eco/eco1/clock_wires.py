"""ECO 1: the clock trunk and band nets keep their wires.

Run by OpenROAD's Python: openroad -python -no_splash -exit clock_wires.py START.odb FINAL.odb

Every net of the start database that carries a non-default rule (the clock
trunk and band nets) must be in the final database with the same rule and a
wire that decodes to the same paths, points, vias, patches and pins. Prints
one line a net and a verdict line, and exits 1 on any difference, on a
missing net or wire, or when the start has no such net.
"""

import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"CLOCK WIRES FAIL: {path} holds no block")
    return chip.getBlock()


def decode(net):
    """The wire as a list of its opcodes and their values."""
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return ops
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            ops.append((op, decoder.getLayer().getName(), str(decoder.getWireType())))
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            ops.append((op, str(decoder.getPoint()), str(decoder.getPoint_ext()) if op == odb.dbWireDecoder.POINT_EXT else ""))
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append((op, decoder.getTechVia().getName()))
        elif op == odb.dbWireDecoder.VIA:
            ops.append((op, decoder.getVia().getName()))
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            ops.append((op, iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif op == odb.dbWireDecoder.BTERM:
            ops.append((op, decoder.getBTerm().getName()))
        elif op == odb.dbWireDecoder.RULE:
            ops.append((op, decoder.getRule().getName()))
        else:
            # RECT (a patch) and the rest: the opcode's place in the list
            ops.append((op,))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_wires.py START.odb FINAL.odb")
    start = load(sys.argv[1])
    final = load(sys.argv[2])
    nets = [net for net in start.getNets() if net.getNonDefaultRule() is not None]
    if not nets:
        print(f"CLOCK WIRES FAIL: {sys.argv[1]} has no net with a non-default rule")
        return 1
    failed = 0
    for net in sorted(nets, key=lambda n: n.getName()):
        name = net.getName()
        other = final.findNet(name)
        if other is None:
            print(f"{name}: not in the final database")
            failed += 1
            continue
        rule = other.getNonDefaultRule()
        if rule is None or rule.getName() != net.getNonDefaultRule().getName():
            print(f"{name}: the final database has another rule")
            failed += 1
            continue
        before = decode(net)
        after = decode(other)
        if before is None or after is None:
            print(f"{name}: no wire in the {'start' if before is None else 'final'} database")
            failed += 1
        elif before != after:
            differ = sum(1 for a, b in zip(before, after) if a != b) + abs(len(before) - len(after))
            print(f"{name}: wire differs ({len(before)} and {len(after)} entries, {differ} differ)")
            failed += 1
        else:
            print(f"{name}: same wire ({len(before)} entries)")
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"CLOCK WIRES {verdict}: {len(nets) - failed} of {len(nets)} trunk-rule nets keep their wires")
    return 1 if failed else 0


sys.exit(main())
