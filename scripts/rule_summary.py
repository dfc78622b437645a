#!/usr/bin/env python3
"""Judges one bench run with the rule checks of tb/rule_checks.sv bound in (make rule-check).

The run passes when the bench exited 0 with BENCH PASS, every bound check printed exactly one
summary line (by default 8 buffer pools, 32 line buffers and 1 grant loop, the whole block; --expect
gives other counts, as for the one-tile bench), each expected kind compared something, no summary
counts a mismatch and no MISMATCH line was printed. Any RULE CHECK line that cannot be read fails
the run.
"""
import re
import sys

EXPECTED = {"free-buffer": 8, "row-clock": 32, "grant-ring": 1, "wait-bound": 1}
USAGE = "usage: rule_summary.py [--expect free-buffer=N,row-clock=N,grant-ring=N,wait-bound=N] RUN EXIT_CODE LOG"
SUMMARY = {
    "free-buffer": re.compile(r"^RULE CHECK free-buffer (\S+) cycles (\d+) set-aside (\d+) given (\d+) "
                              r"refilled (\d+) drained-beat-7 (\d+) rules (\d+) (\d+) (\d+) (\d+) (\d+) open-4 (\d+) "
                              r"mismatches (\d+)$"),
    "row-clock": re.compile(r"^RULE CHECK row-clock (\S+) edges (\d+) mismatches (\d+)$"),
    "grant-ring": re.compile(r"^RULE CHECK grant-ring (\S+) cycles (\d+) grants (\d+) mismatches (\d+)$"),
    "wait-bound": re.compile(r"^RULE CHECK wait-bound (\S+) cycles (\d+) grants (\d+) urgent (\d+) longest-urgent (\d+) "
                             r"longest-ready (\d+) most-ahead (\d+) mismatches (\d+)$"),
}


def main():
    args = sys.argv[1:]
    expected = dict(EXPECTED)
    if len(args) == 5 and args[0] == "--expect":
        try:
            for pair in args[1].split(","):
                kind, number = pair.split("=")
                if kind not in EXPECTED:
                    raise ValueError(kind)
                expected[kind] = int(number)
        except ValueError:
            print(USAGE)
            return 2
        args = args[2:]
    if len(args) != 3:
        print(USAGE)
        return 2
    run, code, log = args[0], int(args[1]), args[2]
    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError as error:
        print(f"FAIL  {run:14s} log not readable: {error}")
        return 1
    problems = []
    found = {kind: [] for kind in expected}
    mismatch_lines = 0
    for line in lines:
        if not line.startswith("RULE CHECK"):
            continue
        if line.startswith("RULE CHECK MISMATCH"):
            mismatch_lines += 1
            continue
        for kind, pattern in SUMMARY.items():
            match = pattern.match(line)
            if match:
                found[kind].append([int(x) for x in match.groups()[1:]])
                break
        else:
            problems.append(f"unread line: {line[:120]}")
    verdicts = [l for l in lines if l in ("BENCH PASS", "BENCH FAIL")]
    if code != 0 or verdicts[-1:] != ["BENCH PASS"]:
        problems.append(f"bench exit {code}, verdict {verdicts[-1] if verdicts else 'none'}")
    totals = {}
    for kind, rows in found.items():
        if len(rows) != expected[kind]:
            problems.append(f"{kind}: {len(rows)} summaries, expected {expected[kind]}")
        if not rows:
            continue
        sums = [sum(column) for column in zip(*rows)]
        totals[kind] = sums
        if sums[-1]:
            problems.append(f"{kind}: {sums[-1]} mismatching cycles")
        if sums[0] == 0:
            problems.append(f"{kind}: nothing compared")
    if mismatch_lines:
        problems.append(f"{mismatch_lines} mismatch lines")
    text = []
    if "free-buffer" in totals:
        c, a, g, r, d, r1, r2, r3, r4, r5, o4, m = totals["free-buffer"]
        text.append(f"pools: {c} cycles, {a} set aside, {g} given, {r} refilled, {d} drains of beat 7, "
                    f"rules 1-5 applied {r1}/{r2}/{r3}/{r4}/{r5} (rule 4 with the slot open and no drain load {o4}), "
                    f"{m} mismatches")
    if "row-clock" in totals:
        e, m = totals["row-clock"]
        text.append(f"row clocks: {e} edges, {m} mismatches")
    if "grant-ring" in totals:
        c, p, m = totals["grant-ring"]
        text.append(f"grant ring: {p} grants, {m} mismatches")
    if "wait-bound" in totals:
        c, g, u, lu, lr, ma, m = totals["wait-bound"]
        text.append(f"waits: {g} grants, {u} urgent periods, longest urgent {lu}, longest from ready {lr}, "
                    f"most ahead {ma}, {m} mismatches")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict}  {run:14s} " + "; ".join(text))
    for problem in problems:
        print(f"      {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
