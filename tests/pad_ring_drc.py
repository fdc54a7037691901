#!/usr/bin/env python3
# ==============================================================================
# pad_ring_drc.py   The kit's DRC decks inside the pad ring of the final GDS
# ==============================================================================

"""The kit's main deck (ihp-sg13g2.drc) and its maximal deck (sg13g2_maximal.drc)
on the pad ring of the chip's GDS, counting what the project's shapes add.

The sign-off check reads the kit's pads, corners, I/O fillers and bond pads as
black boxes and does not look inside them, so a shape of the project's own
that meets their drawn shapes there (a grid via over a bond pad's via array,
say) is not seen. This check cuts each side of the die out of the GDS, from
the die edge to 60 um inside the pad ring, and runs both decks flat on it,
every rule, recommended ones too. It runs them again on a reference: the same
cut of the same layout with only the pad ring's cells left in the top cell,
which gives the markers of the kit's cells alone. A marker of the chip that
touches a pad ring cell and has no marker of the same rule at the same place
in the reference is the project's, and fails the check. Markers within 30 um
of a cut line, where the cut itself breaks shapes, are not counted on that
side; every pad ring cell lies 60 um from its own side's cut line, and the
core beyond is the sign-off check's. Markers of the reference are listed,
not counted. The kit's cells' own markers are matched by rule and place, so
a marker of the kit's that a shape of the project's moves or enlarges counts.

    python3 tests/pad_ring_drc.py --gds FINAL.gds --out DIR [--jobs N]
        [--sides west,east,south,north] [--bad]

--bad adds a Via4 array of the project's (0.19 um cuts at 0.48 um pitch, as
the grid generator lays them) over the first bond pad of each side checked,
in a copy of the top cell, and cuts only 150 um beyond that bond pad along
the side: the check must then fail.
Exit 0 only on PASS; a deck that does not run to its end, an unreadable
report or a missing pad ring is a failure.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

RING_CELL = re.compile(r"^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad_)")
MARGIN_UM = 60.0
CUT_BAND_UM = 30.0
SIDES = ("west", "east", "south", "north")
FINISHED = re.compile(r"(tables '[\w ]+'|maximum ruleSet) completed")


def fail(message):
    print(f"PAD RING DRC FAIL: {message}")
    sys.exit(1)


def deck_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        fail("PDK_ROOT is not set")
    drc = Path(root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
    decks = {"main": drc / "ihp-sg13g2.drc", "maximal": drc / "rule_decks" / "sg13g2_maximal.drc"}
    for path in decks.values():
        if not path.is_file():
            fail(f"the kit's deck {path} is missing")
    return decks


def ring_instances(top):
    found = [inst for inst in top.each_inst() if RING_CELL.match(inst.cell.name)]
    if not found:
        fail(f"no pad ring cell (sg13g2_IOPad*, sg13g2_Corner, sg13g2_Filler*, bondpad_*) in {top.name}")
    return found


def side_windows(layout, top, instances, sides):
    """Each side from the die edge to MARGIN_UM inside the ring's inner edge."""
    die = top.bbox()
    margin = round(MARGIN_UM / layout.dbu)
    # Each cell belongs to the die edge that it lies nearest to.
    near = {side: [] for side in SIDES}
    for inst in instances:
        b = inst.bbox()
        gaps = {"west": b.left - die.left, "east": die.right - b.right,
                "south": b.bottom - die.bottom, "north": die.top - b.top}
        near[min(gaps, key=gaps.get)].append(b)
    if not all(near.values()):
        fail(f"no pad ring cell on the {', '.join(side for side in SIDES if not near[side])} side")
    west = max(b.right for b in near["west"])
    east = min(b.left for b in near["east"])
    south = max(b.top for b in near["south"])
    north = min(b.bottom for b in near["north"])
    print("inner edges of the pad ring: west %.2f, east %.2f, south %.2f, north %.2f um"
          % tuple(value * layout.dbu for value in (west, east, south, north)))
    windows = {"west": db.Box(die.left, die.bottom, west + margin, die.top),
               "east": db.Box(east - margin, die.bottom, die.right, die.top),
               "south": db.Box(die.left, die.bottom, die.right, south + margin),
               "north": db.Box(die.left, north - margin, die.right, die.top)}
    return {side: windows[side] for side in sides}


