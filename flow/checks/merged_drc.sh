#!/bin/sh
# flow/checks/merged_drc.sh GDS TOPCELL OUT
set -u
if [ $# -ne 3 ]; then
  echo "usage: flow/checks/merged_drc.sh GDS TOPCELL OUT"
  echo "FAIL merged_drc: wrong arguments"
  exit 1
fi
threads=${MERGED_DRC_THREADS:-$(nproc)}
minutes=${MERGED_DRC_MINUTES:-240}
drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc
fillers=$(cd "$(dirname "$0")" && pwd)/filler_spacing.drc
test -f "$1" || { echo "FAIL merged_drc: no GDS $1"; exit 1; }
test -f "$drc/run_drc.py" || { echo "FAIL merged_drc: no runner $drc/run_drc.py"; exit 1; }
command -v klayout > /dev/null || { echo "FAIL merged_drc: no klayout"; exit 1; }

# klayout reads a relative path from the GDS's folder, so every path is made
# absolute.
gds=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
top=$2
mkdir -p "$3"
out=$(cd "$3" && pwd)
# MERGED_DRC_REUSE=1 judges the reports of an earlier run of the same GDS
# again, without running the decks.
reuse=${MERGED_DRC_REUSE:-0}
if [ "$reuse" = 1 ]; then
  test -f "$out/status.txt" || { echo "FAIL merged_drc: no earlier run in $out"; exit 1; }
else
  rm -rf "$out/main" "$out/filler" "$out/summary.txt"
  mkdir -p "$out/main" "$out/filler"
fi
echo "layout $gds, top cell $top, $threads threads, $minutes minutes a deck"

# FILLER SPACING
if [ "$reuse" != 1 ]; then
start=$(date +%s)
timeout "${minutes}m" klayout -b -r "$fillers" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/filler/filler_spacing.lyrdb" -rd threads="$threads" > "$out/filler/klayout.log" 2>&1
echo "filler $? $(($(date +%s) - start))" > "$out/status.txt"
grep "^rule " "$out/filler/klayout.log"

# MAIN DECK
# Every table of the main deck, recommended rules included, one table a
# process. The runner leaves the antenna deck out unless asked, and density is
# left out here: both have their own checks (antenna_deck.sh, 6_3_density.sh).
# The maximal deck is left out too, since the runner gives it one process that
# takes longer than all the tables together. Sign-off runs it on each level,
# and its filler spacing rules are run above.
start=$(date +%s)
timeout "${minutes}m" "$PYTHON_EXE" "$drc/run_drc.py" --path "$gds" --topcell "$top" --run_dir "$out/main" \
  --mp "$threads" --density_thr 1 --no_density --disable_extra_rules > "$out/main/run_drc.out" 2>&1
echo "main $? $(($(date +%s) - start))" >> "$out/status.txt"
fi

# SUMMARY
# The runner exits 1 on markers and on its own faults alike, so the verdict
# comes from the reports and from every table's log.
"$PYTHON_EXE" - "$out" "$drc" "$minutes" "$(basename "$gds" .gds)_$top" "$threads" "$gds" "$top" <<'PY'
import pathlib
import re
import sys

import klayout.db  # binds the shape types of report values
import klayout.rdb as rdb

out, drc, minutes, prefix = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), sys.argv[3], sys.argv[4]

# KIT MACROS
# The kit's SRAM layouts carry off-grid Metal1 pin shapes of their own (795 in
# RM_IHPSG13_1P_512x64_c2_bm_bist). Sign-off takes the kit's cells as right,
# so markers of the off-grid and angle tables that lie inside a placed kit
# SRAM are listed apart and not counted. Every other rule counts there too.
kit_names = {path.stem for path in (drc.parents[3] / "libs.ref" / "sg13g2_sram" / "gds").glob("*.gds")}
if not kit_names:
    sys.exit("FAIL merged_drc: no kit SRAM layouts found")
# A report item lies in the coordinates of its own cell (ptc_top, ptc_chan
# or an SRAM itself), so the SRAMs' boxes are taken in each cell's.
layout = klayout.db.Layout()
layout.read(sys.argv[6])
kit_boxes = {}
for parent in layout.each_cell():
    iterator = parent.begin_instances_rec()
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if cell.name in kit_names:
            box = cell.dbbox().transformed(iterator.dtrans() * iterator.inst_dtrans())
            kit_boxes.setdefault(parent.name, []).append(box)
        iterator.next()
placed = sum(len(boxes) for name, boxes in kit_boxes.items() if name == sys.argv[7])
kit_markers = {}


def own_geometry(rule):
    return rule.endswith("_Offgrid") or rule.endswith("_Acute")


def inside_kit(box, cell):
    if cell in kit_names:
        return True
    return any(kit.contains(box.p1) and kit.contains(box.p2) for kit in kit_boxes.get(cell, []))
faults = {"main": [], "filler": []}
runs = {"main": (None, 0), "filler": (None, 0)}
for line in (out / "status.txt").read_text().splitlines():
    name, status, seconds = line.split()
    runs[name] = (int(status), int(seconds))
    if int(status) == 124:
        faults[name].append(f"timed out after {minutes} minutes")


def load(path, deck):
    database = rdb.ReportDatabase("")
    try:
        database.load(str(path))
    except RuntimeError as error:
        faults[deck].append(f"can't read {path}: {error}")
        return None
    return database


