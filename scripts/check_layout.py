import argparse
import os
import subprocess
import sys

OPENROAD = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", os.environ.get("THREADS", "4")]
PYTHON = ["openroad", "-python", "-exit", "-no_splash"]


# each check as its command and inputs; the demonstrations use the same list
def checks(database, spef, floorplan, table, clocks="propagated"):
    common = {"CHECK_DB": database, "CHECK_SPEF": spef}
    return {
        "utilisation": (PYTHON + ["scripts/check_utilisation.py"], {"CHECK_DB": database, "CHECK_FLOORPLAN": floorplan}),
        "slvt": (PYTHON + ["scripts/check_slvt.py"], {"CHECK_DB": database}),
        "fanout": (PYTHON + ["scripts/check_fanout.py"], {"CHECK_DB": database}),
        "skew_slow": (OPENROAD + ["scripts/check_skew.tcl"], common | {"CHECK_CORNER": "slow"}),
        "skew_fast": (OPENROAD + ["scripts/check_skew.tcl"], common | {"CHECK_CORNER": "fast"}),
        "lane_slack": (OPENROAD + ["scripts/lane_slack.tcl"], common | {"LANE_SLACK_CSV": table, "CHECK_CLOCKS": clocks}),
    }


def run(command, environment):
    result = subprocess.run(command, env=os.environ | environment, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--table", required=True, help="lane slack CSV to write")
    parser.add_argument("--clocks", default="propagated", choices=["propagated", "ideal"])
    parser.add_argument("--only", default="", help="comma-separated checks")
    args = parser.parse_args()

    selected = checks(args.db, args.spef, args.floorplan, args.table, args.clocks)
    if args.only:
        selected = {name: selected[name] for name in args.only.split(",")}
    verdicts = {}
    for name, (command, environment) in selected.items():
        print(f"== {name}", flush=True)
        code, text = run(command, environment)
        print("\n".join(line for line in text.splitlines() if not line.startswith(("[INFO", "[WARNING ORD-0039]"))))
        verdicts[name] = "PASS" if code == 0 else f"FAIL (exit {code})"

    print("== summary")
    for name, verdict in verdicts.items():
        print(f"  {name:12} {verdict}")
    failed = [name for name, verdict in verdicts.items() if verdict != "PASS"]
    print(f"LAYOUT CHECKS {'FAILED: ' + ', '.join(failed) if failed else 'PASSED'}")
    sys.exit(1 if failed else 0)
