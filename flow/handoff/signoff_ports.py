#!/usr/bin/env python3
"""Port slacks of the block as the whole sign-off run timed it, for the timing model's read-back.

Usage: signoff_ports.py SIGNOFF_DIR MODE CORNER DEF OUT

SIGNOFF_DIR is the sign-off run's folder of the block. The run must have judged the DEF that the views come from
(its report names the DEF's SHA-256) and must have timed MODE at CORNER. OUT gets one line a port, in the form of
the flow's port tables: name, direction, worst setup slack and worst hold slack in ps, INF where no path was listed.

Sign-off lists the worst path at each endpoint. An output port is an endpoint, so its figure is the port's worst
path. An input port's figure is the worst of the endpoint paths that start at it, which is no better than the port's
own worst path; an input that starts no endpoint's worst path reads INF.
"""

import hashlib
import json
import os
import sys


def fail(text):
    print(f"handoff: signoff ports: FAIL {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 6:
        fail("usage: signoff_ports.py SIGNOFF_DIR MODE CORNER DEF OUT")
    signoff_dir, mode, corner, def_path, out_path = sys.argv[1:]

    report_path = os.path.join(signoff_dir, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no sign-off report {report_path}: run the whole sign-off first")
    with open(report_path) as handle:
        report = json.load(handle)
    with open(def_path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    judged = [path for path, value in report.get("inputs", {}).items() if path.endswith(".def")]
    if not judged:
        fail(f"{report_path} names no DEF among its inputs")
    if not any(report["inputs"][path] == digest for path in judged):
        fail(f"sign-off judged {', '.join(judged)}, whose SHA-256 is not that of {def_path}")
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN"):
        fail(f"sign-off's verdict in {report_path} is {verdict}, not that of a whole run that passed or left only listed misses")
    print(f"handoff: signoff ports: sign-off's verdict {verdict}, on the DEF of the views ({digest[:12]})")

    table_path = os.path.join(signoff_dir, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(table_path):
        fail(f"sign-off timed no {mode} at {corner}: {table_path} is missing")

    directions = {}
    worst = {}
    lines = 0
    with open(table_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output", "inout"):
                    fail(f"unread port line in {table_path}: {line.strip()}")
                directions[fields[1]] = fields[2]
            elif fields[0] == "slack":
                # slack, max or min, check type, flag, slack in ns, endpoint, startpoint
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    fail(f"unread slack line in {table_path}: {line.strip()}")
                try:
                    value = float(fields[4]) * 1000.0
                except ValueError:
                    fail(f"unread slack in {table_path}: {line.strip()}")
                lines += 1
                side = 0 if fields[1] == "max" else 1
                for pin in (fields[5], fields[6]):
                    if "/" in pin:
                        continue
                    entry = worst.setdefault(pin, [None, None])
                    if entry[side] is None or value < entry[side]:
                        entry[side] = value
    if not lines or not directions:
        fail(f"{table_path} holds {lines} path slacks and {len(directions)} ports")

    rows = []
    for port, (setup, hold) in worst.items():
        if port not in directions:
            fail(f"path pin {port} in {table_path} is neither an instance pin nor a port")
        values = ["INF" if value is None else f"{value:.2f}" for value in (setup, hold)]
        rows.append(f"{port} {directions[port]} {values[0]} {values[1]}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(sorted(rows)) + "\n")
    print(f"handoff: signoff ports: {mode} at {corner}: {len(rows)} of {len(directions)} ports on the worst paths of "
          f"{lines} endpoints, written to {out_path}")


main()
