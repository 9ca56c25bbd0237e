# =============================================================================
# vt_mix.py : threshold-voltage mix of the logic cells
# =============================================================================
"""Share of each threshold flavour among logic cells: openroad -python -exit vt_mix.py DB [LIMIT_PCT].

Only cells with a logic function count. Macros, filler, decap, tap and end
cells are left out and listed. Exit status 1 when the SLVT share by count is
over the limit, a cell has no known flavour, or no logic cell was found.
"""

import sys
from collections import Counter

from openroad import Design, Tech

LIMIT_PCT = 35.0
FLAVOURS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
PHYSICAL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def flavour(name):
    for suffix, kind in FLAVOURS.items():
        if name.endswith(suffix):
            return kind
    return None


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: openroad -python -exit vt_mix.py DB [LIMIT_PCT]")
        sys.exit(2)
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else LIMIT_PCT
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    micron = block.getDbUnitsPerMicron()

    counts = Counter()
    areas = Counter()
    left_out = Counter()
    unknown = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            left_out["macro"] += 1
            continue
        prefix = next((p for p in PHYSICAL_PREFIXES if name.startswith(p)), None)
        if prefix is not None or master.getType() in PHYSICAL_TYPES:
            left_out[(prefix or master.getType()).lower()] += 1
            continue
        kind = flavour(name)
        if kind is None:
            unknown[name] += 1
            continue
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / (micron * micron)

    for kind, number in sorted(left_out.items()):
        print(f"left out  {kind:12s} {number:7d}")
    if unknown:
        for name, number in sorted(unknown.items()):
            print(f"VT MIX FAIL no flavour for {number} cells of {name}")
        sys.exit(1)
    total = sum(counts.values())
    total_area = sum(areas.values())
    if total == 0:
        print("VT MIX FAIL no logic cell found")
        sys.exit(1)

    print(f"{'flavour':8s} {'cells':>7s} {'share':>6s} {'area um2':>10s} {'share':>6s}")
    for kind in FLAVOURS.values():
        print(f"{kind:8s} {counts[kind]:7d} {100.0 * counts[kind] / total:5.1f}% "
              f"{areas[kind]:10.1f} {100.0 * areas[kind] / total_area:5.1f}%")
    share = 100.0 * counts["SLVT"] / total
    area_share = 100.0 * areas["SLVT"] / total_area
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"VT MIX {verdict} SLVT {share:.1f}% of {total} logic cells ({area_share:.1f}% of their area), "
          f"limit {limit:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
