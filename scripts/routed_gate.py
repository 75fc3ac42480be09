#!/usr/bin/env python3
# Routed timing and router gate
#
# Reads the flow's own reports of the final layout: the routed timing of each mode (setup and hold, each the
# worse of the slow and fast corners), its unconstrained endpoints, and the router's violation counts after detailed routing and
# after each timing ECO round. A miss fails unless signoff/pending lists it under the key routed_timing or
# routed_violations.
import argparse
import re
import sys

MODES = ("func", "shift")
CHECKS = ("setup", "hold")


class CannotRun(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def timing(path, mode):
    """Worst slack and total negative slack of each check, and the unconstrained endpoints."""
    text = read(path)
    figures = {}
    for check in CHECKS:
        header = f"timing: {mode} {check}\n"
        if header not in text:
            raise CannotRun(f"{path} has no section '{header.strip()}'")
        section = text.split(header, 1)[1]
        kind = "max" if check == "setup" else "min"
        worst = re.match(rf"worst slack {kind} (-?[0-9.]+|INF|-INF)\s*\ntns {kind} (-?[0-9.]+)\s*\n", section)
        if not worst:
            raise CannotRun(f"{path}: the lines after '{header.strip()}' are not a worst slack and a tns")
        figures[check] = (float(worst.group(1).replace("INF", "inf")), float(worst.group(2)))
    start = f"timing: {mode} unconstrained endpoints\n"
    end = f"timing: {mode} end of unconstrained endpoints\n"
    if start not in text or end not in text:
        raise CannotRun(f"{path} has no list of unconstrained endpoints")
    listed = text.split(start, 1)[1].split(end, 1)[0]
    unconstrained = [line for line in listed.splitlines() if line.strip() and not line.startswith("Warning: There")]
    count = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", listed)
    if count is None and unconstrained:
        raise CannotRun(f"{path}: unconstrained endpoints listed without a count")
    return figures, int(count.group(1)) if count else 0, [line.strip() for line in unconstrained]


def router(path, pattern):
    """The last violation count of a log, by its pattern."""
    counts = re.findall(pattern, read(path))
    if not counts:
        raise CannotRun(f"{path} has no router violation count")
    return int(counts[-1])


def pending_keys(path):
    keys = set()
    for line in read(path).splitlines():
        if line.strip():
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", nargs=2, metavar=("FUNC", "SHIFT"), required=True, help="timing report logs")
    parser.add_argument("--route", required=True, help="detailed routing log")
    parser.add_argument("--eco", nargs="+", required=True, help="timing ECO logs")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--unread", nargs="*", default=[], help="input ports that nothing reads")
    args = parser.parse_args()

    misses = []
    try:
        listed = pending_keys(args.pending)

        # Judge the timing of each mode
        for mode, path in zip(MODES, args.timing):
            print(f"routed_gate: reading {path}")
            figures, unconstrained, names = timing(path, mode)
            for check, (worst, total) in figures.items():
                verdict = "miss" if worst < 0 else "met"
                print(f"routed_gate: {mode} {check} at SS and FF: worst {worst:.1f} ps, total {total:.1f} ps, {verdict}")
                if worst < 0:
                    misses.append(("routed_timing", f"{mode} {check} worst {worst:.1f} ps"))
            unread = [name for name in names if name in args.unread]
            if len(names) != unconstrained:
                raise CannotRun(f"{path} counts {unconstrained} unconstrained endpoints and lists {len(names)}")
            print(f"routed_gate: {mode}: {unconstrained} unconstrained endpoints, {len(unread)} of them unread inputs")
            if unconstrained > len(unread):
                misses.append(("routed_timing", f"{mode} has {unconstrained - len(unread)} unconstrained endpoints "
                                                f"besides unread inputs"))

        # Judge the router's violations
        count = router(args.route, r"route: (\d+) router violations")
        print(f"routed_gate: detailed routing left {count} violations")
        if count:
            misses.append(("routed_violations", f"detailed routing left {count} violations"))
        for path in args.eco:
            if "detailed_route" not in read(path):
                print(f"routed_gate: {path}: the round routed nothing")
                continue
            count = router(path, r"Number of violations = (\d+)\.")
            print(f"routed_gate: {path}: the last routing round left {count} violations")
            if count:
                misses.append(("routed_violations", f"{path} left {count} violations"))
    except CannotRun as error:
        print(f"routed_gate: FAIL, cannot run: {error}")
        return 1

    # Let through only what the pending list names
    failed = False
    for key, text in misses:
        if key in listed:
            print(f"routed_gate: listed in {args.pending} under {key}: {text}")
        else:
            print(f"routed_gate: FAIL {text}")
            failed = True
    print(f"routed_gate: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
