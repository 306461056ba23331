#!/usr/bin/env python3
# DRC window coverage

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

import klayout.db as db
import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent / "signoff"))
import cells  # noqa: E402
from netlist import CheckError  # noqa: E402

WINDOW_UM = 10.0
# Sign-off writes each shape that touches a window grown by this margin into that window's GDS
MARGIN_UM = 0.6


def die_area(def_path):
    units, points = None, None
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [tuple(map(int, pair)) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith(("COMPONENTS", "ROW", "TRACKS")):
                break
    if units is None or not points:
        raise SystemExit(f"drc_windows: {def_path} has no UNITS or DIEAREA")
    xs, ys = [x / units for x, _ in points], [y / units for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


# The check splits the die into ceil(size / 10 um) equal columns and rows, so a window is
# slightly under 10 um. Windows are numbered as the check lists them: column by column
# from the west, rows from the south within a column.
def window_grid(die):
    left, bottom, right, top = die
    columns = math.ceil((right - left) / WINDOW_UM)
    rows = math.ceil((top - bottom) / WINDOW_UM)
    xs = np.linspace(left, right, columns + 1)
    ys = np.linspace(bottom, top, rows + 1)
    boxes = np.array([(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i in range(columns) for j in range(rows)])
    return columns, rows, boxes


def shape_boxes(gds_path):
    layout = db.Layout()
    layout.read(str(gds_path))
    top = layout.top_cell()
    found = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.bbox()
            found.append((box.left, box.bottom, box.right, box.top))
    return np.array(found, dtype=np.int64) * layout.dbu, top.dbbox()


# Every shape in a window's GDS touches that window grown by the margin, apart from the one
# tap cell that sign-off adds for the latch-up rule. The window that leaves fewest shapes
# apart is taken, and must leave ten times fewer than any other.
def locate(gds_path, boxes):
    shapes, extent = shape_boxes(gds_path)
    zones = boxes + np.array([-MARGIN_UM, -MARGIN_UM, MARGIN_UM, MARGIN_UM])
    apart = np.array([((shapes[:, 2] < zone[0]) | (shapes[:, 0] > zone[2]) |
                       (shapes[:, 3] < zone[1]) | (shapes[:, 1] > zone[3])).sum() for zone in zones])
    order = np.argsort(apart)
    best, runner_up = int(order[0]), int(order[1])
    if apart[runner_up] < 10 * max(apart[best], 1):
        return None, extent, f"{gds_path.name} fits windows {best} and {runner_up} alike"
    return best, extent, ""


def markers(path):
    found = []
    if path.exists():
        for line in path.read_text().splitlines():
            rule, *box = line.split()
            found.append((rule, tuple(map(float, box))))
    return found


def touching(box, boxes):
    return np.nonzero((boxes[:, 0] <= box[2]) & (boxes[:, 2] >= box[0]) &
                      (boxes[:, 1] <= box[3]) & (boxes[:, 3] >= box[1]))[0]


def read_draw(folder, boxes, die):
    draw = {"folder": folder, "windows": [], "problems": [], "failed_rules": {}}
    match = re.search(r"seed(\d+)$", folder.name)
    draw["seed"] = match[1] if match else "not recorded"

    # Read the verdict of the drc check
    report_path = folder / "report.json"
    if not report_path.exists():
        draw["status"] = "no report"
        draw["problems"].append("report.json is missing, so the run did not finish")
        return draw
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("drc")
    if check is None:
        draw["status"] = "not run"
        draw["problems"].append("the run holds no drc check")
        return draw
    draw["status"] = check.get("status", "unknown")
    draw["violations"] = check.get("figures", {}).get("drc_violations", {}).get("value")
    if draw["status"] != "pass":
        failed = [f"{item['name']}: {item['text']}" for item in check.get("items", []) if item.get("status") != "pass"]
        draw["problems"].append("drc is " + draw["status"] + ("; " + "; ".join(failed) if failed else ""))

    # Identify the layout by the DEF that the run exported, and hold its die to the grid's
    exported = folder / "layout" / "final.def"
    if exported.exists():
        draw["layout"] = hashlib.sha256(exported.read_bytes()).hexdigest()
        if not np.allclose(die_area(exported), die, atol=0.001):
            draw["problems"].append(f"the die of {exported} is not the grid's")
    else:
        draw["layout"] = None
        draw["problems"].append(f"{exported} is missing, so the layout of the draw is unknown")

    # Compare the number of windows with the sample note
    files = sorted((folder / "drc").glob("window*.gds"), key=lambda path: int(path.stem[len("window"):]))
    drawn, total = len(files), len(boxes)
    for note in check.get("notes", []):
        if sample := re.search(r"ran on (\d+) of the die's (\d+) windows", note):
            drawn, total = int(sample[1]), int(sample[2])
    if total != len(boxes):
        draw["problems"].append(f"the check counts {total} windows and the grid {len(boxes)}, so the grid is not the check's")
    if drawn != len(files):
        draw["problems"].append(f"the check ran {drawn} windows and {len(files)} window GDS files are present")

    # Locate each window GDS on the grid
    for path in files:
        index, extent, problem = locate(path, boxes)
        if problem:
            draw["problems"].append(problem)
            continue
        outline = (extent.left, extent.bottom, extent.right, extent.top)
        if not np.allclose(outline, die, atol=0.002):
            draw["problems"].append(f"{path.name} spans {outline} and the die {die}, so the check's grid may differ")
        log = path.with_suffix(".log")
        if not log.exists() or "DECK FINISHED" not in log.read_text():
            draw["problems"].append(f"the deck did not finish on {path.name}")
            continue
        if index in draw["windows"]:
            draw["problems"].append(f"{path.name} repeats window {index}")
            continue
        draw["windows"].append(index)

    # Place the markers of each failed rule
    drawn_boxes = boxes[draw["windows"]] if draw["windows"] else np.zeros((0, 4))
    failed_rules = {item["name"][len("rule/"):] for item in check.get("items", [])
                    if item["name"].startswith("rule/") and item.get("status") != "pass"}
    for rule, box in markers(folder / "drc" / "violations.txt"):
        if rule in failed_rules:
            places = draw["failed_rules"].setdefault(rule, {"markers": 0, "windows": set()})
            places["markers"] += 1
            places["windows"].update(int(draw["windows"][at]) for at in touching(box, drawn_boxes))
    return draw


WIRING_STATEMENTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WIRING_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1}


def read_group(tokens, at):
    """Return the values between the brackets that open at tokens[at], and the index after them."""
    end = tokens.index(")", at)
    return tokens[at + 1:end], end + 1


# A wire counts in every window that its centre line touches, and a via or patch in
# every window that its point or box touches. Half a wire width is not added.
def wiring_boxes(entry, units):
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    boxes = []
    wiring, last, at = False, None, 0
    while at < len(tokens):
        token = tokens[at]
        if token == "+":
            wiring = at + 1 < len(tokens) and tokens[at + 1] in WIRING_STATEMENTS
            last, at = None, at + (3 if wiring else 1)
            continue
        if not wiring or token == ";":
            at += 1
            continue
        if token == "NEW":
            last, at = None, at + 2
        elif token in WIRING_OPTIONS:
            at += 1 + WIRING_OPTIONS[token]
        elif token == "RECT":
            values, at = read_group(tokens, at + 1)
            left, bottom, right, top = (int(value) for value in values)
            boxes.append((last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
        elif token == "VIRTUAL":
            values, at = read_group(tokens, at + 1)
            last = (int(values[0]), int(values[1]))
        elif token == "(":
            values, at = read_group(tokens, at)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                boxes.append((min(x, last[0]), min(y, last[1]), max(x, last[0]), max(y, last[1])))
            last = (x, y)
        else:
            # A via at the last point
            if last is not None:
                boxes.append((last[0], last[1], last[0], last[1]))
            at += 1
    return [tuple(value / units for value in box) for box in boxes]


def net_wiring(def_path, names):
    """Wire and via boxes in microns of the named nets of a DEF."""
    units, found = None, {}
    with open(def_path) as text:
        in_nets, entry = False, None
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("NETS "):
                in_nets = True
            elif stripped.startswith("END NETS"):
                break
            elif in_nets:
                if entry is None and stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    entry = [stripped] if name in names else None
                    current = name
                elif entry is not None:
                    entry.append(stripped)
                if entry is not None and stripped.endswith(";"):
                    found[current] = wiring_boxes(" ".join(entry), units)
                    entry = None
    if units is None:
        raise SystemExit(f"drc_windows: {def_path} has no UNITS line")
    return found


def describe(index, rows, boxes):
    left, bottom, right, top = boxes[index]
    return f"{index:6d} {index // rows:7d} {index % rows:4d}  {left:8.3f} {bottom:8.3f} {right:8.3f} {top:8.3f}"


def fix_windows(list_path, def_path, boxes, rows):
    """Map each window that holds a net of the fix's list to those nets."""
    try:
        _, changes = cells.read_eco_list(str(list_path))
    except (CheckError, OSError) as error:
        raise SystemExit(f"drc_windows: FAIL cannot run: {error}")
    details = {}
    for name, detail, _ in changes:
        details.setdefault(name, set()).add(detail)
    print(f"drc_windows: {len(details)} nets in the list {list_path}", flush=True)
    if not details:
        raise SystemExit(f"drc_windows: FAIL cannot run: {list_path} lists no net")
    wiring = net_wiring(def_path, set(details))

    # Place each net's wires and vias on the grid
    windows, problems = {}, []
    for name in sorted(details):
        kinds = "/".join(sorted(details[name]))
        if name not in wiring or not wiring[name]:
            state = "is not in the layout" if name not in wiring else "has no wire in the layout"
            if details[name] == {"cut"}:
                print(f"net {name} ({kinds}) {state}, which a cut net may be")
                continue
            problems.append(f"net {name} ({kinds}) {state}")
            print(f"  problem: net {name} ({kinds}) {state}")
            continue
        held = sorted({int(index) for box in wiring[name] for index in touching(box, boxes)})
        for index in held:
            windows.setdefault(index, []).append(name)
        print(f"net {name} ({kinds}): {len(wiring[name])} wires and vias in windows {' '.join(map(str, held))}")
    print(f"drc_windows: {len(windows)} windows hold a net of the fix")
    return windows, problems


def fix_verdict(windows, problems, checked, seen, draws, rows, boxes):
    """Judge the windows of the fix's nets against the passing draws."""
    print("  window  column  row      box (um)      checked by                 nets")
    uncovered = []
    for index in sorted(windows):
        by = [draw["folder"].name for draw in seen.get(index, []) if draw["status"] == "pass" and not draw["problems"]]
        if not by:
            uncovered.append(index)
        print("  " + describe(index, rows, boxes) + f"  {(', '.join(by) or 'no passing draw'):<26} "
              + " ".join(windows[index]))
    reasons = list(problems)
    if uncovered:
        reasons.append(f"{len(uncovered)} of {len(windows)} windows of the fix unchecked: "
                       + ", ".join(f"{index} ({' '.join(windows[index])})" for index in uncovered))
    failed = [draw for draw in draws if draw["status"] != "pass" or draw["problems"]]
    if failed:
        first = failed[0]
        reasons.append(f"{len(failed)} of {len(draws)} draws not counted, first {first['folder'].name} "
                       f"({first['problems'][0] if first['problems'] else first['status']})")
    if reasons:
        print("drc_windows: FAIL " + "; ".join(reasons))
        return 1
    print(f"drc_windows: PASS all {len(windows)} windows that hold a net of the fix were checked by a "
          "passing draw")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Windows of the die covered by sign-off DRC draws")
    parser.add_argument("folders", nargs="+", type=Path, help="output folders of signoff run --only drc")
    parser.add_argument("--def", dest="def_path", type=Path,
                        help="DEF of the layout (default: the DEF that the first draw exported)")
    parser.add_argument("--eco-list", type=Path, metavar="TSV",
                        help="list of a metal fix (kind, name, detail, comment): judge only the windows of its nets")
    args = parser.parse_args()
    if args.eco_list and not args.def_path:
        parser.error("--eco-list needs the --def of the fixed layout")

    # Build the grid from the die area
    def_path = args.def_path or args.folders[0] / "layout" / "final.def"
    if not def_path.exists():
        raise SystemExit(f"drc_windows: no DEF at {def_path}")
    die = die_area(def_path)
    columns, rows, boxes = window_grid(die)
    print(f"drc_windows: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um from {def_path}: "
          f"{columns} columns of {(die[2] - die[0]) / columns:.3f} um, {rows} rows of "
          f"{(die[3] - die[1]) / rows:.3f} um, {len(boxes)} windows")

    # Find the windows of the nets that the fix changed
    if args.eco_list:
        eco_windows, eco_problems = fix_windows(args.eco_list, def_path, boxes, rows)
        layout = hashlib.sha256(def_path.read_bytes()).hexdigest()

    # Read every draw
    draws = []
    for folder in args.folders:
        print(f"drc_windows: reading {folder}", flush=True)
        draw = read_draw(folder, boxes, die)
        draws.append(draw)
        violations = draw.get("violations")
        print(f"draw {folder}: seed {draw['seed']}, drc {draw['status']}, drc_violations "
              f"{'none reported' if violations is None else violations}, {len(draw['windows'])} windows")
        if draw["windows"]:
            print("  window  column  row      box (um)")
            for index in sorted(draw["windows"]):
                print("  " + describe(index, rows, boxes))
        for rule, places in sorted(draw["failed_rules"].items()):
            print(f"  rule {rule}: {places['markers']} markers in windows {sorted(places['windows'])}")
        for problem in draw["problems"]:
            print(f"  problem: {problem}")

    # Refuse a union over draws of different layouts
    first = next((draw for draw in draws if draw.get("layout")), None)
    for draw in draws:
        if draw.get("layout") and draw["layout"] != first["layout"]:
            draw["problems"].append(f"its layout differs from that of {first['folder']}")
            print(f"  problem: {draw['folder']} exported another DEF than {first['folder']}")
    if args.eco_list:
        for draw in draws:
            if draw.get("layout") and draw["layout"] != layout:
                draw["problems"].append(f"it checked another layout than {def_path}")
                print(f"  problem: {draw['folder']} exported another DEF than {def_path}")

    # Take the union of the draws that passed
    checked, seen = set(), {}
    for draw in draws:
        for index in draw["windows"]:
            seen.setdefault(index, []).append(draw)
        if draw["status"] == "pass" and not draw["problems"]:
            checked.update(draw["windows"])
    unchecked = sorted(set(range(len(boxes))) - checked)
    passed = [draw for draw in draws if draw["status"] == "pass" and not draw["problems"]]
    print(f"coverage: {len(checked)} of {len(boxes)} windows checked; {len(passed)} of {len(draws)} draws passed")
    if args.eco_list:
        return fix_verdict(eco_windows, eco_problems, checked, seen, draws, rows, boxes)
    if unchecked:
        print(f"unchecked: {len(unchecked)} windows")
        print("  window  column  row      box (um)      drawn in")
        for index in unchecked:
            where = ", ".join(f"{draw['folder'].name} ({draw['status']}{', not counted' if draw['problems'] else ''})"
                              for draw in seen.get(index, []))
            print("  " + describe(index, rows, boxes) + "  " + (where or "no draw"))

    # Give the verdict
    reasons = []
    if unchecked:
        reasons.append(f"{len(unchecked)} of {len(boxes)} windows unchecked")
    for draw in draws:
        if draw["status"] != "pass" or draw["problems"]:
            reasons.append(f"{draw['folder']} did not pass ({draw['problems'][0] if draw['problems'] else draw['status']})")
    if reasons:
        print("drc_windows: FAIL " + "; ".join(reasons))
        return 1
    print("drc_windows: PASS every window was checked by a passing draw")
    return 0


if __name__ == "__main__":
    sys.exit(main())
