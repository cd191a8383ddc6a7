#!/usr/bin/env python3
#------------------------------------------------------------------------------
# mutate.py : draw planted faults and check that the checks catch them
#------------------------------------------------------------------------------
import argparse
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

# Fixed operator list. Each is (name, pattern, replacement) on one line.
OPERATORS = {
    ".sv": [
        ("equal_to_unequal",   r"(?<![=!<>])==(?!=)", "!="),
        ("unequal_to_equal",   r"!=(?!=)",            "=="),
        ("less_to_less_equal", r"(?<![<=])<(?![<=])", "<="),
        ("greater_to_greater_equal", r"(?<![>=-])>(?![>=])", ">="),
        ("and_to_or",          r"&&",                 "||"),
        ("or_to_and",          r"\|\|",               "&&"),
        ("plus_one_to_minus",  r"\+ 1'b1",            "- 1'b1"),
        ("increment_constant", r"(?<![\w'.])(\d+)(?![\w'.])", None),
        ("drop_negation",      r"!(?=[A-Za-z_(])",    ""),
    ],
    ".lpf": [
        ("frequency_down",     r"FREQUENCY (PORT|NET) (\"?\w+\"?) ([\d.]+) MHZ", None),
        ("io_type_swap",       r"IO_TYPE=LVCMOS33",   "IO_TYPE=LVCMOS25"),
        ("pin_move",           r"SITE \"([A-Z])(\d+)\"", None),
    ],
    ".sh": [
        ("drop_nodsp",         r" -nodsp",            ""),
        ("speed_down",         r"--speed 8",          "--speed 6"),
        ("drop_lpf",           r"--lpf \S+",          ""),
    ],
}


def apply(operator, pattern, replacement, text, rng):
    matches = list(re.finditer(pattern, text))
    if not matches:
        return None
    match = rng.choice(matches)
    if operator == "increment_constant":
        new = str(int(match.group(1)) + 1)
    elif operator == "frequency_down":
        new = f"FREQUENCY {match.group(1)} {match.group(2)} {float(match.group(3)) / 2:g} MHZ"
    elif operator == "pin_move":
        new = f"SITE \"{match.group(1)}{int(match.group(2)) + 1}\""
    else:
        new = replacement
    return text[:match.start()] + new + text[match.end():]


def candidate_lines(path):
    suffix = path.suffix
    lines = path.read_text().splitlines()
    result = []
    for number, line in enumerate(lines, start=1):
        stripped = line.strip()
        if not stripped or stripped.startswith(("//", "#")) or "localparam" in stripped:
            continue
        if suffix == ".sv" and not re.search(r"(assign|<=|if|else|case|return|=)", stripped):
            continue
        usable = [op for op in OPERATORS.get(suffix, []) if re.search(op[1], line)]
        if usable:
            result.append((number, line, usable))
    return result


def draw(arguments):
    rng = random.Random(arguments.seed)
    table = Path(arguments.table)
    rows = read_table(table) if table.exists() else []
    next_id = 1 + max((int(row["id"][1:]) for row in rows), default=0)
    new_rows = []
    for file_name in arguments.files:
        path = ROOT / file_name
        candidates = candidate_lines(path)
        if not candidates:
            sys.exit(f"mutate: no line of {file_name} fits an operator")
        for _ in range(arguments.count):
            number, line, usable = rng.choice(candidates)
            operator, pattern, replacement = rng.choice(usable)
            mutated = apply(operator, pattern, replacement, line, rng)
            new_rows.append({"id": f"M{next_id:03d}", "file": file_name, "line": str(number),
                             "operator": operator, "check": arguments.check,
                             "state": "active", "original": line.strip(), "mutated": mutated.strip()})
            next_id += 1
    write_table(table, rows + new_rows)
    for row in new_rows:
        print(f"{row['id']} {row['file']}:{row['line']} {row['operator']}")


def retire(arguments):
    # A row whose line no longer stands exactly once in its file leaves the
    # active set, and a new row must be drawn in its place.
    table = Path(arguments.table)
    rows = read_table(table)
    retired = 0
    for row in rows:
        if row["state"] != "active":
            continue
        path = ROOT / row["file"]
        lines = path.read_text().splitlines() if path.is_file() else []
        if sum(text.strip() == row["original"] for text in lines) != 1:
            row["state"] = "gone"
            retired += 1
            print(f"{row['id']} gone: {row['file']} no longer holds its line once")
    write_table(table, rows)
    print(f"{retired} rows retired")


FIELDS = ["id", "file", "line", "operator", "check", "state", "original", "mutated"]


def read_table(path):
    rows = []
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        values = line.split("\t")
        if len(values) != len(FIELDS):
            sys.exit(f"mutate: bad row in {path}: {line!r}")
        rows.append(dict(zip(FIELDS, values)))
    return rows


def write_table(path, rows):
    header = ("#------------------------------------------------------------------------------\n"
              "# mutants.tsv : planted faults drawn by tools/mutate.py, never edited by hand\n"
              "#------------------------------------------------------------------------------\n"
              "# " + "\t".join(FIELDS) + "\n")
    path.write_text(header + "".join("\t".join(row[f] for f in FIELDS) + "\n" for row in rows))


def run(arguments):
    rows = read_table(Path(arguments.table))
    if arguments.only:
        rows = [row for row in rows if row["id"] in arguments.only]
    if not rows:
        sys.exit("mutate: no mutant to run")
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, check=True,
                             capture_output=True, text=True).stdout.split()
    caught = missed = 0
    for row in rows:
        if row["state"] != "active":
            print(f"{row['id']} {row['state']}: listed, not run")
            continue
        work = ROOT / "build" / "mutants" / row["id"]
        shutil.rmtree(work, ignore_errors=True)
        for name in tracked:
            target = work / name
            target.parent.mkdir(parents=True, exist_ok=True)
            if (ROOT / name).is_file():
                shutil.copy2(ROOT / name, target)
        (work / "build").mkdir(exist_ok=True)
        path = work / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            # The file may have grown or shrunk above the line, so look for
            # the line's text, which must stand exactly once.
            places = [number for number, text in enumerate(lines) if text.strip() == row["original"]]
            if len(places) != 1:
                print(f"{row['id']} line gone: {row['file']} holds {len(places)} lines reading {row['original']!r}")
                missed += 1
                continue
            print(f"{row['id']} line moved from {row['line']} to {places[0] + 1}")
            index = places[0]
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["mutated"] + "\n"
        path.write_text("".join(lines))
        result = subprocess.run(row["check"], shell=True, cwd=work, capture_output=True,
                                text=True, timeout=arguments.timeout)
        if result.returncode != 0:
            caught += 1
            print(f"{row['id']} caught by `{row['check']}`")
        else:
            missed += 1
            print(f"{row['id']} MISSED by `{row['check']}`: {row['file']}:{row['line']} {row['operator']}")
        shutil.rmtree(work, ignore_errors=True)
    print(f"{caught} passed, {missed} failed")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--table", default="tests/mutants.tsv")
    draw_parser.add_argument("files", nargs="+")
    retire_parser = commands.add_parser("retire")
    retire_parser.add_argument("--table", default="tests/mutants.tsv")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--table", default="tests/mutants.tsv")
    run_parser.add_argument("--timeout", type=int, default=900)
    run_parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments)
        return 0
    if arguments.command == "retire":
        retire(arguments)
        return 0
    return run(arguments)


if __name__ == "__main__":
    sys.exit(main())