def counted_zone(window, die, dbu):
    """The part of a cut that lies CUT_BAND_UM or more from each of its cut lines.

    Shapes broken by the cut give markers along its lines; they are left to the
    side that holds those shapes whole. A window's edge on the die's edge is no
    cut. Every pad ring cell of a side lies MARGIN_UM from its side's cut line,
    so each is counted on its own side.
    """
    band = round(CUT_BAND_UM / dbu)
    return db.Box(window.left + (band if window.left > die.left else 0),
                  window.bottom + (band if window.bottom > die.bottom else 0),
                  window.right - (band if window.right < die.right else 0),
                  window.top - (band if window.top < die.top else 0))


def add_bad_vias(layout, top, instances, windows):
    """A Via4 array of the top cell's own over the first bond pad of each side.

    Each side's window then shrinks to 150 um beyond that bond pad along the side.
    """
    via4 = layout.layer(66, 0)
    cut, pitch, reach = round(0.19 / layout.dbu), round(0.48 / layout.dbu), round(150 / layout.dbu)
    for side, window in list(windows.items()):
        pads = sorted((inst.bbox() for inst in instances
                       if inst.cell.name.startswith("bondpad_") and window.contains(inst.bbox().center())),
                      key=lambda box: (box.left, box.bottom))
        if not pads:
            fail(f"--bad: no bond pad on the {side} side")
        pad = pads[0]
        count = 0
        for x in range(pad.left + pitch, pad.left + pitch * 41, pitch):
            for y in range(pad.bottom + pitch, pad.bottom + pitch * 41, pitch):
                top.shapes(via4).insert(db.Box(x, y, x + cut, y + cut))
                count += 1
        if side in ("west", "east"):
            windows[side] = db.Box(window.left, max(window.bottom, pad.bottom - reach),
                                   window.right, min(window.top, pad.top + reach))
        else:
            windows[side] = db.Box(max(window.left, pad.left - reach), window.bottom,
                                   min(window.right, pad.right + reach), window.top)
        print(f"bad input: {count} Via4 cuts of the top cell over the bond pad at "
              f"({pad.left * layout.dbu:.2f}, {pad.bottom * layout.dbu:.2f}) um")


def write_cuts(layout, top, instances, windows, folder):
    """GDS files of each side: the chip, and the reference with the ring's cells alone."""
    reference = layout.create_cell(f"{top.name}_ring_only")
    for inst in instances:
        reference.insert(inst.cell_inst)
    jobs = []
    for side, window in windows.items():
        for kind, cell in (("chip", top), ("reference", reference)):
            index = layout.clip(cell.cell_index(), window)
            layout.cell(index).name = f"{kind}_{side}"
            options = db.SaveLayoutOptions()
            options.add_cell(index)
            options.write_context_info = False
            path = folder / f"{kind}_{side}.gds"
            layout.write(str(path), options)
            jobs.append((kind, side, path))
    return jobs


def run_deck(deck_name, deck, gds, top_name, folder):
    report = folder / f"{top_name}_{deck_name}.lyrdb"
    log = folder / f"{top_name}_{deck_name}.log"
    report.unlink(missing_ok=True)
    argv = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={top_name}",
            "-rd", f"report={report.resolve()}"]
    # Flat, so that every marker is in the top cell's coordinates
    argv += ["-rd", "run_mode=flat"]
    if deck_name == "main":
        argv += ["-rd", "no_recommended=false"]
    with open(log, "w") as out:
        try:
            code = subprocess.run(argv, stdout=out, stderr=subprocess.STDOUT, timeout=3 * 3600).returncode
        except subprocess.TimeoutExpired:
            return f"{deck.name} on {gds.name} timed out; see {log}", None
    text = log.read_text(errors="replace")
    if code != 0 or not FINISHED.search(text):
        return f"{deck.name} on {gds.name} did not run to its end (exit {code}); see {log}", None
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        return f"{deck.name} left no readable report {report}: {error}", None
    if root.find("items") is None:
        return f"{report} has no items section", None
    return None, markers(root, report, top_name)


POINT = re.compile(r"(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)")


