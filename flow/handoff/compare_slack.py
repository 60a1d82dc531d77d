import argparse
import hashlib
import json
import os
import re
import sys

TOLERANCE_PS = 2.0
PROCESS = {"slow": "SS", "fast": "FF"}

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder of a sign-off run")
parser.add_argument("--sdc", action="append", default=[], help="a hand-off SDC file to scan")
parser.add_argument("--def", dest="layout", help="the DEF that the hand-off views come from")
parser.add_argument("logs", nargs="+", help="logs of the hand-off timer runs")
args = parser.parse_args()
failures = 0
report_path = os.path.join(args.signoff, "report.json")
report = json.load(open(report_path)) if os.path.exists(report_path) else None


def fail(line):
    global failures
    failures += 1
    print(line)


# SIGN-OFF FIGURES
# report.json when the run wrote one, else the worst slack that each timing
# run recorded beside its log.
def signoff_figure(mode, process, side):
    key = "%s_slack_%s_%s_ns" % (side, mode, process)
    if report and key in report.get("figures", {}):
        return report["figures"][key] * 1000
    facts = os.path.join(args.signoff, "timing", mode, process, "sta.tsv")
    if os.path.exists(facts):
        word = {"setup": "max", "hold": "min"}[side]
        with open(facts) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:2] == ["worst", word]:
                    return float(fields[2]) * 1000
    return None


# The run must have timed the layout that the views come from. Only
# report.json records its inputs, so a run read from its logs alone is
# taken on trust, with a note.
if args.layout and report:
    digests = [digest for path, digest in report.get("inputs", {}).items() if path.endswith(".def")]
    with open(args.layout, "rb") as handle:
        mine = hashlib.sha256(handle.read()).hexdigest()
    if mine not in digests:
        fail("SDC layout FAIL: the sign-off run in %s timed another DEF than %s" % (args.signoff, args.layout))
elif args.layout:
    print("note: %s has no report.json, so its layout is not compared with %s" % (args.signoff, args.layout))

# HAND-OFF FIGURES
print("| Mode | Corner | Sign-off setup | Sign-off hold | Hand-off setup | Hand-off hold | Setup off | Hold off |")
print("|---|---|---|---|---|---|---|---|")
rows = []
for log in args.logs:
    name = re.search(r"timing_(\w+?)_(slow|fast)\.log$", log)
    if not name:
        fail("SDC %s FAIL: not a timing log of a mode and corner" % log)
        continue
    mode, corner = name.group(1), name.group(2)
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    found = re.search(r"^SLACK %s %s \S+ setup (\S+) hold (\S+)$" % (mode, corner), text, re.M)
    handoff = (float(found.group(1)), float(found.group(2))) if found else (None, None)
    signoff = tuple(signoff_figure(mode, PROCESS[corner], side) for side in ("setup", "hold"))
    rows.append((mode, corner, signoff, handoff))

    # A constraint that names nothing, or a line that the timer refused, is
    # no plain read of the file.
    for line in text.splitlines():
        if re.search(r"not found|^Error|\[ERROR", line):
            fail("SDC %s %s FAIL: %s" % (mode, corner, line.strip()))


def cell(value):
    return "missing" if value is None else "%.3f" % value


for mode, corner, signoff, handoff in rows:
    offsets = []
    for side, expected, measured in zip(("setup", "hold"), signoff, handoff):
        if expected is None or measured is None:
            offsets.append(None)
            fail("SDC %s %s %s FAIL: the %s figure is missing" %
                 (mode, corner, side, "sign-off" if expected is None else "hand-off"))
            continue
        offsets.append(measured - expected)
        if abs(measured - expected) > TOLERANCE_PS:
            fail("SDC %s %s %s FAIL: %.3f ps against sign-off's %.3f, %.3f ps off" %
                 (mode, corner, side, measured, expected, measured - expected))
    print("| %s | %s | %s | %s | %s | %s | %s | %s |" %
          (mode, corner, cell(signoff[0]), cell(signoff[1]), cell(handoff[0]), cell(handoff[1]),
           cell(offsets[0]), cell(offsets[1])))

# SELF-CONTAINED FILES
install = os.environ.get("FLOW_HOME", "/opt")
for path in args.sdc:
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0]
            if re.search(r"(^|[\s;\[{])source\s", code):
                fail("SDC %s:%d FAIL: sources another file" % (path, number))
            if re.search(r"(^|[\s{\"\[])/[A-Za-z]", code) or install in code or "env(" in code:
                fail("SDC %s:%d FAIL: names a path outside the hand-off folder" % (path, number))

if failures:
    print("SDC check FAIL: %d findings" % failures)
    sys.exit(1)
print("SDC check pass: %d mode and corner runs within %.0f ps of sign-off" % (len(rows), TOLERANCE_PS))
