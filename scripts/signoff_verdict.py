#!/usr/bin/env python3
import argparse
import json
import re
import sys

VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR")
LINE = re.compile(r"^SIGNOFF ([A-Z]+)\b[ ,:]*([^\s:(,]*)")


class Unreadable(Exception):
    pass


def from_log(path, level):
    """Sign-off's verdict from the last line of its output, with that line."""
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip() for line in handle if line.strip()]
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    if not lines:
        raise Unreadable("%s is empty" % path)
    last = lines[-1]
    match = LINE.match(last)
    if not match or match.group(1) not in VERDICTS:
        raise Unreadable("no verdict on the last line of %s: %s" % (path, last[:120]))
    if match.group(1) == "PASS" and match.group(2) != level:
        raise Unreadable("%s passes %s, not %s" % (path, match.group(2) or "no level", level))
    return match.group(1), last


def from_report(path, level):
    """Sign-off's verdict from a run's report.json."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Unreadable("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise Unreadable("%s is not JSON: %s" % (path, error))
    if not isinstance(report, dict) or report.get("verdict") not in VERDICTS:
        raise Unreadable("%s gives no verdict" % path)
    if report.get("name") != level:
        raise Unreadable("%s is the run of %s, not %s" % (path, report.get("name"), level))
    return report["verdict"]


def main():
    parser = argparse.ArgumentParser(description="one verdict line for a level's sign-off, in sign-off's own words")
    parser.add_argument("level", help="the configuration's name, as sign-off prints it")
    parser.add_argument("--log", help="sign-off's output")
    parser.add_argument("--report", help="the run's report.json")
    parser.add_argument("--part", default="signoff", help="name of the part in the verdict line")
    args = parser.parse_args()

    try:
        if not args.log and not args.report:
            raise Unreadable("neither a log nor a report to read")
        detail = ""
        if args.log:
            verdict, detail = from_log(args.log, args.level)
        if args.report:
            reported = from_report(args.report, args.level)
            if args.log and reported != verdict:
                raise Unreadable("%s reads %s, %s reads %s" % (args.log, verdict, args.report, reported))
            verdict = reported
            detail = detail or "%s in %s" % (reported, args.report)
    except Unreadable as error:
        print("FAIL %s %s (%s)" % (args.level, args.part, error))
        return 1
    print("%s %s %s (%s)" % (verdict, args.level, args.part, detail))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
