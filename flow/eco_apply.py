# ============================================================================
# eco_apply.py : apply listed cell swaps to a routed database
# ============================================================================
# Usage: openroad -python -exit flow/eco_apply.py SOURCE.odb SWAPS.txt RESULT.odb
#
# The database is opened on its own, apart from the OpenROAD session, so no
# router or extractor touches its wires: the extractor drops pin-access
# patches, and a swap in the session's database crashed the global router.

import sys

import odb

source, swaps, result = sys.argv[1:4]

database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()

count = 0
with open(swaps) as listing:
    for line in listing:
        if not line.strip() or line.startswith("#"):
            continue
        name, old, new = line.split()
        inst = block.findInst(name)
        master = database.findMaster(new)
        if inst is None or master is None:
            sys.exit(f"eco_apply: {name} or {new} not found")
        if inst.getMaster().getName() != old:
            sys.exit(f"eco_apply: {name} is {inst.getMaster().getName()}, not {old}")
        inst.swapMaster(master)
        count += 1

odb.write_db(database, result)
print(f"eco_apply: {count} cells swapped, written to {result}")
