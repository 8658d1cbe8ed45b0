import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

# Ant.b's limit in the kit's rules is 200. Ratios up to 220 are accepted as the tolerance
# of this strict deck, and anything higher fails.
LIMIT = 200.0
TOLERANCE = 220.0
METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: antenna_check.py GDS TOPCELL FOLDER")
# KLayout takes a relative report path from the GDS's folder, so every path is made absolute.
gds, top, work = Path(sys.argv[1]).resolve(), sys.argv[2], Path(sys.argv[3]).resolve()
if not gds.is_file():
    fail(f"no GDS at {gds}")
work.mkdir(parents=True, exist_ok=True)

# STRICT DECK
# Every source or drain diffusion on a gate's net counts only from the metal that joins it
# to the gate, and then that layer's ratio is 0. The kit's deck counts a diffusion at every
# layer once any metal joins it, and so passes a gate that only a high metal protects.
if not os.environ.get("PDK_ROOT"):
    fail("PDK_ROOT is not set")
decks = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
kit_deck = decks / "antenna.drc"
deck = work / "strict.drc"
with open(deck, "w") as output:
    subprocess.run(["sed", "-e", "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; "
                    "s/area(#{var})/area(d) > 0.16 ? 0 : &/", "-e", f"s|^ *script_dir = .*|script_dir = '{decks}'|",
                    str(kit_deck)], stdout=output, check=True)

# Each edit must change as many lines as the kit's deck has matches, so that a changed kit
# deck cannot silently give the plain one.
kit_text, strict_text = kit_deck.read_text(), deck.read_text()
edits = [(r"area\(d\) > 0\.16 \? 1 : 0", r"put\('has_diode', 0\)"),
         (r"\{ var =>", r"\{ \"d\" => diode, var =>"),
         (r"area\(#\{var\}\)", r"area\(d\) > 0\.16 \? 0 : area\(#\{var\}\)"),
         (r"^ *script_dir = ", rf"^script_dir = '{re.escape(str(decks))}'$")]
for before, after in edits:
    found = len(re.findall(before, kit_text, re.M))
    made = len(re.findall(after, strict_text, re.M))
    if found == 0 or made != found:
        fail(f"the edit of '{before}' matched {found} lines of {kit_deck} and made {made}")

# KLAYOUT
report = work / "antenna.lyrdb"
report.unlink(missing_ok=True)
threads = os.environ.get("ANTENNA_THREADS", "8")
timeout = int(os.environ.get("ANTENNA_TIMEOUT", "10800"))
command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
           "-rd", f"report={report}", "-rd", "run_mode=deep", "-rd", f"threads={threads}"]
try:
    with open(work / "klayout.log", "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
except subprocess.TimeoutExpired:
    fail(f"klayout ran past {timeout} s")
# KLayout exits with 0 when it fails to write the report, so its log is searched as well.
errors = [line for line in open(work / "klayout.log") if re.match(r"\s*ERROR", line)]
if run.returncode != 0 or errors:
    fail(f"klayout exited with {run.returncode} ({work / 'klayout.log'}): {''.join(errors[:3]).strip()}")

# REPORT
database = rdb.ReportDatabase("antenna")
try:
    database.load(str(report))
except RuntimeError as error:
    fail(f"{report} unreadable: {error}")
categories = {category.name() for category in database.each_category()}
for metal in METALS:
    if f"Ant.b_{metal}" not in categories:
        fail(f"{report} has no category Ant.b_{metal}")


# Every place of an item's cell in the top cell, from the report's cell references. Note that
# the report gives an item inside a repeated cell at one of its instances only.
def placements(cell):
    if cell.name() == top:
        return [db.DCplxTrans()]
    places = [parent * reference.trans for reference in cell.each_reference()
              for parent in placements(database.cell_by_id(reference.parent_cell_id))]
    if not places:
        fail(f"{report}: cell {cell.name()} is not placed in {top}")
    return places


rows = []
for item in database.each_item():
    category = database.category_by_id(item.category_id()).name()
    shapes, tags = [], {}
    for value in item.each_value():
        if value.is_float():
            tags[database.tag_name(value.tag_id)] = value.float()
        elif value.is_polygon():
            shapes.append(value.polygon().bbox())
        elif value.is_box():
            shapes.append(value.box())
        else:
            fail(f"{report}: a {category} item has a value that can't be read: {value}")
    metal = category.removeprefix("Ant.b_")
    ratio = tags.get(METALS.get(metal))
    if len(shapes) != 1 or (metal in METALS and ratio is None):
        fail(f"{report}: a {category} item with {len(shapes)} shapes and ratio {ratio} can't be read")
    for place in placements(database.cell_by_id(item.cell_id())):
        rows.append((category, ratio, place * shapes[0]))

# MARKERS
lines = ["kind\tcategory\tratio\txmin\tymin\txmax\tymax"]
for category, ratio, box in rows:
    shown = "-" if ratio is None else f"{ratio:.2f}"
    lines.append(f"marker\t{category}\t{shown}\t{box.left:.3f}\t{box.bottom:.3f}\t{box.right:.3f}\t{box.top:.3f}")

# SUMMARY
ratios = [ratio for category, ratio, box in rows if ratio is not None]
over_limit = sum(ratio > LIMIT for ratio in ratios)
over_tolerance = sum(ratio > TOLERANCE for ratio in ratios)
others = sorted({category for category, ratio, box in rows if ratio is None})
lines.append(f"summary\tover_{LIMIT:.0f}\t{over_limit}")
lines.append(f"summary\tover_{TOLERANCE:.0f}\t{over_tolerance}")
for metal in METALS:
    worst = max((ratio for category, ratio, box in rows if category == f"Ant.b_{metal}"), default=None)
    lines.append(f"summary\tworst_{metal}\t{'none' if worst is None else f'{worst:.2f}'}")
lines.append(f"summary\tother_rules\t{','.join(others) or 'none'}")
(work / "antenna.tsv").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

if over_tolerance or others:
    fail(f"{over_tolerance} markers over {TOLERANCE:.0f}, other rules: {', '.join(others) or 'none'}")
print(f"ANTENNA PASS: {len(rows)} markers, none over {TOLERANCE:.0f}")
