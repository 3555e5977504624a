import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
BLOCK_SHARE_PCT = 1.0  # of the specification's 3%, the chip keeps 2.0% up to the feed points

DROP_TEXT = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?\d+)?)\s*%.*?([0-9.]+(?:[eE][-+]?\d+)?)\s*mV")
SOURCES_NOTE = re.compile(r"(\w+) at the (\d+) points of power\.sources")


def fail(message):
    print(f"FAIL {message}")
    print("IR SHARE FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--name", help="configuration that the report must be of")
    parser.add_argument("--share", type=float, default=BLOCK_SHARE_PCT, help="block's share, percent of the supply")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.report}: {error}")

    if arguments.name and report.get("name") != arguments.name:
        fail(f"{arguments.report} is a report of {report.get('name')}, not of {arguments.name}")

    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        fail(f"{arguments.report} ({report.get('name')}) has no result of the ir check")
    if check.get("status") not in ("pass", "fail"):
        fail(f"the ir check of {report.get('name')} ended {check.get('status')}")

    # Only a drop from the chip's feed points is the block's share. With no sources the command
    # feeds each net over all its pins, which hides most of the block's own drop.
    fed = {}
    for note in check.get("notes", []):
        for net, count in SOURCES_NOTE.findall(note):
            fed[net] = int(count)

    failures = 0
    for rail in RAILS:
        item = next((item for item in check["items"] if item.get("name") == f"drop/{rail}"), None)
        if item is None:
            print(f"FAIL {rail}: no drop/{rail} item in the ir check")
            failures += 1
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            print(f"FAIL {rail}: cannot read '{item.get('text')}'")
            failures += 1
            continue
        percent = float(match.group(1))
        millivolts = float(match.group(2))
        if rail not in fed:
            print(f"FAIL {rail}: {percent:.4f}% was not taken at the feed points of [power] sources")
            failures += 1
            continue
        verdict = "PASS" if percent <= arguments.share else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {rail}: {percent:.4f}% ({millivolts:.3f} mV) from {fed[rail]} feed points, "
              f"block share {arguments.share:.1f}%")

    print(f"IR SHARE {'FAIL' if failures else 'PASS'} ({report.get('name')}, {arguments.report})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
