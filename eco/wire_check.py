# ============================================================================
# wire_check.py
# Wires that the ECO changed, against the release database
# ============================================================================

"""Compare the wires of two routed databases net by net.

Run as: openroad -python eco/wire_check.py RELEASE.odb ECO.odb

A net's wires are the set of its segment rectangles and vias. The check
fails when a net with a non-default rule (the clock tree's trunks) changed,
when a net of the release lost its wires or is gone, and lists every net
that the ECO routed again.
"""

import sys

import odb


def wires(block):
    shapes = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        found = set()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                path_shape = odb.dbWirePathShape()
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        found.add(("via", via.getName(), path_shape.point.x(), path_shape.point.y()))
                    else:
                        box = shape.getBox()
                        found.add((shape.getTechLayer().getName(), box.xMin(), box.yMin(),
                                   box.xMax(), box.yMax()))
        shapes[net.getName()] = (wire is not None, frozenset(found))
    return shapes


def main():
    if len(sys.argv) != 3:
        print("WIRES FAIL usage: wire_check.py RELEASE.odb ECO.odb")
        sys.exit(1)
    databases = []
    for path in sys.argv[1:]:
        database = odb.dbDatabase.create()
        if odb.read_db(database, path) is None or database.getChip() is None:
            print(f"WIRES FAIL cannot read {path}")
            sys.exit(1)
        databases.append(database)
    release_block = databases[0].getChip().getBlock()
    eco_block = databases[1].getChip().getBlock()
    release = wires(release_block)
    eco = wires(eco_block)
    ruled = {net.getName() for net in release_block.getNets() if net.getNonDefaultRule() is not None}

    changed = sorted(name for name in release if name in eco and release[name] != eco[name])
    added = sorted(name for name in eco if name not in release)
    removed = sorted(name for name in release if name not in eco)
    unwired = sorted(name for name in changed if release[name][0] and not eco[name][0])
    ruled_changed = sorted(name for name in changed if name in ruled)

    for name in changed:
        before = release[name][1]
        after = eco[name][1]
        print(f"routed again  {name}: {len(before - after)} shapes removed, {len(after - before)} added")
    for name in added:
        print(f"new           {name}: {len(eco[name][1])} shapes")
    print(f"nets {len(release)} in the release, {len(changed)} routed again, {len(added)} new, "
          f"{len(removed)} removed, {len(ruled)} with a non-default rule")

    failures = []
    if ruled_changed:
        failures.append(f"{len(ruled_changed)} nets with a non-default rule changed: {' '.join(ruled_changed[:10])}")
    if unwired:
        failures.append(f"{len(unwired)} nets lost their wires: {' '.join(unwired[:10])}")
    if removed:
        failures.append(f"{len(removed)} nets of the release are gone: {' '.join(removed[:10])}")
    for failure in failures:
        print(f"WIRES FAIL {failure}")
    if failures:
        sys.exit(1)
    print("WIRES PASS")


if __name__ == "__main__":
    main()