# Markers are the report's items. The main deck runs on the hierarchy, so a
# marker inside ptc_chan counts once for all its placements.
def count(database, deck, markers):
    categories = [category for category in database.each_category()]
    for category in categories:
        items = list(database.each_item_per_category(category.rdb_id()))
        if not items:
            continue
        cell = database.cell_by_id(items[0].cell_id()).name()
        sample = None
        for value in items[0].each_value():
            for kind in ("edge_pair", "polygon", "box", "edge"):
                if getattr(value, f"is_{kind}")():
                    sample = getattr(value, kind)().bbox().center()
                    break
            if sample:
                break
        where = f"({sample.x:.3f}, {sample.y:.3f}) um in {cell}" if sample else f"in {cell}"
        counted = len(items)
        if own_geometry(category.name()):
            for item in items:
                item_cell = database.cell_by_id(item.cell_id()).name()
                boxes = []
                for value in item.each_value():
                    for kind in ("edge_pair", "polygon", "box", "edge"):
                        if getattr(value, f"is_{kind}")():
                            boxes.append(getattr(value, kind)().bbox())
                            break
                if boxes and all(inside_kit(box, item_cell) for box in boxes):
                    kit_markers[category.name()] = kit_markers.get(category.name(), 0) + 1
                    counted -= 1
        if counted == 0:
            continue
        number = markers.get((deck, category.name()), (0, where))[0] + counted
        markers[(deck, category.name())] = (number, where)
    return {category.name() for category in categories}


markers = {}
rules = {"main": set(), "filler": set()}

# FILLER SPACING RULES
filler_log = (out / "filler" / "klayout.log").read_text(errors="replace")
if "filler spacing rules completed" not in filler_log:
    faults["filler"].append(f"did not finish (exit {runs['filler'][0]}), see {out}/filler/klayout.log")
elif (database := load(out / "filler" / "filler_spacing.lyrdb", "filler")) is not None:
    rules["filler"] = count(database, "filler", markers)
    named = set(re.findall(r"^rule (\S+)", filler_log, re.M))
    if not named or named != rules["filler"]:
        faults["filler"].append("the report does not hold the rules that the log names")

# MAIN DECK
# One log a table, each ending in the deck's completion line, and one report
# that the runner merged from them. On one thread the runner runs all tables
# as one, named main.
tables = [path.stem.split("_", 2)[2] for folder in ("feol", "beol", "forbidden", "geometry", "pin")
          for path in (drc / "rule_decks" / folder).glob("*.drc")]
if sys.argv[5] == "1":
    tables = ["main"]
runner = out / "main" / "run_drc.out"
runner = runner.read_text(errors="replace") if runner.exists() else ""
unfinished = []
for table in tables:
    log = out / "main" / f"{prefix}_{table}.log"
    if not log.exists() or not re.search(rf"DRC run for tables '{table}' completed", log.read_text(errors="replace")):
        unfinished.append(table)
reports = list((out / "main").glob("*.lyrdb"))
if "generated an exception" in runner or "Traceback" in runner:
    faults["main"].append(f"the runner reports a fault, see {out}/main/run_drc.out")
if unfinished:
    faults["main"].append(f"tables {', '.join(unfinished)} did not finish (exit {runs['main'][0]})")
elif len(reports) != 1:
    faults["main"].append(f"{len(reports)} reports in {out}/main")
elif (database := load(reports[0], "main")) is not None:
    rules["main"] = count(database, "main", markers)
    missing = {"Act.a", "Gat.a", "M1.b", "TM2.a", "TM2Fil.c", "TM1Fil.c", "M5Fil.c"} - rules["main"]
    if missing:
        faults["main"].append(f"the report lacks the rules {', '.join(sorted(missing))}")

# RESULT
lines = [f"{'deck':<8} {'run time':>8} {'rules':>6} {'markers':>8}  result"]
for deck in ("main", "filler"):
    number = sum(found for (owner, _), (found, _) in markers.items() if owner == deck)
    result = "FAIL" if faults[deck] or number else "PASS"
    lines.append(f"{deck:<8} {runs[deck][1]:6d} s {len(rules[deck]):6d} {number:8d}  {result}")
    lines += [f"  fault: {fault}" for fault in faults[deck]]
lines += ["", f"{'rule':<24} {'deck':<7} {'markers':>8}  first marker"]
for (deck, rule), (number, where) in sorted(markers.items(), key=lambda entry: entry[0][1]):
    lines.append(f"{rule:<24} {deck:<7} {number:8d}  {where}")
if not markers:
    lines.append("none")
lines += ["", f"kit SRAMs placed: {placed}"]
for rule, number in sorted(kit_markers.items()):
    lines.append(f"not counted: {rule} {number} markers inside the kit's SRAM layouts")
lines.append("")
total = sum(number for number, _ in markers.values())
fault_count = len(faults["main"]) + len(faults["filler"])
if fault_count:
    lines.append(f"FAIL merged_drc: {fault_count} faults, {total} markers of {len(markers)} rules")
elif markers:
    lines.append(f"FAIL merged_drc: {total} markers of {len(markers)} rules")
else:
    lines.append(f"PASS merged_drc: no marker in {len(rules['main']) + len(rules['filler'])} rules")
(out / "summary.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if fault_count or markers else 0)
PY
