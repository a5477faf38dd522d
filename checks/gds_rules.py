"""Kit rules on the finished GDS that sign-off's own checks leave out.

antenna: the kit's antenna deck, made at run time to count a diode or a driver only from the metal that joins it
at each layer (the kit's deck counts a diode anywhere on the net), on the whole GDS with the framers' and SRAMs'
own metal and gates, which sign-off's antenna check on the database does not see. A gate whose cumulative ratio
lies over the kit's limit (200 for metal, 20 for vias) is listed, and one over that limit and 10% more fails,
as does a marker of any other antenna rule.

recommended: the kit's recommended rules (names ending in R, such as TM2.bR), from the kit's own tables that hold
them, which sign-off's DRC does not run, and TM2.bR measured again as the rule states it, since the kit's table
passes two wide lines too close. Any marker fails.

A deck that does not finish, a report that is missing or that cannot be read fails as well.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import report

ANTENNA_LIMIT = 200.0
ANTENNA_STAND = 220.0
VIA_LIMIT = 20.0
VIA_STAND = 22.0
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIO = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
             "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RECOMMENDED_TABLES = ["topmetal2", "pad", "mim", "npnsubstratetie"]
TM2_SPACE = 5.0
TM2_WIDE = 5.0
TM2_RUN = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("check", choices=["antenna", "recommended"])
parser.add_argument("--gds", required=True)
parser.add_argument("--topcell", required=True)
parser.add_argument("--work", required=True, help="folder for the deck, its log and its report")
parser.add_argument("--report", required=True)
parser.add_argument("--timeout", type=int, default=5400)
arguments = parser.parse_args()
report.start(arguments.report)
# KLayout reads a relative path from the deck's folder
arguments.gds = os.path.abspath(arguments.gds)
arguments.work = os.path.abspath(arguments.work)

deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
if not os.path.isfile(arguments.gds):
    report.abort(arguments.report, f"no GDS at {arguments.gds}")
if not os.path.isdir(deck_dir):
    report.abort(arguments.report, f"no kit DRC folder at {deck_dir}")
os.makedirs(arguments.work, exist_ok=True)


def run(command, log_path, finished=None):
    """Runs a deck; FINISHED, a line of its log, marks a run that ended with violations (run_drc.py exits 1)."""
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        report.abort(arguments.report, f"{command[0]} did not finish within {arguments.timeout} s, log {log_path}")
    except OSError as error:
        report.abort(arguments.report, f"cannot run {command[0]}: {error}")
    if result.returncode == 1 and finished is not None and finished in open(log_path, errors="replace").read():
        return
    if result.returncode != 0:
        report.abort(arguments.report, f"{command[0]} exited with {result.returncode}, log {log_path}")


def read_markers(path):
    """(category, cell, values) of each marker in a KLayout report database."""
    if not os.path.isfile(path):
        report.abort(arguments.report, f"no report at {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        report.abort(arguments.report, f"cannot read {path}: {error}")
    if root.find("items") is None or root.find("categories") is None:
        report.abort(arguments.report, f"{path} has no categories or items section")
    markers = []
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        values = [(value.text or "").strip() for value in item.iter("value")]
        markers.append((category, cell, values))
    return markers


def marker_place(values):
    """The centre of the first shape of a marker, in um."""
    for value in values:
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])]
        if value.startswith(("polygon", "box", "edge-pair", "edge")) and len(numbers) >= 4:
            xs, ys = numbers[0::2], numbers[1::2]
            return f"({(min(xs) + max(xs)) / 2:.2f}, {(min(ys) + max(ys)) / 2:.2f})"
    return "(no shape)"


def tm2_wide_spacing(gds, topcell):
    """Places of TopMetal2 spaces under TM2_SPACE over a run of more than TM2_RUN where one side is a part wider
    than TM2_WIDE, in um."""
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        report.abort(arguments.report, f"cannot read {gds}: {error}")
    cell = layout.cell(topcell)
    if cell is None:
        report.abort(arguments.report, f"{gds} has no cell {topcell}")
    scale = 1 / layout.dbu
    metal = db.Region(cell.begin_shapes_rec(layout.layer(134, 0)))
    metal -= db.Region(cell.begin_shapes_rec(layout.layer(27, 0)))  # inductors are exempt, as in the kit's rule
    metal.merge()
    half = round(TM2_WIDE / 2 * scale)
    wide = metal.sized(-half).sized(half)
    pairs = metal.space_check(round(TM2_SPACE * scale), False, db.Metrics.Euclidian, None,
                              round(TM2_RUN * scale) + 1, None)
    wide_edges = wide.edges()
    places = []
    for pair in pairs.each():
        sides = db.Edges([pair.first, pair.second])
        if not sides.interacting(wide_edges).is_empty() or not sides.inside_part(wide).is_empty():
            box = pair.bbox()
            places.append(f"({box.center().x / scale:.2f}, {box.center().y / scale:.2f})")
    return places


lines = []
failures = []
if arguments.check == "antenna":
    source = os.path.join(deck_dir, "rule_decks", "antenna.drc")
    try:
        text = open(source).read()
    except OSError as error:
        report.abort(arguments.report, f"cannot read the kit's antenna deck: {error}")
    # the three changes: no net-wide diode flag; each layer's ratio is zero only on a piece that a diode joins at
    # that layer; the deck's own folder for its rule values
    edits = [
        ("area(d) > 0.16 ? 1 : 0", "0"),
        ("{ var =>", '{ "d" => diode, var =>'),
        ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ]
    for old, new in edits:
        if old not in text:
            report.abort(arguments.report, f"the kit's antenna deck has no '{old}' to change")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{os.path.join(deck_dir, 'rule_decks')}'", text)
    if count != 1:
        report.abort(arguments.report, f"the kit's antenna deck has {count} script_dir lines, expected 1")
    deck = os.path.join(arguments.work, "antenna_strict.drc")
    with open(deck, "w") as out:
        out.write(text)
    database = os.path.join(arguments.work, "antenna_strict.lyrdb")
    if os.path.exists(database):
        os.remove(database)
    run(["klayout", "-b", "-r", deck, "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.topcell}",
         "-rd", f"report={database}"], os.path.join(arguments.work, "antenna_strict.log"))
    markers = read_markers(database)
    lines += [f"Antenna ratios on {arguments.gds} (cell {arguments.topcell})",
              "deck: the kit's antenna deck, counting a diode or driver only from the metal that joins it",
              f"pass bar: no gate with a cumulative metal ratio over {ANTENNA_STAND:.0f} (the limit {ANTENNA_LIMIT:.0f} "
              f"and 10% more) or a cumulative via ratio over {VIA_STAND:.0f} (the limit {VIA_LIMIT:.0f} and 10% more), "
              "and no marker of another antenna rule; each gate over a limit is listed once, at its worst layer", ""]
    gates = {}
    for category, cell, values in markers:
        shape = next((value for value in values if value.startswith(("polygon", "box"))), "")
        named = {}
        for value in values:
            found = re.match(r"\[#(\w+)\]\s*\w+:\s*([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)", value)
            if found:
                named[found.group(1)] = float(found.group(2))
        rule, _, layer = category.partition("_")
        if rule in ("Ant.b", "Ant.e") and layer in METAL_RATIO:
            ratio, limit, stand = named.get(METAL_RATIO[layer]), ANTENNA_LIMIT, ANTENNA_STAND
        elif rule in ("Ant.d", "Ant.f") and layer in VIA_RATIO:
            ratio, limit, stand = named.get(VIA_RATIO[layer]), VIA_LIMIT, VIA_STAND
        else:
            ratio, limit, stand = None, None, None
        key = (cell, shape)
        share = ratio / limit if ratio is not None else float("inf")
        if key not in gates or share > gates[key][0]:
            gates[key] = (share, category, ratio, stand, marker_place(values))
    failing = 0
    for (cell, shape), (share, category, ratio, stand, place) in sorted(gates.items(), key=lambda item: -item[1][0]):
        shown = f"{ratio:.0f}" if ratio is not None else "no ratio"
        lines.append(f"{category:20} {shown:>8} at {place} in {cell}")
        if ratio is None:
            failures.append(f"{category} marker at {place}")
            failing += 1
        elif ratio > stand:
            failures.append(f"{category} ratio {ratio:.0f} at {place} over {stand:.0f}")
            failing += 1
    lines.append("")
    lines.append(f"{len(gates)} gates over a limit, {failing} of them failing")
    if len(failures) > 8:
        failures = failures[:8] + [f"and {len(failures) - 8} more"]
else:
    run_dir = os.path.join(arguments.work, "recommended")
    command = [sys.executable, os.path.join(deck_dir, "run_drc.py"), f"--path={arguments.gds}",
               f"--topcell={arguments.topcell}", f"--run_dir={run_dir}", "--run_mode=deep"]
    command += [f"--table={table}" for table in RECOMMENDED_TABLES]
    if os.path.isdir(run_dir):
        for name in os.listdir(run_dir):
            if name.endswith(".lyrdb"):
                os.remove(os.path.join(run_dir, name))
    run(command, os.path.join(arguments.work, "recommended.log"), finished="Total DRC Run time")
    databases = [os.path.join(run_dir, name) for name in sorted(os.listdir(run_dir)) if name.endswith(".lyrdb")]
    if not databases:
        report.abort(arguments.report, f"run_drc.py wrote no report in {run_dir}")
    lines += [f"Recommended rules of the kit on {arguments.gds} (cell {arguments.topcell})",
              f"tables: {', '.join(RECOMMENDED_TABLES)}; rules judged: those whose name ends in R",
              "pass bar: no marker", ""]
    counts = {}
    places = {}
    for database in databases:
        for category, cell, values in read_markers(database):
            if not re.search(r"R$", category.split(".")[-1]):
                continue
            counts[category] = counts.get(category, 0) + 1
            places.setdefault(category, []).append(marker_place(values))
    # TM2.bR measured as its text states: the kit's table measures TopMetal2 against its own parts wider than
    # 5 um in a two-layer check, which passes two such wide lines 4 um apart (tests/cases/gds_rule_faults.py)
    category = "TM2.bR (as stated)"
    for place in tm2_wide_spacing(arguments.gds, arguments.topcell):
        counts[category] = counts.get(category, 0) + 1
        places.setdefault(category, []).append(place)
    for category in sorted(counts):
        lines.append(f"{category:20} {counts[category]:5d} at {', '.join(places[category][:4])}")
        failures.append(f"{counts[category]} markers of {category}")
    lines.append(f"{sum(counts.values())} markers of recommended rules")

report.finish(arguments.report, lines, failures)
