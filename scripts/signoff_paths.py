"""Excerpt of the worst setup and hold paths of a full sign-off run

Usage: python3 scripts/signoff_paths.py RUN_FOLDER TITLE > runs/NAME-paths.txt

Reads report.json and the timing reports that 'signoff run' leaves in
RUN_FOLDER (build/signoff/full for make signoff) and prints the slack items of
both modes and corners, then the first core_clk path of the worst functional
setup and hold endpoints. It stops with an error where an item or a path is
missing.
"""

import json
import re
import sys


def fail(message):
    sys.exit(f"signoff_paths: {message}")


def first_path(report, endpoint):
    """The first core_clk path of a timing report that ends at endpoint"""
    with open(report) as file:
        text = file.read()
    for block in re.split(r"\n(?=Startpoint: )", text):
        if "Path Group: core_clk" in block and endpoint in block and "slack (" in block:
            head, tail = block.split("slack (", 1)
            return head + "slack (" + tail.split("\n")[0]
    fail(f"{report} has no core_clk path to {endpoint}")


def main():
    if len(sys.argv) != 3:
        fail("usage: signoff_paths.py RUN_FOLDER TITLE")
    run, title = sys.argv[1], sys.argv[2]
    with open(f"{run}/report.json") as file:
        report = json.load(file)
    items = [item for item in report["checks"]["slack"]["items"]
             if re.match(r"(output_)?(setup|hold)/", item["name"])]
    if not items:
        fail(f"{run}/report.json has no setup or hold item")
    lines = [title,
             "(written by scripts/signoff_paths.py from report.json of 'signoff run signoff/foglia_ccp.toml', "
             "check slack; times in ns, 5% OCV, extracted)", ""]
    lines += [f"{item['name']:22s} {item['text']}" for item in items]
    for kind in ("setup", "hold"):
        candidates = [item for item in items if item["name"].startswith(kind + "/func/")]
        if not candidates:
            fail(f"no {kind}/func item")
        worst = min(candidates, key=lambda item: float(item["text"].split()[0]))
        corner = worst["name"].split("/")[2]
        endpoint = worst["text"].split(" to ")[-1].rsplit("/", 1)[0]
        lines += ["", f"First core_clk path of timing/func/{corner}/{kind}.rpt (the worst {kind} path above):",
                  first_path(f"{run}/timing/func/{corner}/{kind}.rpt", endpoint).strip()]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
