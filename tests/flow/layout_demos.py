import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, "scripts")
from check_layout import PYTHON, checks, run

BUILD = Path(os.environ["BUILD"])
parser = argparse.ArgumentParser()
parser.add_argument("--db", default=str(BUILD / "final.odb"), help="a database with its clock trees")
parser.add_argument("--floorplan", default=str(BUILD / "floorplan.odb"))
parser.add_argument("--out", default=str(BUILD) + "-layout-tests")
parser.add_argument("--quick", action="store_true", help="only the checks without timing, which take seconds")
args = parser.parse_args()
OUT = Path(args.out)

# name, check, edit, input edited, words that the failure must print. The
# timing cases estimate parasitics, because a SPEF no longer fits an edited
# database.
CASES = [
    ("floorplan core narrowed", "utilisation", "narrow_core", "floorplan", ["FAIL utilisation: floorplan"]),
    ("macros added after placement", "utilisation", "extra_macros", "db", ["above the placement density"]),
    ("cells swapped to SLVT", "slvt", "slvt_swap", "db", ["FAIL SLVT share"]),
    ("operand register with 30 more loads", "fanout", "operand_loads", "db", ["FAIL {register} drives"]),
    ("clock sink behind 24 buffers", "skew_slow", "late_sink", "db", ["FAIL clk register skew", "latest {timing_name}/CLK"]),
    ("clock sink behind 24 buffers, fast corner", "skew_fast", "late_sink", "db", ["FAIL clk register skew", "latest {timing_name}/CLK"]),
    ("stage 9 registers renamed", "lane_slack", "stage_renamed", "db", ["lane zone registers are in no stage"]),
    ("stage 9 registers removed", "lane_slack", "stage_removed", "db", ["FAIL stage 9: no register found"]),
    ("stage 5 register with an open input", "lane_slack", "open_data", "db", ["FAIL stage 5: no timed path to 1 of its registers"]),
]
QUICK = {"utilisation", "slvt", "fanout"}


def inputs(database, floorplan, table):
    return checks(database, "", floorplan, str(table))


OUT.mkdir(parents=True, exist_ok=True)
cases = [case for case in CASES if case[1] in QUICK or not args.quick]

# the good database first, so that a failure below can be told apart
good = {}
for check in dict.fromkeys(case[1] for case in cases):
    command, environment = inputs(args.db, args.floorplan, OUT / "good.lane_slack.csv")[check]
    code, text = run(command, environment)
    good[check] = code == 0
    print(f"good database, {check}: {'passes' if code == 0 else 'fails'}")
    faults = [line for line in text.splitlines() if line.startswith("FAIL")]
    for line in faults[:3]:
        print(f"    {line}")
    if len(faults) > 3:
        print(f"    and {len(faults) - 3} more")

passed = failed = 0
for name, check, edit, edited, words in cases:
    print(name)
    bad = OUT / f"{edit}.odb"
    source = args.floorplan if edited == "floorplan" else args.db
    code, text = run(PYTHON + ["tests/flow/layout_edit.py"], {"EDIT": edit, "EDIT_IN": source, "EDIT_OUT": str(bad)})
    if code != 0:
        print(f"  the edit failed (exit {code})\n{text}")
        failed += 1
        continue
    change = next(line.removeprefix("changed: ") for line in text.splitlines() if line.startswith("changed: "))
    print(f"  edit: {change}")
    register = change.removeprefix("register ")
    words = [word.format(register=register, timing_name=register.replace("\\", "")) for word in words]
    database, floorplan = (args.db, str(bad)) if edited == "floorplan" else (str(bad), args.floorplan)
    command, environment = inputs(database, floorplan, OUT / f"{edit}.lane_slack.csv")[check]
    code, text = run(command, environment)
    missing = [word for word in words if word not in text]
    named = register != change
    if code != 0 and not missing and (good[check] or named):
        for word in words:
            print(f"  fails as it should: {next(line.strip() for line in text.splitlines() if word in line)}")
        if not good[check]:
            print("  the good database fails this check too, but the lines above name the edited register")
        passed += 1
    elif code != 0 and not missing:
        print("  fails, but so does the good database, so the failure proves nothing")
        failed += 1
    else:
        print(f"  {check} did not fail with {missing or words} (exit {code})")
        print("\n".join("    " + line for line in text.splitlines()[-15:]))
        failed += 1

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
