import argparse
import os
import re
import sys

# the wrappers in rtl/common count at the top, where all of them are elaborated, so the
# partition's figures are those of its own logic
LEVELS = [("ilkn_lane", "rtl/lane/"), ("ilkn_rx", "rtl/")]

parser = argparse.ArgumentParser()
parser.add_argument("--threshold", type=float, default=90.0)
parser.add_argument("--waivers", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("data")
arguments = parser.parse_args()
root = os.getcwd()
failures = []


def fail(item, text):
    failures.append(f"FAIL {item}: {text}")


# points of the merged data, the instances and parameter sets of a module taken as one
points = {}
unread = 0
with open(arguments.data, errors="replace") as data:
    for row in data:
        if row.startswith("#") or not row.strip():
            continue
        match = re.fullmatch(r"C '(.*)' (\d+)\n?", row)
        if not match:
            unread += 1
            continue
        try:
            fields = dict(field.split("\2", 1) for field in match[1].split("\1")[1:])
            path = os.path.relpath(os.path.realpath(fields["f"]), root)
            key = (path, int(fields["l"]), int(fields["n"]), fields["o"])
            spans = [[int(end) for end in span.split("-")] for span in fields.get("S", "").split(",") if span]
            kind = fields["t"]
        except (KeyError, ValueError):
            unread += 1
            continue
        if kind not in ("line", "branch"):
            continue
        lines = {line for span in spans for line in range(span[0], span[-1] + 1)}
        hits, known = points.get(key, (0, set()))
        points[key] = (hits + int(match[2]), known | lines)

if unread:
    fail("data", f"{unread} rows of {arguments.data} could not be read")

# a file with procedures or branches but no point was left out of every bench
measured = {path for path, *_ in points}
for folder, _, names in sorted(os.walk("rtl")):
    for name in sorted(names):
        path = os.path.join(folder, name)
        with open(path, errors="replace") as text:
            code = re.sub(r"//.*", "", text.read())
        if name.endswith(".v") and re.search(r"\balways\b|\?", code) and path not in measured:
            fail("data", f"{arguments.data} holds no coverage point of {path}")

# source text, for the waivers and the listing
sources = {}


def source_line(path, line):
    if path not in sources:
        with open(path, errors="replace") as text:
            sources[path] = text.read().split("\n")
    lines = sources[path]
    return " ".join(lines[line - 1].split()) if 0 < line <= len(lines) else ""


# waived lines: FILE:LINE or FILE:FIRST-LAST | text on the first line | reason
waived = set()
with open(arguments.waivers) as waivers:
    for number, row in enumerate(waivers, 1):
        if row.startswith("#") or not row.strip():
            continue
        place, _, rest = row.partition("|")
        text, _, reason = rest.partition("|")
        match = re.fullmatch(r"(\S+):(\d+)(?:-(\d+))?", place.strip())
        where = f"{arguments.waivers}:{number}"
        if not match or not text.strip() or not reason.strip():
            fail("waivers", f"{where} is not FILE:LINE | text | reason")
            continue
        path, first = match[1], int(match[2])
        last = int(match[3] or first)
        if not os.path.isfile(path) or " ".join(text.split()) not in source_line(path, first):
            fail("waivers", f"{where} does not match the text of {path}:{first}")
            continue
        lines = {line for line in range(first, last + 1)}
        inside = [(key, hits) for key, (hits, known) in points.items() if key[0] == path and (known & lines or key[1] in lines)]
        if not inside:
            fail("waivers", f"{where} holds no coverage point")
        for key, hits in inside:
            if hits and points[key][1] & lines:
                fail("waivers", f"{where} is reached ({key[0]}:{key[1]} {key[3]}), so it is not unreachable")
        waived.update((path, line) for line in lines)

# figures by level, where a line is reached when any point over it is, and every point but a
# plain block is a branch (both arms of an if or ?:, each case item)
os.makedirs(arguments.out, exist_ok=True)
counted = {(path, line) for (path, *_), (_, known) in points.items() for line in known}
print(f"waived: {len(waived & counted)} lines, listed with their reasons in {arguments.waivers}")
for level, prefix in LEVELS:
    lines = {}
    branches = {}
    for key, (hits, known) in points.items():
        path, line, column, what = key
        if not path.startswith(prefix):
            continue
        for each in known:
            if (path, each) not in waived:
                lines[path, each] = lines.get((path, each), False) or hits > 0
        if what != "block" and (path, line) not in waived:
            branches[key] = hits > 0
    listing = os.path.join(arguments.out, f"misses_{level}.txt")
    with open(listing, "w") as misses:
        for path, line in sorted(place for place, reached in lines.items() if not reached):
            misses.write(f"{path}:{line}\tline\t{source_line(path, line)}\n")
        for path, line, column, what in sorted(key for key, reached in branches.items() if not reached):
            misses.write(f"{path}:{line}:{column}\t{what}\t{source_line(path, line)}\n")
    for name, measure in (("lines", lines), ("branches", branches)):
        if not measure:
            fail(f"{level} {name}", "no point to measure")
            continue
        reached = sum(measure.values())
        percent = 100.0 * reached / len(measure)
        print(f"{level} {name}: {percent:.1f}% ({reached} of {len(measure)}), {len(measure) - reached} missed, see {listing}")
        if percent < arguments.threshold:
            fail(f"{level} {name}", f"{percent:.1f}% is below {arguments.threshold:g}%")

for failure in failures:
    print(failure)
sys.exit(1 if failures else 0)