def markers(root, report, top_name):
    """(rule, box in um) of each item; an item without coordinates, or in a cell
    other than the top, is an unread line."""
    found = []
    for item in root.iterfind("items/item"):
        rule = (item.findtext("category") or "").strip("'\"")
        if (item.findtext("cell") or top_name).split(":")[0] != top_name:
            fail(f"{report}: a marker in cell {item.findtext('cell')}, not in the flat top cell {top_name}")
        shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in POINT.findall(shapes)]
        if not rule or not points:
            fail(f"{report}: an item without a rule or a place: {ElementTree.tostring(item)[:200]!r}")
        xs, ys = zip(*points)
        found.append((rule, (min(xs), min(ys), max(xs), max(ys))))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--sides", default=",".join(SIDES))
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()

    sides = args.sides.split(",")
    if not sides or any(side not in SIDES for side in sides):
        fail(f"--sides takes some of {', '.join(SIDES)}")
    if not Path(args.gds).is_file():
        fail(f"no GDS at {args.gds}")
    decks = deck_paths()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for old in list(folder.glob("*.gds")) + list(folder.glob("*.lyrdb")) + list(folder.glob("*.log")):
        old.unlink()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells")
    top = tops[0]
    instances = ring_instances(top)
    ring = db.Region([inst.bbox() for inst in instances]).merged()
    windows = side_windows(layout, top, instances, sides)
    print(f"{len(instances)} pad ring cells in {top.name}; sides {', '.join(sides)}, "
          f"cut to {MARGIN_UM:.0f} um inside the ring")
    if args.bad:
        add_bad_vias(layout, top, instances, windows)
    jobs = write_cuts(layout, top, instances, windows, folder)

    runs = [(deck_name, deck, path, f"{kind}_{side}", kind)
            for kind, side, path in jobs for deck_name, deck in decks.items()]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_deck, deck_name, deck, path, name, folder): (deck_name, name, kind)
                   for deck_name, deck, path, name, kind in runs}
        for future in concurrent.futures.as_completed(futures):
            deck_name, name, kind = futures[future]
            problem, found = future.result()
            if problem:
                fail(problem)
            results[deck_name, name] = found
            print(f"ran {deck_name} deck on {name}: {len(found)} markers")

    dbu = layout.dbu
    ring_um = ring.sized(1)  # a marker on a cell's edge touches it

    def on_ring(box):
        return not ring_um.interacting(db.Region(db.DBox(*box).to_itype(dbu).enlarged(1))).is_empty()

    def key(rule, box):
        return rule, tuple(round(value, 3) for value in box)

    new = collections.defaultdict(list)
    kit = collections.Counter()
    for deck_name in decks:
        for side in sides:
            own = {key(rule, box) for rule, box in results[deck_name, f"reference_{side}"]}
            for rule, box in results[deck_name, f"reference_{side}"]:
                if db.DBox(*box).to_itype(dbu).inside(counted_zone(windows[side], top.bbox(), dbu)) and on_ring(box):
                    kit[deck_name, rule] += 1
            zone = counted_zone(windows[side], top.bbox(), dbu)
            for rule, box in results[deck_name, f"chip_{side}"]:
                inside = db.DBox(*box).to_itype(dbu).inside(zone)
                if inside and on_ring(box) and key(rule, box) not in own:
                    new[deck_name, rule].append(box)

    for (deck_name, rule), count in sorted(kit.items()):
        print(f"kit cells alone: {deck_name} {rule}: {count} markers (not counted)")
    total = 0
    for (deck_name, rule), boxes in sorted(new.items()):
        places = sorted(set(boxes))
        total += len(places)
        shown = "; ".join(f"({(b[0] + b[2]) / 2:.3f}, {(b[1] + b[3]) / 2:.3f})" for b in places[:4])
        print(f"FAIL {deck_name} {rule}: {len(places)} markers of the project's shapes at {shown} um")
    if total:
        print(f"PAD RING DRC FAIL: {total} markers in the pad ring that the kit's cells alone do not give")
        return 1
    print(f"PAD RING DRC PASS: no marker in the pad ring beyond the kit's cells' own "
          f"({len(runs)} deck runs on {len(sides)} sides)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
