import json
import sys
from pathlib import Path


def main(source, target):
    copy = Path(source).parent
    design = json.loads(Path(source).read_text())

    # paths that the copy holds move into it, the rest stay in the project
    def moved(path):
        return str(copy / path) if any(copy.glob(path)) else path

    def move_list(table, key):
        if table.get(key) is not None:
            table[key] = [moved(path) for path in table[key]]

    for key in ("files", "inc"):
        move_list(design, key)
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        move_list(bench, key)
    flow = design.get("flow") or {}
    if flow.get("config"):
        flow["config"] = moved(flow["config"])
    move_list(flow, "sdc")

    # signoff runs the bench from the project's root, so the bench is told where its cases are
    cases = [path for path in bench["data"] if path.endswith("tests/cases")]
    if len(cases) != 1:
        sys.exit(f"{source}: no single tests/cases folder among the bench data")
    bench["defines"] = {"FDP_CASES": json.dumps(cases[0] + "/")}

    Path(target).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:])
